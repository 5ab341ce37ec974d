// Stage 6: status select, bypass, egress skid FIFO and fault record.
module otc_egress
  import otc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic cc_on,

  // verilator lint_off UNUSEDSIGNAL
  input  resolved_slot_t stage5,
  // verilator lint_on UNUSEDSIGNAL
  input  logic stage5_to_egress,

  // CLAMPED VERDICT
  input  logic verdict_pass,
  input  logic [KEY_BITS-1:0] verdict_key,
  input  logic verdict_blocked,

  // EGRESS LINK
  output logic out_valid,
  input  logic out_ready,
  output logic [PA_BITS-1:0] out_pa,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [KEY_BITS-1:0] out_key,
  output logic [2:0] out_status,

  output logic egress_pop,               // head taken at the coming edge

  // FAULT RECORD
  output logic fault_valid,
  output logic [VA_BITS-1:0] fault_va,
  output logic [TD_BITS-1:0] fault_td,
  output logic [3:0] fault_access,
  output status_t fault_status
);

  localparam int STORE_DEPTH = EGRESS_DEPTH - 1;   // behind the head register
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);

  typedef struct packed {
    logic [PA_BITS-1:0] pa;
    logic [TAG_BITS-1:0] tag;
    logic [KEY_BITS-1:0] key;
    status_t status;
  } result_t;

  // STATUS SELECT
  // Precedence: bus error, page fault, permission fault, then the ownership verdict, in which
  // a blocked granule comes before an owner mismatch.
  logic bus_error;
  status_t status;
  logic passed;
  result_t result;

  assign bus_error = stage5.page.bus_error || (stage5.own_valid && stage5.own.bus_error);

  always_comb begin
    if (bus_error) begin
      status = STATUS_BUS_ERROR;
    end else if (stage5.page.fault) begin
      status = STATUS_PAGE_FAULT;
    end else if (stage5.perm_fault) begin
      status = STATUS_PERM_FAULT;
    end else if (!cc_on) begin
      status = STATUS_BYPASS;
    end else if (verdict_pass) begin
      status = STATUS_PASS;
    end else if (verdict_blocked) begin
      status = STATUS_GRANULE_BLOCKED;
    end else begin
      status = STATUS_OWNER_FAULT;
    end
  end

  assign passed = status == STATUS_PASS || status == STATUS_BYPASS;

  always_comb begin
    result.pa = passed ? {stage5.granule, stage5.request.va[15:0]} : '0;
    result.tag = stage5.request.tag;
    result.key = (status == STATUS_PASS) ? verdict_key : '0;
    result.status = status;
  end

  // SKID FIFO
  // The head register drives the ports, so every egress output leaves from a flop.
  logic head_valid_q;
  result_t head_q;
  result_t store_q [STORE_DEPTH];
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS:0] store_count_q;
  logic pop;
  logic head_free;
  logic store_read;
  logic store_write;

  function automatic logic [POINTER_BITS-1:0] pointer_next(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign pop = head_valid_q && out_ready;
  assign head_free = !head_valid_q || pop;
  assign store_read = head_free && store_count_q != '0;
  assign store_write = stage5_to_egress && !(head_free && store_count_q == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      head_q <= '0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      store_count_q <= '0;
    end else begin
      if (head_free) begin
        if (store_read) begin
          head_valid_q <= 1'b1;
          head_q <= store_q[read_pointer_q];
        end else begin
          head_valid_q <= stage5_to_egress;
          if (stage5_to_egress) begin
            head_q <= result;
          end
        end
      end

      if (store_read) begin
        read_pointer_q <= pointer_next(read_pointer_q);
      end
      if (store_write) begin
        write_pointer_q <= pointer_next(write_pointer_q);
      end
      store_count_q <= store_count_q + (POINTER_BITS+1)'(store_write) - (POINTER_BITS+1)'(store_read);
    end
  end

  // A result that goes straight to the head is written into the store too, where it lands in a
  // free entry and is never read. The store's clock gates then wait for no out_ready.
  always_ff @(posedge clk) begin
    if (stage5_to_egress) begin
      store_q[write_pointer_q] <= result;
    end
  end

  assign out_valid = head_valid_q;
  assign out_pa = head_q.pa;
  assign out_tag = head_q.tag;
  assign out_key = head_q.key;
  assign out_status = head_q.status;
  assign egress_pop = pop;

  // FAULT RECORD
  logic fault_valid_q;
  logic [VA_BITS-1:0] fault_va_q;
  logic [TD_BITS-1:0] fault_td_q;
  logic [3:0] fault_access_q;
  status_t fault_status_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_valid_q <= 1'b0;
    end else begin
      fault_valid_q <= stage5_to_egress && !passed;
    end
  end

  always_ff @(posedge clk) begin
    fault_va_q <= stage5.request.va;
    fault_td_q <= stage5.request.td;
    fault_access_q <= stage5.request.access;
    fault_status_q <= status;
  end

  assign fault_valid = fault_valid_q;
  assign fault_va = fault_va_q;
  assign fault_td = fault_td_q;
  assign fault_access = fault_access_q;
  assign fault_status = fault_status_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(store_write && !store_read && store_count_q == (POINTER_BITS+1)'(STORE_DEPTH)));
    end
  end

endmodule
