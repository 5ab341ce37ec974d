// Stage 2: page-TLB way compare and select, then large-page merge, address and permission verdict.
module otc_tlb_resolve
  import otc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  slot_t stage1,
  input  logic [WAYS-1:0] stage1_victim,
  input  logic [WAYS-1:0][63:0] read_data,

  // LARGE-PAGE RESULT
  input  logic large_hit,
  input  logic [PA_BITS-1:21] large_base,
  input  logic large_write,
  input  logic large_atomic,

  output resolved_slot_t stage2,
  output logic [WAYS-1:0] scan_ways,     // scan read at stage 2: ways of the swept TD

  // REPLACEMENT UPDATE
  output logic touch_valid,
  output logic [7:0] touch_set,
  output logic [WAYS-1:0] touch_way,

  output logic [2:0] parity_errors       // words with bad parity read by the request at stage 2
);

  // WAY COMPARE
  tlb_word_t word [WAYS];
  logic [WAYS-1:0] parity_bad;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_of_td;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      word[way] = read_data[way];
      parity_bad[way] = ^read_data[way];
      way_match[way] = word[way].valid && word[way].tag == stage1.request.va[VA_BITS-1:24] && word[way].td == stage1.request.td;
      way_of_td[way] = word[way].valid && word[way].td == stage1.sweep_id;
    end
  end

  // WAY SELECT
  // The select uses the tag match alone, so the parity tree stays off the wide fan-out. A
  // matching way with bad parity then turns the whole lookup into a miss, and the walk answers it.
  logic [PA_BITS-1:16] way_ppn;
  logic way_write;
  logic way_atomic;
  logic page_hit;

  always_comb begin
    way_ppn = '0;
    way_write = 1'b0;
    way_atomic = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      way_ppn = way_ppn | ({(PA_BITS-16){way_match[way]}} & word[way].ppn);
      way_write = way_write | (way_match[way] && word[way].write);
      way_atomic = way_atomic | (way_match[way] && word[way].atomic);
    end
  end

  assign page_hit = stage1.kind == SLOT_REQUEST && (|way_match) && !(|(way_match & parity_bad));

  // STAGE-2 REGISTERS
  slot_t slot_q;
  logic page_hit_q;
  logic [PA_BITS-1:16] way_ppn_q;
  logic way_write_q;
  logic way_atomic_q;
  logic large_hit_q;
  logic [PA_BITS-1:21] large_base_q;
  logic large_write_q;
  logic large_atomic_q;
  logic [WAYS-1:0] scan_ways_q;
  logic touch_valid_q;
  logic [7:0] touch_set_q;
  logic [WAYS-1:0] touch_way_q;
  logic [2:0] parity_errors_q;
  logic [2:0] bad_words;

  always_comb begin
    bad_words = '0;
    for (int way = 0; way < WAYS; way++) begin
      bad_words = bad_words + {2'b00, parity_bad[way]};
    end
  end

  // The macros are read only for a request or a scan, and a word read without its enable is
  // unknown, so the way result loads on a request alone and holds no unknown in between.
  always_ff @(posedge clk) begin
    if (stage1.kind == SLOT_REQUEST) begin
      way_ppn_q <= way_ppn;
      way_write_q <= way_write;
      way_atomic_q <= way_atomic;
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= stage1;
    large_base_q <= large_base;
    large_write_q <= large_write;
    large_atomic_q <= large_atomic;
    touch_set_q <= stage1.request.va[23:16];
    touch_way_q <= page_hit ? way_match : stage1_victim;
    if (reset) begin
      slot_q.kind <= SLOT_IDLE;
    end
  end

  // A word with bad parity is cleared by a scan too, since its TD field cannot be trusted.
  always_ff @(posedge clk) begin
    if (reset) begin
      page_hit_q <= 1'b0;
      large_hit_q <= 1'b0;
      scan_ways_q <= '0;
      touch_valid_q <= 1'b0;
      parity_errors_q <= '0;
    end else begin
      page_hit_q <= page_hit;
      large_hit_q <= large_hit;
      scan_ways_q <= (stage1.kind == SLOT_SCAN_READ && !stage1.sweep_by_key) ? (way_of_td | parity_bad) : '0;
      touch_valid_q <= page_hit || (stage1.kind == SLOT_PAGE_INSTALL && (|stage1_victim));
      parity_errors_q <= (stage1.kind == SLOT_REQUEST) ? bad_words : '0;
    end
  end

  // MERGE
  // This runs after the stage-2 registers, at the head of stage 3. A hit in both TLBs takes the
  // page TLB.
  logic is_request;
  logic is_release;
  logic tlb_hit;
  page_result_t page;
  logic [PA_BITS-1:16] granule;

  assign is_request = slot_q.kind == SLOT_REQUEST;
  assign is_release = slot_q.kind == SLOT_RELEASE;
  assign tlb_hit = page_hit_q || (is_request && large_hit_q);

  always_comb begin
    page = slot_q.page;
    granule = slot_q.granule;
    if (is_request) begin
      page.fault = 1'b0;
      page.bus_error = 1'b0;
      page.large_page = !page_hit_q;
      page.ppn = page_hit_q ? way_ppn_q : {large_base_q, slot_q.request.va[20:16]};
      page.write = page_hit_q ? way_write_q : large_write_q;
      page.atomic = page_hit_q ? way_atomic_q : large_atomic_q;
      granule = page.ppn;
    end else if (is_release) begin
      granule = slot_q.page.large_page ? {slot_q.page.ppn[PA_BITS-1:21], slot_q.request.va[20:16]} : slot_q.page.ppn;
    end
  end

  // PERMISSION
  // Reads need no permission bit, and the reserved access bit is ignored.
  logic needs_write;
  logic needs_atomic;
  logic perm_fault;

  assign needs_write = slot_q.request.access[ACCESS_WRITE];
  assign needs_atomic = slot_q.request.access[ACCESS_ATOMIC];
  assign perm_fault = (tlb_hit || (is_release && !page.fault && !page.bus_error)) && ((needs_write && !page.write) || (needs_atomic && !page.atomic));

  always_comb begin
    stage2.kind = slot_q.kind;
    stage2.entry = slot_q.entry;
    stage2.request = slot_q.request;
    stage2.tlb_hit = tlb_hit;
    stage2.page = page;
    stage2.perm_fault = perm_fault;
    stage2.own_valid = slot_q.own_valid;
    stage2.own = slot_q.own;
    stage2.granule = granule;
    stage2.sweep_id = slot_q.sweep_id;
    stage2.sweep_by_key = slot_q.sweep_by_key;
    stage2.sweep_own = slot_q.sweep_own;
  end

  assign scan_ways = scan_ways_q;
  assign touch_valid = touch_valid_q;
  assign touch_set = touch_set_q;
  assign touch_way = touch_way_q;
  assign parity_errors = parity_errors_q;

endmodule
