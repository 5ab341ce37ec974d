// Ownership-cache macros with their stage-3 access and pseudo-LRU replacement.
module otc_own_cache
  import otc_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // verilator lint_off UNUSEDSIGNAL
  input  slot_t stage0,
  input  slot_t stage1,
  input  resolved_slot_t stage2,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WAYS-1:0] scan_ways,     // ways to clear, from the scan read two slots ahead

  // REPLACEMENT UPDATE FROM STAGE 4
  input  logic touch_valid,
  input  logic [7:0] touch_set,
  input  logic [15:0] touch_set_high,    // touch_set[7:4], one-hot
  input  logic [15:0] touch_set_low,     // touch_set[3:0], one-hot
  input  logic [WAYS-1:0] touch_way,

  output logic [WAYS-1:0] stage3_victim, // way written by an ownership install
  output logic [WAYS-1:0][63:0] read_data,

  // BIST
  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [63:0] bist_wdata
);

  // STAGE-2 DECODE
  // Installs and clears take their set from the slot granule, which is known a stage early. Their
  // controls and the replacement read are registered then, so the macro pins start at flops.
  logic [7:0] next_set;
  logic next_install;
  logic next_clear_all;
  logic next_scan_clear;

  // The stage-1 set selects one of 256 replacement entries, so it has a copy of its own inside
  // the region, next to that read, instead of arriving from the always-on stage-1 register.
  always_ff @(posedge clk) begin
    next_set <= stage0.granule[23:16];
  end

  assign next_install = stage1.kind == SLOT_OWN_INSTALL && !stage1.own.bus_error;
  assign next_clear_all = stage1.kind == SLOT_OWN_CLEAR || (stage1.kind == SLOT_TLB_CLEAR && stage1.sweep_own);
  assign next_scan_clear = stage1.kind == SLOT_SCAN_WRITE && stage1.sweep_own;

  logic [7:0] set;
  logic [7:0] granule_set_q;
  logic install_q;
  logic clear_all_q;
  logic scan_clear_q;
  logic read_all;

  assign set = stage2.granule[23:16];

  // A request that hits the TLB reads even when it has a permission fault. Stage 4 drops that
  // read, and the enable then waits only for the hit, not for the merge and permission check.
  always_comb begin
    case (stage2.kind)
      SLOT_REQUEST: read_all = stage2.tlb_hit;
      SLOT_OWN_LOOKUP: read_all = 1'b1;
      SLOT_SCAN_READ: read_all = stage2.sweep_own;
      default: read_all = 1'b0;
    endcase
  end

  // PSEUDO-LRU
  // Same encoding as the page TLB: bit 0 picks the pair, bits 1 and 2 the way in it.
  logic [2:0] plru_q [SETS];
  logic [2:0] plru_next_set;
  logic [2:0] plru_early;
  logic [2:0] plru_early_q;
  logic [2:0] plru_forward;
  logic ahead_install_same_q;
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0] stage3_victim_q;

  // The way is one-hot, so bit 0 adds nothing to the other three.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [WAYS-1:0] way);
  // verilator lint_on UNUSEDSIGNAL
    logic high_pair;
    logic odd_way;
    logic [2:0] result;
    high_pair = way[2] || way[3];
    odd_way = way[1] || way[3];
    result = bits;
    result[0] = !high_pair;
    if (high_pair) begin
      result[2] = !odd_way;
    end else begin
      result[1] = !odd_way;
    end
    return result;
  endfunction

  // The early read takes the touch written at the end of this cycle, so it holds what the
  // array will hold when the slot reaches stage 3.
  assign plru_next_set = plru_q[next_set];

  always_comb begin
    plru_early = plru_next_set;
    if (touch_valid && touch_set == next_set) begin
      plru_early = plru_touch(plru_early, touch_way);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      plru_early_q <= '0;
      install_q <= 1'b0;
      clear_all_q <= 1'b0;
      scan_clear_q <= 1'b0;
      ahead_install_same_q <= 1'b0;
    end else begin
      plru_early_q <= plru_early;
      install_q <= next_install;
      clear_all_q <= next_clear_all;
      scan_clear_q <= next_scan_clear;
      ahead_install_same_q <= install_q && granule_set_q == next_set;
    end
  end

  always_ff @(posedge clk) begin
    granule_set_q <= next_set;
  end

  // The touch waiting at stage 4 and an install one slot ahead have not reached the array yet.
  always_comb begin
    plru_forward = plru_early_q;
    if (touch_valid && touch_set == granule_set_q) begin
      plru_forward = plru_touch(plru_forward, touch_way);
    end
    if (ahead_install_same_q) begin
      plru_forward = plru_touch(plru_forward, stage3_victim_q);
    end
  end

  always_comb begin
    if (!plru_forward[0]) begin
      victim = plru_forward[1] ? 4'b0010 : 4'b0001;
    end else begin
      victim = plru_forward[2] ? 4'b1000 : 4'b0100;
    end
  end

  // The 768 replacement bits take the reset one cycle late, from a flop of their own, so its
  // fan-out starts at a register. The stage-4 touch is reset too, so none is lost in the cycle
  // after the reset ends.
  logic plru_reset_q;

  always_ff @(posedge clk) begin
    plru_reset_q <= reset;
  end

  always_ff @(posedge clk) begin
    if (plru_reset_q) begin
      for (int index = 0; index < SETS; index++) begin
        plru_q[index] <= '0;
      end
    end else begin
      for (int index = 0; index < SETS; index++) begin
        if (touch_valid && touch_set_high[index / 16] && touch_set_low[index % 16]) begin
          plru_q[index] <= plru_touch(plru_q[index], touch_way);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_victim_q <= '0;
    end else begin
      stage3_victim_q <= install_q ? victim : '0;
    end
  end

  assign stage3_victim = stage3_victim_q;

  // INSTALL WORD
  // The word and its parity are built from the stage-1 slot and registered, so the macro write
  // data starts at a flop and skips the stage-2 merge and the 63-bit parity tree.
  own_word_t install_word;
  logic [62:0] install_fields;
  logic [63:0] write_data_q;

  assign install_fields = {24'd0, stage1.own.state, stage1.own.key, stage1.own.owner, stage1.granule[PA_BITS-1:24], 1'b1};
  assign install_word = {^install_fields, install_fields};

  always_ff @(posedge clk) begin
    write_data_q <= next_install ? install_word : '0;
  end

  // MACROS
  logic [WAYS-1:0] way_write;
  logic [WAYS-1:0] way_enable;
  logic [63:0] write_data;

  always_comb begin
    way_write = '0;
    if (install_q) begin
      way_write = victim;
    end else if (clear_all_q) begin
      way_write = '1;
    end else if (scan_clear_q) begin
      way_write = scan_ways;
    end
  end

  assign way_enable = way_write | {WAYS{read_all}};
  assign write_data = write_data_q;

  otc_sram_256x64 u_way0 (
    .clk         (clk),
    .ce          (way_enable[0]),
    .we          (way_write[0]),
    .addr        (set),
    .wdata       (write_data),
    .rdata       (read_data[0]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  otc_sram_256x64 u_way1 (
    .clk         (clk),
    .ce          (way_enable[1]),
    .we          (way_write[1]),
    .addr        (set),
    .wdata       (write_data),
    .rdata       (read_data[1]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  otc_sram_256x64 u_way2 (
    .clk         (clk),
    .ce          (way_enable[2]),
    .we          (way_write[2]),
    .addr        (set),
    .wdata       (write_data),
    .rdata       (read_data[2]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  otc_sram_256x64 u_way3 (
    .clk         (clk),
    .ce          (way_enable[3]),
    .we          (way_write[3]),
    .addr        (set),
    .wdata       (write_data),
    .rdata       (read_data[3]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

endmodule
