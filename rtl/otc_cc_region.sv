// Logic on VDD_CC: ownership cache, its resolve and check stages, ownership walker and BIST comparators.
module otc_cc_region
  import otc_pkg::*;
(
  input  logic clk,                      // gated region clock
  input  logic reset,                    // core reset or region reset

  // ALWAYS-ON SLOT REGISTERS
  input  slot_t stage0,
  input  slot_t stage1,
  input  resolved_slot_t stage2,
  input  resolved_slot_t stage3,
  input  resolved_slot_t stage4,

  // STAGE-4 AND STAGE-5 RESULTS
  output logic own_hit,
  output own_result_t own,
  output logic verdict_pass,
  output logic [KEY_BITS-1:0] verdict_key,
  output logic verdict_blocked,
  output logic [2:0] parity_errors,

  // OWNERSHIP WALKER
  input  logic [PA_BITS-1:12] own_base,
  input  logic own_start_valid,
  input  logic [4:0] own_start_entry,
  input  logic [PA_BITS-1:16] own_start_granule,
  output logic own_start_ready,
  output logic own_done_valid,
  output logic [4:0] own_done_entry,
  output own_result_t own_done,
  output logic own_req_valid,
  output logic [PA_BITS-1:5] own_req_addr,
  output logic [1:0] own_req_id,
  input  logic own_req_ready,
  input  logic rsp_valid,
  input  logic [3:0] rsp_id,
  input  logic [255:0] rsp_data,
  input  logic rsp_err,

  // BIST
  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic bist_clear,
  input  logic bist_compare,
  input  logic bist_expect_one,
  output logic [WAYS-1:0] bist_fail,
  output logic [WAYS-1:0] bist_run
);

  // STAGE 3
  logic [WAYS-1:0] scan_ways;
  logic touch_valid;
  logic [7:0] touch_set;
  logic [15:0] touch_set_high;
  logic [15:0] touch_set_low;
  logic [WAYS-1:0] touch_way;
  logic [WAYS-1:0] stage3_victim;
  logic [WAYS-1:0][63:0] read_data;

  otc_own_cache u_own_cache (
    .clk            (clk),
    .reset          (reset),
    .stage0         (stage0),
    .stage1         (stage1),
    .stage2         (stage2),
    .scan_ways      (scan_ways),
    .touch_valid    (touch_valid),
    .touch_set      (touch_set),
    .touch_set_high (touch_set_high),
    .touch_set_low  (touch_set_low),
    .touch_way      (touch_way),
    .stage3_victim  (stage3_victim),
    .read_data      (read_data),
    .bist_active    (bist_active),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata)
  );

  // STAGE 4
  otc_own_resolve u_own_resolve (
    .clk            (clk),
    .reset          (reset),
    .stage2         (stage2),
    .stage3         (stage3),
    .stage3_victim  (stage3_victim),
    .read_data      (read_data),
    .own_hit        (own_hit),
    .own            (own),
    .scan_ways      (scan_ways),
    .touch_valid    (touch_valid),
    .touch_set      (touch_set),
    .touch_set_high (touch_set_high),
    .touch_set_low  (touch_set_low),
    .touch_way      (touch_way),
    .parity_errors  (parity_errors)
  );

  // STAGE 5
  otc_check u_check (
    .clk          (clk),
    .reset        (reset),
    .stage4       (stage4),
    .own_hit      (own_hit),
    .own          (own),
    .verdict_pass (verdict_pass),
    .verdict_key  (verdict_key),
    .verdict_blocked (verdict_blocked)
  );

  // OWNERSHIP WALKER
  otc_own_walker u_own_walker (
    .clk               (clk),
    .reset             (reset),
    .own_base          (own_base),
    .own_start_valid   (own_start_valid),
    .own_start_entry   (own_start_entry),
    .own_start_granule (own_start_granule),
    .own_start_ready   (own_start_ready),
    .own_done_valid    (own_done_valid),
    .own_done_entry    (own_done_entry),
    .own_done          (own_done),
    .own_req_valid     (own_req_valid),
    .own_req_addr      (own_req_addr),
    .own_req_id        (own_req_id),
    .own_req_ready     (own_req_ready),
    .rsp_valid         (rsp_valid),
    .rsp_id            (rsp_id),
    .rsp_data          (rsp_data),
    .rsp_err           (rsp_err)
  );

  // BIST COMPARATORS
  otc_mbist_compare u_bist_cmp0 (
    .clk        (clk),
    .reset      (reset),
    .clear      (bist_clear),
    .compare    (bist_compare),
    .expect_one (bist_expect_one),
    .read_data  (read_data[0]),
    .fail       (bist_fail[0]),
    .run        (bist_run[0])
  );

  otc_mbist_compare u_bist_cmp1 (
    .clk        (clk),
    .reset      (reset),
    .clear      (bist_clear),
    .compare    (bist_compare),
    .expect_one (bist_expect_one),
    .read_data  (read_data[1]),
    .fail       (bist_fail[1]),
    .run        (bist_run[1])
  );

  otc_mbist_compare u_bist_cmp2 (
    .clk        (clk),
    .reset      (reset),
    .clear      (bist_clear),
    .compare    (bist_compare),
    .expect_one (bist_expect_one),
    .read_data  (read_data[2]),
    .fail       (bist_fail[2]),
    .run        (bist_run[2])
  );

  otc_mbist_compare u_bist_cmp3 (
    .clk        (clk),
    .reset      (reset),
    .clear      (bist_clear),
    .compare    (bist_compare),
    .expect_one (bist_expect_one),
    .read_data  (read_data[3]),
    .fail       (bist_fail[3]),
    .run        (bist_run[3])
  );

endmodule
