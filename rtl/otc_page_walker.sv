// Page-table walker with four concurrent walks on read IDs 0 to 3.
module otc_page_walker
  import otc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [PA_BITS-1:12] pt_root_base,

  // WALK START
  input  logic walk_start_valid,
  input  logic [4:0] walk_start_entry,
  input  logic [TD_BITS-1:0] walk_start_td,
  input  logic [VA_BITS-1:16] walk_start_vpn,
  output logic walk_start_ready,

  // WALK RESULT
  output logic page_done_valid,
  output logic [4:0] page_done_entry,
  output page_result_t page_done,

  // PAGE-WALK CACHE
  output logic walk_cache_lookup_valid,
  output logic [TD_BITS-1:0] walk_cache_lookup_td,
  output logic [VA_BITS-1:21] walk_cache_lookup_va,
  input  logic walk_cache_hit,
  input  logic [1:0] walk_cache_level,
  input  logic [PA_BITS-1:12] walk_cache_table,
  output logic walk_cache_insert_valid,
  output logic [TD_BITS-1:0] walk_cache_insert_td,
  output logic [1:0] walk_cache_insert_level,
  output logic [VA_BITS-1:21] walk_cache_insert_va,
  output logic [PA_BITS-1:12] walk_cache_insert_table,

  // SECTOR READS
  output logic page_req_valid,
  output logic [PA_BITS-1:5] page_req_addr,
  output logic [1:0] page_req_id,
  input  logic page_req_ready,
  input  logic rsp_valid,
  input  logic [3:0] rsp_id,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] rsp_data,           // PTE bits 63:44 and 11:4 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic rsp_err
);

  localparam int WALKS = 4;

  typedef enum logic [1:0] {
    WALK_IDLE = 2'd0,
    WALK_LOOKUP = 2'd1,
    WALK_REQUEST = 2'd2,
    WALK_RESPONSE = 2'd3
  } walk_state_t;

  // Entry read next: 0 the root entry, 1 to 4 an entry of the level-0 to level-3 table.
  typedef logic [2:0] read_level_t;

  // Entry index within its table, in 64-bit words.
  function automatic logic [8:0] entry_index(read_level_t read_level, logic [TD_BITS-1:0] td,
                                             logic [VA_BITS-1:16] vpn);
    case (read_level)
      3'd0: return {1'b0, td};
      3'd1: return vpn[47:39];
      3'd2: return vpn[38:30];
      3'd3: return vpn[29:21];
      default: return {4'd0, vpn[20:16]};
    endcase
  endfunction

  // WALK SLOTS
  walk_state_t walk_state [WALKS];
  logic [4:0] walk_entry [WALKS];
  logic [TD_BITS-1:0] walk_td [WALKS];
  logic [VA_BITS-1:16] walk_vpn [WALKS];
  read_level_t walk_level [WALKS];
  logic [PA_BITS-1:12] walk_table [WALKS];

  // START
  logic [WALKS-1:0] idle;
  logic [1:0] start_slot;
  logic start;

  always_comb begin
    start_slot = '0;
    for (int w = WALKS - 1; w >= 0; w--) begin
      idle[w] = walk_state[w] == WALK_IDLE;
      if (idle[w]) begin
        start_slot = 2'(w);
      end
    end
  end

  assign walk_start_ready = |idle;
  assign start = walk_start_valid && walk_start_ready;

  // CACHE LOOKUP
  // The cache answers one cycle after the key, so a started walk passes two lookup cycles. The
  // key is registered from the start itself, so the compare in every cache entry starts at a flop.
  logic lookup_key_valid;
  logic [1:0] lookup_key_slot;
  logic [TD_BITS-1:0] lookup_key_td;
  logic [VA_BITS-1:21] lookup_key_va;
  logic lookup_answer_valid;
  logic [1:0] lookup_answer_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_key_valid <= 1'b0;
      lookup_answer_valid <= 1'b0;
    end else begin
      lookup_key_valid <= start;
      lookup_answer_valid <= lookup_key_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_key_slot <= start_slot;
    lookup_key_td <= walk_start_td;
    lookup_key_va <= walk_start_vpn[VA_BITS-1:21];
    lookup_answer_slot <= lookup_key_slot;
  end

  assign walk_cache_lookup_valid = lookup_key_valid;
  assign walk_cache_lookup_td = lookup_key_td;
  assign walk_cache_lookup_va = lookup_key_va;

  // REQUEST
  logic [WALKS-1:0] requesting;
  logic [1:0] request_slot;

  always_comb begin
    request_slot = '0;
    for (int w = WALKS - 1; w >= 0; w--) begin
      requesting[w] = walk_state[w] == WALK_REQUEST;
      if (requesting[w]) begin
        request_slot = 2'(w);
      end
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [8:0] request_index;               // words [1:0] are chosen at the response
  // verilator lint_on UNUSEDSIGNAL

  assign request_index = entry_index(walk_level[request_slot], walk_td[request_slot], walk_vpn[request_slot]);
  assign page_req_valid = |requesting;
  assign page_req_id = request_slot;
  assign page_req_addr = {walk_table[request_slot], request_index[8:2]};

  // RESPONSE
  logic response;
  logic [1:0] response_slot;
  read_level_t response_level;
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0] response_index;              // only the word within the sector
  logic [63:0] pte;
  // verilator lint_on UNUSEDSIGNAL
  logic pte_present;
  logic pte_leaf;
  logic walk_ends;

  assign response = rsp_valid && rsp_id[3:2] == 2'b00;
  assign response_slot = rsp_id[1:0];
  assign response_level = walk_level[response_slot];
  assign response_index = entry_index(response_level, walk_td[response_slot], walk_vpn[response_slot]);
  assign pte = rsp_data[64*response_index[1:0] +: 64];
  assign pte_present = pte[0];
  assign pte_leaf = pte[1];

  // A leaf above level 2 is a page fault, and a level-3 entry is always a leaf.
  assign walk_ends = rsp_err || !pte_present || pte_leaf || response_level == 3'd4;

  // The result is registered here, so that the miss queue finds its takers from a flip-flop.
  page_result_t result;

  always_comb begin
    result = '0;
    if (rsp_err) begin
      result.bus_error = 1'b1;
    end else if (!pte_present || (pte_leaf && response_level < 3'd3)) begin
      result.fault = 1'b1;
    end else begin
      result.large_page = response_level == 3'd3;
      result.ppn = response_level == 3'd3 ? {pte[43:21], walk_vpn[response_slot][20:16]} : pte[43:16];
      result.write = pte[2];
      result.atomic = pte[3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      page_done_valid <= 1'b0;
    end else begin
      page_done_valid <= response && walk_ends;
    end
  end

  // Every response loads the result, and page_done_valid alone says that a walk ended, so the
  // clock gate of these registers waits for no PTE bit.
  always_ff @(posedge clk) begin
    if (response) begin
      page_done_entry <= walk_entry[response_slot];
      page_done <= result;
    end
  end

  // non-leaf entries go to the cache
  assign walk_cache_insert_valid = response && !walk_ends;
  assign walk_cache_insert_td = walk_td[response_slot];
  assign walk_cache_insert_level = response_level[1:0];
  assign walk_cache_insert_va = walk_vpn[response_slot][VA_BITS-1:21];
  assign walk_cache_insert_table = pte[43:12];

  // SLOT UPDATE
  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKS; w++) begin
      if (reset) begin
        walk_state[w] <= WALK_IDLE;
      end else if (start && start_slot == 2'(w)) begin
        walk_state[w] <= WALK_LOOKUP;
      end else if (lookup_answer_valid && lookup_answer_slot == 2'(w)) begin
        walk_state[w] <= WALK_REQUEST;
      end else if (page_req_valid && page_req_ready && request_slot == 2'(w)) begin
        walk_state[w] <= WALK_RESPONSE;
      end else if (response && response_slot == 2'(w)) begin
        walk_state[w] <= walk_ends ? WALK_IDLE : WALK_REQUEST;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKS; w++) begin
      if (start && start_slot == 2'(w)) begin
        walk_entry[w] <= walk_start_entry;
        walk_td[w] <= walk_start_td;
        walk_vpn[w] <= walk_start_vpn;
      end
      if (lookup_answer_valid && lookup_answer_slot == 2'(w)) begin
        walk_level[w] <= walk_cache_hit ? {1'b0, walk_cache_level} + 3'd1 : 3'd0;
        walk_table[w] <= walk_cache_hit ? walk_cache_table : pt_root_base;
      end
      // A walk that ends goes idle, and its level and table are loaded again before it next
      // reads, so the write need not wait for the PTE.
      if (response && response_slot == 2'(w)) begin
        walk_level[w] <= response_level + 3'd1;
        walk_table[w] <= pte[43:12];
      end
    end
  end

endmodule
