// Stage 5: owner and state against the requesting TD and access, verdict registered.
module otc_check
  import otc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // verilator lint_off UNUSEDSIGNAL
  input  resolved_slot_t stage4,
  // verilator lint_on UNUSEDSIGNAL
  input  logic own_hit,
  input  own_result_t own,

  output logic verdict_pass,
  output logic [KEY_BITS-1:0] verdict_key,
  output logic verdict_blocked
);

  logic owner_match;
  logic read_only;
  logic state_pass;
  logic pass;

  assign owner_match = own.owner == stage4.request.td;
  assign read_only = !stage4.request.access[ACCESS_WRITE] && !stage4.request.access[ACCESS_ATOMIC];

  always_comb begin
    case (own.state)
      GRANULE_SHARED: state_pass = 1'b1;
      GRANULE_PRIVATE: state_pass = owner_match;
      GRANULE_PRIVATE_RO: state_pass = owner_match && read_only;
      default: state_pass = 1'b0;
    endcase
  end

  assign pass = (stage4.kind == SLOT_REQUEST || stage4.kind == SLOT_RELEASE) && own_hit && !own.bus_error && state_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_pass <= 1'b0;
    end else begin
      verdict_pass <= pass;
    end
  end

  // KEY AND BLOCKED FLAG
  // No reset, and the flag has no gate. The egress reads both only for a request or release that
  // leaves with CC on and no earlier fault, which always holds a hit, and the region clock runs
  // through the region reset at power-up, so both are known before the clamps open.
  always_ff @(posedge clk) begin
    verdict_key <= pass ? own.key : '0;
    verdict_blocked <= own.state == GRANULE_BLOCKED;
  end

endmodule
