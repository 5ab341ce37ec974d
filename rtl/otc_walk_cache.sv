// Page-walk cache of non-leaf entries beside the page-table walker.
module otc_walk_cache
  import otc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // LOOKUP, RESULT ONE CYCLE LATER
  input  logic walk_cache_lookup_valid,
  input  logic [TD_BITS-1:0] walk_cache_lookup_td,
  input  logic [VA_BITS-1:21] walk_cache_lookup_va,
  output logic walk_cache_hit,
  output logic [1:0] walk_cache_level,     // level of the table found
  output logic [PA_BITS-1:12] walk_cache_table,

  // INSERT
  input  logic walk_cache_insert_valid,
  input  logic [TD_BITS-1:0] walk_cache_insert_td,
  input  logic [1:0] walk_cache_insert_level,
  input  logic [VA_BITS-1:21] walk_cache_insert_va,
  input  logic [PA_BITS-1:12] walk_cache_insert_table,

  // INVALIDATION BY TD
  input  logic walk_cache_inval_valid,
  input  logic [TD_BITS-1:0] walk_cache_inval_td
);

  localparam int ENTRIES = WALK_CACHE_ENTRIES;

  // Only the VA bits above the table's level are kept, so that equal keys compare equal.
  function automatic logic [VA_BITS-1:21] level_prefix(logic [1:0] level, logic [VA_BITS-1:21] va);
    logic [VA_BITS-1:21] prefix;
    prefix = va;
    if (level < 2'd3) begin
      prefix[29:21] = '0;
    end
    if (level < 2'd2) begin
      prefix[38:30] = '0;
    end
    if (level < 2'd1) begin
      prefix[47:39] = '0;
    end
    return prefix;
  endfunction

  // ENTRIES
  logic [ENTRIES-1:0] entry_valid;
  logic [TD_BITS-1:0] entry_td [ENTRIES];
  logic [1:0] entry_level [ENTRIES];
  logic [VA_BITS-1:21] entry_prefix [ENTRIES];
  logic [PA_BITS-1:12] entry_table [ENTRIES];

  // INSERT
  // The entry is registered first, so the compare runs in the next cycle from flops, and the
  // write decision is registered again, so the enables of the entry registers come from flops.
  // That walk reads its next level meanwhile and never looks the cache up again. Concurrent
  // walks of one TD read the same upper tables, so an entry already held, or waiting to be
  // written, is not written again.
  logic insert_valid_q;
  logic [TD_BITS-1:0] insert_td_q;
  logic [1:0] insert_level_q;
  logic [VA_BITS-1:21] insert_prefix_q;
  logic [PA_BITS-1:12] insert_table_q;
  logic insert_present;
  logic insert_pending;
  logic insert_write;
  logic [$clog2(ENTRIES)-1:0] replace_pointer;
  logic [ENTRIES-1:0] replace_onehot;

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid_q <= 1'b0;
    end else begin
      insert_valid_q <= walk_cache_insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    insert_td_q <= walk_cache_insert_td;
    insert_level_q <= walk_cache_insert_level;
    insert_prefix_q <= level_prefix(walk_cache_insert_level, walk_cache_insert_va);
    insert_table_q <= walk_cache_insert_table;
  end

  always_comb begin
    insert_present = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i]
          && entry_td[i] == insert_td_q
          && entry_level[i] == insert_level_q
          && entry_prefix[i] == insert_prefix_q) begin
        insert_present = 1'b1;
      end
    end
  end

  // WRITE
  logic write_valid_q;
  logic [ENTRIES-1:0] write_target_q;
  logic [TD_BITS-1:0] write_td_q;
  logic [1:0] write_level_q;
  logic [VA_BITS-1:21] write_prefix_q;
  logic [PA_BITS-1:12] write_table_q;

  assign insert_pending = write_valid_q
                       && write_td_q == insert_td_q
                       && write_level_q == insert_level_q
                       && write_prefix_q == insert_prefix_q;
  assign insert_write = insert_valid_q && !insert_present && !insert_pending;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      replace_onehot[i] = replace_pointer == $clog2(ENTRIES)'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
      replace_pointer <= '0;
    end else begin
      write_valid_q <= insert_write;
      if (insert_write) begin
        replace_pointer <= replace_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid_q) begin
      write_target_q <= replace_onehot;
      write_td_q <= insert_td_q;
      write_level_q <= insert_level_q;
      write_prefix_q <= insert_prefix_q;
      write_table_q <= insert_table_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (walk_cache_inval_valid && entry_td[i] == walk_cache_inval_td) begin
          entry_valid[i] <= 1'b0;
        end
        if (insert_write && replace_onehot[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (write_valid_q && write_target_q[i]) begin
          entry_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_valid_q && write_target_q[i]) begin
        entry_td[i] <= write_td_q;
        entry_level[i] <= write_level_q;
        entry_prefix[i] <= write_prefix_q;
        entry_table[i] <= write_table_q;
      end
    end
  end

  // LOOKUP
  // The compare runs in the key cycle and only the match vector is registered. The level and
  // table select runs in the answer cycle. A match on an entry that the insert rewrote at that
  // edge is dropped, and the walk then starts from a higher table or the root. Each level holds
  // at most one entry for a TD and VA, so the deepest level names one entry.
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] match_q;
  logic [3:0] level_hit;
  logic [1:0] deepest;
  logic [PA_BITS-1:12] table_found;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i]
              && entry_td[i] == walk_cache_lookup_td
              && entry_prefix[i] == level_prefix(entry_level[i], walk_cache_lookup_va);
      written[i] = write_valid_q && write_target_q[i];
    end
  end

  // The match vector is reset, so that the entries' unknown fields after reset never reach the
  // walker through the answer select.
  always_ff @(posedge clk) begin
    if (reset) begin
      match_q <= '0;
    end else if (walk_cache_lookup_valid) begin
      match_q <= match & ~written;
    end
  end

  always_comb begin
    level_hit = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      level_hit[entry_level[i]] = level_hit[entry_level[i]] || (match_q[i] && entry_valid[i]);
    end
  end

  always_comb begin
    if (level_hit[3]) begin
      deepest = 2'd3;
    end else if (level_hit[2]) begin
      deepest = 2'd2;
    end else if (level_hit[1]) begin
      deepest = 2'd1;
    end else begin
      deepest = 2'd0;
    end
  end

  always_comb begin
    table_found = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (match_q[i] && entry_valid[i] && entry_level[i] == deepest) begin
        table_found = table_found | entry_table[i];
      end
    end
  end

  assign walk_cache_hit = |level_hit;
  assign walk_cache_level = deepest;
  assign walk_cache_table = table_found;

endmodule
