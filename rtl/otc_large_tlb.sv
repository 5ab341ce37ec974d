// Fully associative 2 MB page TLB in flip-flops, compared and written at stage 1.
module otc_large_tlb
  import otc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // verilator lint_off UNUSEDSIGNAL
  input  slot_t stage0,
  // verilator lint_on UNUSEDSIGNAL

  // CLEAR BY TD
  input  logic inval_valid,
  input  logic [TD_BITS-1:0] inval_td,

  // STAGE-1 RESULT
  output logic stage1_hit,
  output logic [PA_BITS-1:21] stage1_base,
  output logic stage1_write,
  output logic stage1_atomic
);

  localparam int INDEX_BITS = $clog2(LARGE_ENTRIES);

  // ENTRIES
  logic [LARGE_ENTRIES-1:0] valid_q;
  logic [VA_BITS-1:21] number_q [LARGE_ENTRIES];
  logic [TD_BITS-1:0] td_q [LARGE_ENTRIES];
  logic [PA_BITS-1:21] base_q [LARGE_ENTRIES];
  logic [LARGE_ENTRIES-1:0] write_q;
  logic [LARGE_ENTRIES-1:0] atomic_q;
  logic [INDEX_BITS-1:0] replace_q;

  // PENDING INSTALL
  // An install is decided at stage 1 and written one edge later, so that the enables of the wide
  // entry registers come from flip-flops. Its entry is out of the compare from the decision
  // edge, and the pending leaf is compared in its place, so every slot sees the install exactly
  // as if it had been written at the decision.
  logic pending_q;
  logic [LARGE_ENTRIES-1:0] pending_target_q;
  logic [VA_BITS-1:21] pending_number_q;
  logic [TD_BITS-1:0] pending_td_q;
  logic [PA_BITS-1:21] pending_base_q;
  logic pending_write_q;
  logic pending_atomic_q;

  // COMPARE
  logic [LARGE_ENTRIES-1:0] match;
  logic pending_match;

  always_comb begin
    for (int index = 0; index < LARGE_ENTRIES; index++) begin
      match[index] = valid_q[index] && number_q[index] == stage0.request.va[VA_BITS-1:21] && td_q[index] == stage0.request.td;
    end
  end

  assign pending_match = pending_q && pending_number_q == stage0.request.va[VA_BITS-1:21] && pending_td_q == stage0.request.td;

  // SELECT
  logic [PA_BITS-1:21] match_base;
  logic match_write;
  logic match_atomic;

  always_comb begin
    match_base = {(PA_BITS-21){pending_match}} & pending_base_q;
    match_write = pending_match && pending_write_q;
    match_atomic = pending_match && pending_atomic_q;
    for (int index = 0; index < LARGE_ENTRIES; index++) begin
      match_base = match_base | ({(PA_BITS-21){match[index]}} & base_q[index]);
      match_write = match_write | (match[index] && write_q[index]);
      match_atomic = match_atomic | (match[index] && atomic_q[index]);
    end
  end

  // The entry is taken here, not a hit vector, so an install one slot behind cannot change
  // the result of a request between stage 1 and stage 2.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_hit <= 1'b0;
    end else begin
      stage1_hit <= stage0.kind == SLOT_REQUEST && (|match || pending_match);
    end
  end

  always_ff @(posedge clk) begin
    stage1_base <= match_base;
    stage1_write <= match_write;
    stage1_atomic <= match_atomic;
  end

  // INSTALL DECISION
  // A leaf that is already present is not written again.
  logic install;
  logic [LARGE_ENTRIES-1:0] free;
  logic any_free;
  logic [INDEX_BITS-1:0] first_free;
  logic [INDEX_BITS-1:0] target;
  logic [LARGE_ENTRIES-1:0] target_onehot;

  assign install = stage0.kind == SLOT_PAGE_INSTALL && stage0.page.large_page && !stage0.page.fault && !stage0.page.bus_error
                && !(|match) && !pending_match;
  assign free = ~valid_q & ~(pending_q ? pending_target_q : '0);
  assign any_free = |free;

  always_comb begin
    first_free = '0;
    for (int index = LARGE_ENTRIES - 1; index >= 0; index--) begin
      if (free[index]) begin
        first_free = INDEX_BITS'(index);
      end
    end
  end

  assign target = any_free ? first_free : replace_q;

  always_comb begin
    for (int index = 0; index < LARGE_ENTRIES; index++) begin
      target_onehot[index] = target == INDEX_BITS'(index);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= install && !inval_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage0.kind == SLOT_PAGE_INSTALL) begin
      pending_target_q <= target_onehot;
      pending_number_q <= stage0.request.va[VA_BITS-1:21];
      pending_td_q <= stage0.request.td;
      pending_base_q <= stage0.page.ppn[PA_BITS-1:21];
      pending_write_q <= stage0.page.write;
      pending_atomic_q <= stage0.page.atomic;
    end
  end

  // ENTRY WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      replace_q <= '0;
    end else if (inval_valid) begin
      for (int index = 0; index < LARGE_ENTRIES; index++) begin
        if (td_q[index] == inval_td) begin
          valid_q[index] <= 1'b0;
        end
      end
    end else begin
      for (int index = 0; index < LARGE_ENTRIES; index++) begin
        if (pending_q && pending_target_q[index]) begin
          valid_q[index] <= 1'b1;
        end
        if (install && target_onehot[index]) begin
          valid_q[index] <= 1'b0;
        end
      end
      if (install && !any_free) begin
        replace_q <= (replace_q == INDEX_BITS'(LARGE_ENTRIES - 1)) ? '0 : replace_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < LARGE_ENTRIES; index++) begin
      if (pending_q && pending_target_q[index]) begin
        number_q[index] <= pending_number_q;
        td_q[index] <= pending_td_q;
        base_q[index] <= pending_base_q;
        write_q[index] <= pending_write_q;
        atomic_q[index] <= pending_atomic_q;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (({match, pending_match} & ({match, pending_match} - 1'b1)) == '0);
    end
  end

endmodule
