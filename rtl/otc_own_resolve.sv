// Stage 4: ownership-cache way compare and the registered owner, key ID and state.
module otc_own_resolve
  import otc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // verilator lint_off UNUSEDSIGNAL
  input  resolved_slot_t stage2,
  input  resolved_slot_t stage3,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WAYS-1:0] stage3_victim,
  input  logic [WAYS-1:0][63:0] read_data,

  // STAGE-4 RESULT
  output logic own_hit,
  output own_result_t own,
  output logic [WAYS-1:0] scan_ways,     // scan read at stage 4: ways of the swept TD or key

  // REPLACEMENT UPDATE
  output logic touch_valid,
  output logic [7:0] touch_set,
  output logic [15:0] touch_set_high,    // touch_set[7:4], one-hot
  output logic [15:0] touch_set_low,     // touch_set[3:0], one-hot
  output logic [WAYS-1:0] touch_way,

  output logic [2:0] parity_errors       // words with bad parity read by a lookup at stage 4
);

  // LOCAL STAGE-3 COPY
  // The tag and the slot decode that the compare and the result wait for are registered here
  // from stage 2, so they start at flops inside the region instead of at the always-on stage-3
  // register. The copy runs whenever the region clock runs, which the region reset covers.
  logic [PA_BITS-1:24] tag_q;
  logic looked_up_q;
  logic release_q;
  logic scan_read_q;

  always_ff @(posedge clk) begin
    tag_q <= stage2.granule[PA_BITS-1:24];
    looked_up_q <= (stage2.kind == SLOT_REQUEST && stage2.tlb_hit && !stage2.perm_fault) || stage2.kind == SLOT_OWN_LOOKUP;
    release_q <= stage2.kind == SLOT_RELEASE;
    scan_read_q <= stage2.kind == SLOT_SCAN_READ && stage2.sweep_own;
  end

  // WAY COMPARE
  own_word_t word [WAYS];
  logic [WAYS-1:0] parity_bad;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_swept;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      word[way] = read_data[way];
      parity_bad[way] = ^read_data[way];
      way_match[way] = word[way].valid && word[way].tag == tag_q;
      if (stage3.sweep_by_key) begin
        way_swept[way] = word[way].valid && word[way].key == stage3.sweep_id;
      end else begin
        way_swept[way] = word[way].valid && word[way].owner == stage3.sweep_id;
      end
    end
  end

  // WAY SELECT
  // The select uses the tag match alone, so the parity tree stays off the wide fan-out. A
  // matching way with bad parity then turns the whole lookup into a miss, and the walk answers it.
  logic [TD_BITS-1:0] way_owner;
  logic [KEY_BITS-1:0] way_key;
  logic [1:0] way_state;
  logic way_hit;

  always_comb begin
    way_owner = '0;
    way_key = '0;
    way_state = '0;
    for (int way = 0; way < WAYS; way++) begin
      way_owner = way_owner | ({TD_BITS{way_match[way]}} & word[way].owner);
      way_key = way_key | ({KEY_BITS{way_match[way]}} & word[way].key);
      way_state = way_state | ({2{way_match[way]}} & word[way].state);
    end
  end

  assign way_hit = (|way_match) && !(|(way_match & parity_bad));

  // RESULT BY SLOT KIND
  // A release carries its ownership result. A lookup that missed reports the state blocked,
  // and only the hit flag and the state wait for the parity tree. Slots that read nothing
  // register zeros, so the unread macro output never reaches a flop.
  logic looked_up;
  logic lookup_hit;
  logic hit;
  own_result_t result;
  own_result_t denied;

  assign looked_up = looked_up_q;
  assign lookup_hit = looked_up && way_hit;

  always_comb begin
    denied = '0;
    denied.state = GRANULE_BLOCKED;
  end

  always_comb begin
    if (release_q) begin
      hit = stage3.own_valid;
      result = stage3.own_valid ? stage3.own : denied;
    end else begin
      hit = lookup_hit;
      result.bus_error = 1'b0;
      result.owner = {TD_BITS{looked_up}} & way_owner;
      result.key = {KEY_BITS{looked_up}} & way_key;
      result.state = lookup_hit ? granule_state_t'(way_state) : GRANULE_BLOCKED;
    end
  end

  // STAGE-4 REGISTER
  logic own_hit_q;
  own_result_t own_q;
  logic [WAYS-1:0] scan_ways_q;
  logic touch_valid_q;
  logic [7:0] touch_set_q;
  logic [15:0] touch_set_high_q;
  logic [15:0] touch_set_low_q;
  logic [WAYS-1:0] touch_way_q;
  logic [2:0] parity_errors_q;
  logic [2:0] bad_words;

  always_comb begin
    bad_words = '0;
    for (int way = 0; way < WAYS; way++) begin
      bad_words = bad_words + {2'b00, parity_bad[way]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      own_hit_q <= 1'b0;
      own_q <= denied;
      scan_ways_q <= '0;
      touch_valid_q <= 1'b0;
      parity_errors_q <= '0;
    end else begin
      own_hit_q <= hit;
      own_q <= result;
      // A word with bad parity is cleared too, since its owner and key cannot be trusted.
      scan_ways_q <= scan_read_q ? (way_swept | parity_bad) : '0;
      touch_valid_q <= lookup_hit || (|stage3_victim);
      parity_errors_q <= looked_up ? bad_words : '0;
    end
  end

  always_ff @(posedge clk) begin
    touch_set_q <= stage3.granule[23:16];
    for (int i = 0; i < 16; i++) begin
      touch_set_high_q[i] <= stage3.granule[23:20] == 4'(i);
      touch_set_low_q[i] <= stage3.granule[19:16] == 4'(i);
    end
    touch_way_q <= lookup_hit ? way_match : stage3_victim;
  end

  assign own_hit = own_hit_q;
  assign own = own_q;
  assign scan_ways = scan_ways_q;
  assign touch_valid = touch_valid_q;
  assign touch_set = touch_set_q;
  assign touch_set_high = touch_set_high_q;
  assign touch_set_low = touch_set_low_q;
  assign touch_way = touch_way_q;
  assign parity_errors = parity_errors_q;

endmodule
