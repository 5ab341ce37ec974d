// Always-on slot registers of stages 3 to 5 and the miss-queue side of stage 5.
module otc_payload_pipe
  import otc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic cc_on,

  input  resolved_slot_t stage2,

  // CLAMPED OWNERSHIP RESULT OF THE STAGE-4 SLOT
  input  logic own_hit,
  input  own_result_t own,

  output resolved_slot_t stage3,
  output resolved_slot_t stage4,
  output resolved_slot_t stage5,
  output logic stage5_to_egress,
  output logic egress_skip,

  // MISS QUEUE
  output logic alloc_request,
  output logic alloc_valid,
  output alloc_t alloc,
  output logic lookup_valid,
  output lookup_result_t lookup,
  output logic release_retire_valid,
  output logic [4:0] release_retire_entry
);

  resolved_slot_t stage3_q;
  resolved_slot_t stage4_q;
  resolved_slot_t stage5_q;
  logic stage5_to_egress_q;

  // STAGES 3 AND 4
  // Only the kind is reset. The other fields are qualified by it.
  always_ff @(posedge clk) begin
    stage3_q <= stage2;
    stage4_q <= stage3_q;
    if (reset) begin
      stage3_q.kind <= SLOT_IDLE;
      stage4_q.kind <= SLOT_IDLE;
    end
  end

  // ALLOCATION
  // A permission fault leaves without an ownership check, so only a permitted hit can miss
  // the ownership cache.
  logic is_request;
  logic own_miss;

  assign is_request = stage4_q.kind == SLOT_REQUEST;
  assign own_miss = cc_on && !own_hit;
  assign alloc_request = is_request;
  assign alloc_valid = is_request && (!stage4_q.tlb_hit || (!stage4_q.perm_fault && own_miss));

  always_comb begin
    alloc.request = stage4_q.request;
    alloc.tlb_hit = stage4_q.tlb_hit;
    alloc.page = stage4_q.page;
    alloc.own_needed = cc_on;
  end

  // OWNERSHIP LOOKUP RESULT
  assign lookup_valid = stage4_q.kind == SLOT_OWN_LOOKUP;

  always_comb begin
    lookup.entry = stage4_q.entry;
    lookup.granule = stage4_q.granule;
    lookup.hit = own_hit;
    lookup.own = own;
  end

  // STAGE 5
  always_ff @(posedge clk) begin
    stage5_q <= stage4_q;
    stage5_to_egress_q <= (is_request && !alloc_valid) || stage4_q.kind == SLOT_RELEASE;
    if (reset) begin
      stage5_q.kind <= SLOT_IDLE;
      stage5_to_egress_q <= 1'b0;
    end
  end

  // RELEASE RETIREMENT
  // The entry is freed at the edge that ends stage 5 for its release slot, the same edge at which
  // a request slot would allocate, so the miss queue sees at most one of the three per cycle.
  assign release_retire_valid = stage4_q.kind == SLOT_RELEASE;
  assign release_retire_entry = stage4_q.entry;

  assign egress_skip = stage5_q.kind == SLOT_REQUEST && !stage5_to_egress_q;

  assign stage3 = stage3_q;
  assign stage4 = stage4_q;
  assign stage5 = stage5_q;
  assign stage5_to_egress = stage5_to_egress_q;

endmodule
