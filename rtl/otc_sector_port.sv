// North sector read port shared by the page-table and ownership walkers.
module otc_sector_port
  import otc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // PAGE WALKER
  input  logic page_req_valid,
  input  logic [PA_BITS-1:5] page_req_addr,
  input  logic [1:0] page_req_id,
  output logic page_req_ready,

  // OWNERSHIP WALKER
  input  logic own_req_valid,
  input  logic [PA_BITS-1:5] own_req_addr,
  input  logic [1:0] own_req_id,
  output logic own_req_ready,

  // NORTH PORT
  output logic mem_req_valid,
  output logic [PA_BITS-1:5] mem_req_addr,
  output logic [3:0] mem_req_id,
  input  logic mem_req_ready,
  input  logic mem_rsp_valid,
  input  logic [3:0] mem_rsp_id,
  input  logic [255:0] mem_rsp_data,
  input  logic mem_rsp_err,

  // RESPONSE TO BOTH WALKERS
  output logic rsp_valid,
  output logic [3:0] rsp_id,
  output logic [255:0] rsp_data,
  output logic rsp_err,

  // STATUS
  output logic page_outstanding,
  output logic own_outstanding,
  output logic [31:0] drop_count
);

  // QUIET PERIOD
  // A read issued before the reset may still be answered, with an ID that a new read would reuse.
  // We therefore issue nothing and drop every response until the responder's longest latency
  // has passed.
  logic [$clog2(QUIET_CYCLES)-1:0] quiet_count;
  logic quiet;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count <= '0;
      quiet <= 1'b1;
    end else if (quiet) begin
      quiet_count <= quiet_count + 1'b1;
      quiet <= quiet_count != '1;
    end
  end

  // ARBITER
  logic request_free;
  logic request_load;
  logic own_turn;
  logic own_chosen;
  logic last_own;                          // the last request issued was the ownership walker's

  assign request_free = !mem_req_valid || mem_req_ready;
  assign request_load = !quiet && request_free;
  assign own_turn = !page_req_valid || !last_own;
  assign own_chosen = own_req_valid && own_turn;
  assign page_req_ready = request_load && page_req_valid && !own_chosen;
  assign own_req_ready = request_load && own_chosen;

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_req_valid <= 1'b0;
      last_own <= 1'b0;
    end else if (request_load) begin
      mem_req_valid <= page_req_valid || own_req_valid;
      if (page_req_valid || own_req_valid) begin
        last_own <= own_chosen;
      end
    end
  end

  // The address may load during the quiet period, while mem_req_valid is low, so the clock gate
  // sees mem_req_ready through a single gate.
  always_ff @(posedge clk) begin
    if (request_free) begin
      mem_req_addr <= own_chosen ? own_req_addr : page_req_addr;
      mem_req_id <= own_chosen ? {2'b10, own_req_id} : {2'b00, page_req_id};
    end
  end

  // OUTSTANDING READS
  // Table bit {id[3], id[1:0]}; IDs with bit 2 set are never issued.
  logic [7:0] outstanding;
  logic [7:0] issue_bit;
  logic [7:0] response_bit;
  logic response_accept;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      issue_bit[i] = mem_req_valid && mem_req_ready && {mem_req_id[3], mem_req_id[1:0]} == 3'(i);
      response_bit[i] = mem_rsp_valid && !mem_rsp_id[2] && {mem_rsp_id[3], mem_rsp_id[1:0]} == 3'(i);
    end
  end

  assign response_accept = !quiet && |(response_bit & outstanding);

  // A response clears its own table bit outside the quiet period. response_bit is one-hot, so
  // a response whose bit is not outstanding clears a bit that is already low, and the clear
  // needs no term from the table-wide accept. On F15 the accept's reduction put the
  // mem_rsp_id compare 4 to 6 ps short of the setup plus hold window of these registers at SS
  // (probe H1), so the clear takes the decode alone.
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= (outstanding & ~(quiet ? 8'd0 : response_bit)) | issue_bit;
    end
  end

  assign page_outstanding = |outstanding[3:0] || (mem_req_valid && !mem_req_id[3]);
  assign own_outstanding = |outstanding[7:4] || (mem_req_valid && mem_req_id[3]);

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= response_accept;
    end
  end

  // The capture follows mem_rsp_valid alone, so the clock gate of the 256 data flops sees the
  // pin and not the ID compare. A dropped response is captured too, and rsp_valid stays low.
  always_ff @(posedge clk) begin
    if (mem_rsp_valid) begin
      rsp_id <= mem_rsp_id;
      rsp_data <= mem_rsp_data;
      rsp_err <= mem_rsp_err;
    end
  end

  // DROP COUNT
  // The drop is registered first so that the 32-bit increment has a cycle of its own.
  logic drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop <= 1'b0;
      drop_count <= '0;
    end else begin
      drop <= mem_rsp_valid && !response_accept;
      if (drop && drop_count != '1) begin
        drop_count <= drop_count + 1'b1;
      end
    end
  end

endmodule
