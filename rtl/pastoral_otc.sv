// Pastoral-OTC, the confidential-computing translation checker of one GPC.
module pastoral_otc
  import otc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  // INGRESS LINK
  input  logic in_valid,
  output logic in_ready,
  input  logic [47:0] in_va,
  input  logic [35:0] in_tag,
  input  logic [7:0] in_td,
  input  logic [3:0] in_access,

  // EGRESS LINK
  output logic out_valid,
  input  logic out_ready,
  output logic [43:0] out_pa,
  output logic [35:0] out_tag,
  output logic [7:0] out_key,
  output logic [2:0] out_status,

  // SECTOR READ PORT
  output logic mem_req_valid,
  input  logic mem_req_ready,
  output logic [43:5] mem_req_addr,
  output logic [3:0] mem_req_id,
  input  logic mem_rsp_valid,
  input  logic [3:0] mem_rsp_id,
  input  logic [255:0] mem_rsp_data,
  input  logic mem_rsp_err,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic apb_irq,

  // POWER HANDSHAKE
  output logic pwr_cc_req,
  input  logic pwr_cc_ack,

  // TEST
  input  logic test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,
  input  logic [7:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0] scan_out,
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_fail
);

  // RESETS
  logic reset;
  logic preset;

  otc_reset_sync u_clk_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (reset)
  );

  otc_reset_sync u_pclk_reset (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (preset)
  );

  // The chains are stitched after synthesis, so the scan pins have no RTL function.
  assign scan_out = '0;

  // APB FRONT END
  logic reg_request;
  logic reg_write;
  logic [11:2] reg_address;
  logic [31:0] reg_write_data;
  logic reg_acknowledge;
  logic [31:0] reg_read_data;
  logic reg_error;
  logic reg_ready;
  logic reg_irq;

  otc_apb_frontend u_apb (
    .pclk            (pclk),
    .preset          (preset),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr[11:2]),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_acknowledge (reg_acknowledge),
    .reg_read_data   (reg_read_data),
    .reg_error       (reg_error),
    .reg_ready       (reg_ready),
    .reg_irq         (reg_irq)
  );

  // SYNCHRONIZERS
  logic pwr_ack;
  logic mbist_start_sync;

  otc_sync2 #(.WIDTH(1)) u_ack_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (pwr_cc_ack),
    .data_out (pwr_ack)
  );

  otc_sync2 #(.WIDTH(1)) u_mbist_start_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (mbist_start),
    .data_out (mbist_start_sync)
  );

  // REGISTER BANK
  logic cc_enable;
  logic [PA_BITS-1:12] pt_root_base;
  logic [PA_BITS-1:12] own_base;
  logic pipeline_empty;
  logic mq_empty;
  logic page_outstanding;
  logic own_outstanding;
  logic init_busy;
  logic drained;
  logic inval_go;
  logic [TD_BITS-1:0] inval_id;
  logic inval_by_key;
  logic inval_waiting;
  logic inval_running;
  logic inval_stop;
  logic inval_sweep_start;
  logic [TD_BITS-1:0] inval_sweep_id;
  logic inval_sweep_by_key;
  logic inval_sweep_own;
  logic inval_allowed;
  logic cc_on;
  logic power_busy;
  logic power_waiting;
  logic power_running;
  logic power_stop;
  logic power_sweep_start;
  logic power_allowed;
  logic bist_go;
  logic bist_waiting;
  logic bist_running;
  logic bist_stop;
  logic bist_sweep_start;
  sweep_kind_t bist_sweep_kind;
  logic [7:0] bist_failed;
  logic [7:0] bist_run;
  logic bist_done;
  logic bist_allowed;
  logic ingress_stop;
  logic sweep_start;
  sweep_kind_t sweep_kind;
  logic [TD_BITS-1:0] sweep_id;
  logic sweep_by_key;
  logic sweep_own;
  logic sweep_busy;
  logic fault_pop;
  logic fault_status_read;
  logic [3:0] fault_count;
  logic fault_overflow;
  logic fault_not_empty;
  logic [VA_BITS-1:0] fault_head_va;
  logic [TD_BITS-1:0] fault_head_td;
  logic [3:0] fault_head_access;
  status_t fault_head_status;
  logic [31:0] drop_count;
  logic [3:0] parity_error_count;

  otc_regbank u_regbank (
    .clk                (clk),
    .reset              (reset),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_acknowledge    (reg_acknowledge),
    .reg_read_data      (reg_read_data),
    .reg_error          (reg_error),
    .reg_ready          (reg_ready),
    .reg_irq            (reg_irq),
    .cc_enable          (cc_enable),
    .pt_root_base       (pt_root_base),
    .own_base           (own_base),
    .pipeline_empty     (pipeline_empty),
    .mq_empty           (mq_empty),
    .page_outstanding   (page_outstanding),
    .own_outstanding    (own_outstanding),
    .init_busy          (init_busy),
    .drained            (drained),
    .inval_go           (inval_go),
    .inval_id           (inval_id),
    .inval_by_key       (inval_by_key),
    .inval_waiting      (inval_waiting),
    .inval_running      (inval_running),
    .inval_stop         (inval_stop),
    .inval_sweep_start  (inval_sweep_start),
    .inval_sweep_id     (inval_sweep_id),
    .inval_sweep_by_key (inval_sweep_by_key),
    .inval_sweep_own    (inval_sweep_own),
    .inval_allowed      (inval_allowed),
    .cc_on              (cc_on),
    .power_busy         (power_busy),
    .power_waiting      (power_waiting),
    .power_running      (power_running),
    .power_stop         (power_stop),
    .power_sweep_start  (power_sweep_start),
    .power_allowed      (power_allowed),
    .bist_go            (bist_go),
    .bist_waiting       (bist_waiting),
    .bist_running       (bist_running),
    .bist_stop          (bist_stop),
    .bist_sweep_start   (bist_sweep_start),
    .bist_sweep_kind    (bist_sweep_kind),
    .bist_failed        (bist_failed),
    .bist_run           (bist_run),
    .bist_done          (bist_done),
    .bist_allowed       (bist_allowed),
    .ingress_stop       (ingress_stop),
    .sweep_start        (sweep_start),
    .sweep_kind         (sweep_kind),
    .sweep_id           (sweep_id),
    .sweep_by_key       (sweep_by_key),
    .sweep_own          (sweep_own),
    .fault_pop          (fault_pop),
    .fault_status_read  (fault_status_read),
    .fault_count        (fault_count),
    .fault_overflow     (fault_overflow),
    .fault_not_empty    (fault_not_empty),
    .fault_head_va      (fault_head_va),
    .fault_head_td      (fault_head_td),
    .fault_head_access  (fault_head_access),
    .fault_head_status  (fault_head_status),
    .drop_count         (drop_count),
    .parity_error_count (parity_error_count)
  );

  // INVALIDATION
  logic large_tlb_inval_valid;
  logic [TD_BITS-1:0] large_tlb_inval_td;
  logic walk_cache_inval_valid;
  logic [TD_BITS-1:0] walk_cache_inval_td;

  otc_inval_engine u_inval (
    .clk                    (clk),
    .reset                  (reset),
    .go                     (inval_go),
    .id                     (inval_id),
    .by_key                 (inval_by_key),
    .start_allowed          (inval_allowed),
    .waiting                (inval_waiting),
    .running                (inval_running),
    .drained                (drained),
    .cc_on                  (cc_on),
    .sweep_busy             (sweep_busy),
    .stop                   (inval_stop),
    .sweep_start            (inval_sweep_start),
    .sweep_id               (inval_sweep_id),
    .sweep_by_key           (inval_sweep_by_key),
    .sweep_own              (inval_sweep_own),
    .large_tlb_inval_valid  (large_tlb_inval_valid),
    .large_tlb_inval_td     (large_tlb_inval_td),
    .walk_cache_inval_valid (walk_cache_inval_valid),
    .walk_cache_inval_td    (walk_cache_inval_td)
  );

  // POWER SEQUENCER
  logic clamp;
  logic region_reset;
  logic region_clock_enable;

  otc_power_seq u_power_seq (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .pwr_cc_req          (pwr_cc_req),
    .pwr_ack             (pwr_ack),
    .cc_enable           (cc_enable),
    .start_allowed       (power_allowed),
    .waiting             (power_waiting),
    .running             (power_running),
    .busy                (power_busy),
    .clamp               (clamp),
    .region_reset        (region_reset),
    .region_clock_enable (region_clock_enable),
    .cc_on               (cc_on),
    .drained             (drained),
    .sweep_busy          (sweep_busy),
    .stop                (power_stop),
    .sweep_start         (power_sweep_start)
  );

  // MEMORY BIST
  logic bist_active;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic [63:0] bist_wdata;
  logic bist_clear;
  logic bist_compare;
  logic bist_expect_one;
  logic [WAYS-1:0][63:0] tlb_read_data;
  logic [WAYS-1:0] own_bist_fail;
  logic [WAYS-1:0] own_bist_run;

  otc_mbist u_mbist (
    .clk             (clk),
    .reset           (reset),
    .go              (bist_go),
    .start_pin       (mbist_start_sync),
    .start_allowed   (bist_allowed),
    .waiting         (bist_waiting),
    .running         (bist_running),
    .drained         (drained),
    .cc_on           (cc_on),
    .sweep_busy      (sweep_busy),
    .stop            (bist_stop),
    .sweep_start     (bist_sweep_start),
    .sweep_kind      (bist_sweep_kind),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_clear      (bist_clear),
    .bist_compare    (bist_compare),
    .bist_expect_one (bist_expect_one),
    .tlb_read_data   (tlb_read_data),
    .own_failed      (own_bist_fail),
    .own_run         (own_bist_run),
    .failed          (bist_failed),
    .run             (bist_run),
    .done            (bist_done),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // STAGE 0
  logic mq_slot_valid;
  mq_slot_t mq_slot;
  logic mq_slot_grant;
  logic [4:0] mq_free_count;
  logic egress_pop;
  logic egress_skip;
  slot_t stage0;

  otc_ingress u_ingress (
    .clk            (clk),
    .reset          (reset),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_va          (in_va),
    .in_tag         (in_tag),
    .in_td          (in_td),
    .in_access      (in_access),
    .mq_slot_valid  (mq_slot_valid),
    .mq_slot        (mq_slot),
    .mq_slot_grant  (mq_slot_grant),
    .mq_free_count  (mq_free_count),
    .ingress_stop   (ingress_stop),
    .sweep_start    (sweep_start),
    .sweep_kind     (sweep_kind),
    .sweep_id       (sweep_id),
    .sweep_by_key   (sweep_by_key),
    .sweep_own      (sweep_own),
    .sweep_busy     (sweep_busy),
    .init_busy      (init_busy),
    .pipeline_empty (pipeline_empty),
    .egress_pop     (egress_pop),
    .egress_skip    (egress_skip),
    .stage0         (stage0)
  );

  // STAGE 1
  logic [WAYS-1:0] tlb_scan_ways;
  logic tlb_touch_valid;
  logic [7:0] tlb_touch_set;
  logic [WAYS-1:0] tlb_touch_way;
  slot_t stage1;
  logic [WAYS-1:0] stage1_victim;
  logic large_hit;
  logic [PA_BITS-1:21] large_base;
  logic large_write;
  logic large_atomic;

  otc_page_tlb u_page_tlb (
    .clk           (clk),
    .reset         (reset),
    .stage0        (stage0),
    .scan_ways     (tlb_scan_ways),
    .touch_valid   (tlb_touch_valid),
    .touch_set     (tlb_touch_set),
    .touch_way     (tlb_touch_way),
    .stage1        (stage1),
    .stage1_victim (stage1_victim),
    .read_data     (tlb_read_data),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata)
  );

  otc_large_tlb u_large_tlb (
    .clk           (clk),
    .reset         (reset),
    .stage0        (stage0),
    .inval_valid   (large_tlb_inval_valid),
    .inval_td      (large_tlb_inval_td),
    .stage1_hit    (large_hit),
    .stage1_base   (large_base),
    .stage1_write  (large_write),
    .stage1_atomic (large_atomic)
  );

  // STAGE 2
  resolved_slot_t stage2;
  logic [2:0] tlb_parity_errors;

  otc_tlb_resolve u_tlb_resolve (
    .clk           (clk),
    .reset         (reset),
    .stage1        (stage1),
    .stage1_victim (stage1_victim),
    .read_data     (tlb_read_data),
    .large_hit     (large_hit),
    .large_base    (large_base),
    .large_write   (large_write),
    .large_atomic  (large_atomic),
    .stage2        (stage2),
    .scan_ways     (tlb_scan_ways),
    .touch_valid   (tlb_touch_valid),
    .touch_set     (tlb_touch_set),
    .touch_way     (tlb_touch_way),
    .parity_errors (tlb_parity_errors)
  );

  // STAGES 3 TO 5, ALWAYS ON
  logic lookup_hit;
  own_result_t lookup_own;
  resolved_slot_t stage3;
  resolved_slot_t stage4;
  resolved_slot_t stage5;
  logic stage5_to_egress;
  logic alloc_request;
  logic alloc_valid;
  alloc_t alloc;
  logic lookup_valid;
  lookup_result_t lookup;
  logic release_retire_valid;
  logic [4:0] release_retire_entry;

  otc_payload_pipe u_payload (
    .clk                  (clk),
    .reset                (reset),
    .cc_on                (cc_on),
    .stage2               (stage2),
    .own_hit              (lookup_hit),
    .own                  (lookup_own),
    .stage3               (stage3),
    .stage4               (stage4),
    .stage5               (stage5),
    .stage5_to_egress     (stage5_to_egress),
    .egress_skip          (egress_skip),
    .alloc_request        (alloc_request),
    .alloc_valid          (alloc_valid),
    .alloc                (alloc),
    .lookup_valid         (lookup_valid),
    .lookup               (lookup),
    .release_retire_valid (release_retire_valid),
    .release_retire_entry (release_retire_entry)
  );

  // REGION CLOCK
  logic cc_clk;

  otc_clock_gate u_cc_clock_gate (
    .clk         (clk),
    .enable      (region_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (cc_clk)
  );

  // PD_CC REGION
  logic cc_own_hit;
  own_result_t cc_own;
  logic cc_verdict_pass;
  logic [KEY_BITS-1:0] cc_verdict_key;
  logic cc_verdict_blocked;
  logic [2:0] cc_parity_errors;
  logic own_start_valid;
  logic [4:0] own_start_entry;
  logic [PA_BITS-1:16] own_start_granule;
  logic cc_own_start_ready;
  logic cc_own_done_valid;
  logic [4:0] cc_own_done_entry;
  own_result_t cc_own_done;
  logic cc_own_req_valid;
  logic [PA_BITS-1:5] cc_own_req_addr;
  logic [1:0] cc_own_req_id;
  logic own_req_ready;
  logic rsp_valid;
  logic [3:0] rsp_id;
  logic [255:0] rsp_data;
  logic rsp_err;
  logic [WAYS-1:0] cc_bist_fail;
  logic [WAYS-1:0] cc_bist_run;

  otc_cc_region u_cc (
    .clk               (cc_clk),
    .reset             (region_reset),
    .stage0            (stage0),
    .stage1            (stage1),
    .stage2            (stage2),
    .stage3            (stage3),
    .stage4            (stage4),
    .own_hit           (cc_own_hit),
    .own               (cc_own),
    .verdict_pass      (cc_verdict_pass),
    .verdict_key       (cc_verdict_key),
    .verdict_blocked   (cc_verdict_blocked),
    .parity_errors     (cc_parity_errors),
    .own_base          (own_base),
    .own_start_valid   (own_start_valid),
    .own_start_entry   (own_start_entry),
    .own_start_granule (own_start_granule),
    .own_start_ready   (cc_own_start_ready),
    .own_done_valid    (cc_own_done_valid),
    .own_done_entry    (cc_own_done_entry),
    .own_done          (cc_own_done),
    .own_req_valid     (cc_own_req_valid),
    .own_req_addr      (cc_own_req_addr),
    .own_req_id        (cc_own_req_id),
    .own_req_ready     (own_req_ready),
    .rsp_valid         (rsp_valid),
    .rsp_id            (rsp_id),
    .rsp_data          (rsp_data),
    .rsp_err           (rsp_err),
    .bist_active       (bist_active),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_clear        (bist_clear),
    .bist_compare      (bist_compare),
    .bist_expect_one   (bist_expect_one),
    .bist_fail         (cc_bist_fail),
    .bist_run          (cc_bist_run)
  );

  // ISOLATION CLAMPS
  // A lookup clamps to a miss with state blocked, the verdict to deny, the walker to idle and
  // the BIST comparators to not run.
  localparam int LOOKUP_BITS = 1 + $bits(own_result_t);
  localparam int VERDICT_BITS = 2 + KEY_BITS;
  localparam int WALKER_BITS = 2 + 5 + $bits(own_result_t) + 1 + (PA_BITS - 5) + 2;

  logic own_start_ready;
  logic own_done_valid;
  logic [4:0] own_done_entry;
  own_result_t own_done;
  logic own_req_valid;
  logic [PA_BITS-1:5] own_req_addr;
  logic [1:0] own_req_id;
  logic verdict_pass;
  logic [KEY_BITS-1:0] verdict_key;
  logic verdict_blocked;
  logic [2:0] own_parity_errors;

  otc_iso_clamp #(
    .WIDTH       (LOOKUP_BITS),
    .CLAMP_VALUE (LOOKUP_BITS'(GRANULE_BLOCKED))
  ) u_clamp_lookup (
    .data_in  ({cc_own_hit, cc_own}),
    .clamp    (clamp),
    .data_out ({lookup_hit, lookup_own})
  );

  otc_iso_clamp #(
    .WIDTH       (VERDICT_BITS),
    .CLAMP_VALUE ('0)
  ) u_clamp_verdict (
    .data_in  ({cc_verdict_blocked, cc_verdict_pass, cc_verdict_key}),
    .clamp    (clamp),
    .data_out ({verdict_blocked, verdict_pass, verdict_key})
  );

  otc_iso_clamp #(
    .WIDTH       (3),
    .CLAMP_VALUE ('0)
  ) u_clamp_parity (
    .data_in  (cc_parity_errors),
    .clamp    (clamp),
    .data_out (own_parity_errors)
  );

  otc_iso_clamp #(
    .WIDTH       (WALKER_BITS),
    .CLAMP_VALUE ('0)
  ) u_clamp_walker (
    .data_in  ({cc_own_start_ready, cc_own_done_valid, cc_own_done_entry, cc_own_done, cc_own_req_valid, cc_own_req_addr, cc_own_req_id}),
    .clamp    (clamp),
    .data_out ({own_start_ready, own_done_valid, own_done_entry, own_done, own_req_valid, own_req_addr, own_req_id})
  );

  otc_iso_clamp #(
    .WIDTH       (2 * WAYS),
    .CLAMP_VALUE ('0)
  ) u_clamp_bist (
    .data_in  ({cc_bist_fail, cc_bist_run}),
    .clamp    (clamp),
    .data_out ({own_bist_fail, own_bist_run})
  );

  assign parity_error_count = {1'b0, tlb_parity_errors} + {1'b0, own_parity_errors};

  // STAGE 6
  logic fault_valid;
  logic [VA_BITS-1:0] fault_va;
  logic [TD_BITS-1:0] fault_td;
  logic [3:0] fault_access;
  status_t fault_status;

  otc_egress u_egress (
    .clk              (clk),
    .reset            (reset),
    .cc_on            (cc_on),
    .stage5           (stage5),
    .stage5_to_egress (stage5_to_egress),
    .verdict_pass     (verdict_pass),
    .verdict_key      (verdict_key),
    .verdict_blocked  (verdict_blocked),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_pa           (out_pa),
    .out_tag          (out_tag),
    .out_key          (out_key),
    .out_status       (out_status),
    .egress_pop       (egress_pop),
    .fault_valid      (fault_valid),
    .fault_va         (fault_va),
    .fault_td         (fault_td),
    .fault_access     (fault_access),
    .fault_status     (fault_status)
  );

  otc_fault_log u_fault_log (
    .clk          (clk),
    .reset        (reset),
    .fault_valid  (fault_valid),
    .fault_va     (fault_va),
    .fault_td     (fault_td),
    .fault_access (fault_access),
    .fault_status (fault_status),
    .pop          (fault_pop),
    .status_read  (fault_status_read),
    .count        (fault_count),
    .overflow     (fault_overflow),
    .not_empty    (fault_not_empty),
    .head_va      (fault_head_va),
    .head_td      (fault_head_td),
    .head_access  (fault_head_access),
    .head_status  (fault_head_status)
  );

  // MISS QUEUE
  logic walk_start_valid;
  logic [4:0] walk_start_entry;
  logic [TD_BITS-1:0] walk_start_td;
  logic [VA_BITS-1:16] walk_start_vpn;
  logic walk_start_ready;
  logic page_done_valid;
  logic [4:0] page_done_entry;
  page_result_t page_done;

  otc_miss_queue u_miss_queue (
    .clk                  (clk),
    .reset                (reset),
    .alloc_request        (alloc_request),
    .alloc_valid          (alloc_valid),
    .alloc                (alloc),
    .lookup_valid         (lookup_valid),
    .lookup               (lookup),
    .release_retire_valid (release_retire_valid),
    .release_retire_entry (release_retire_entry),
    .mq_slot_valid        (mq_slot_valid),
    .mq_slot              (mq_slot),
    .mq_slot_grant        (mq_slot_grant),
    .mq_free_count        (mq_free_count),
    .mq_empty             (mq_empty),
    .walk_start_valid     (walk_start_valid),
    .walk_start_entry     (walk_start_entry),
    .walk_start_td        (walk_start_td),
    .walk_start_vpn       (walk_start_vpn),
    .walk_start_ready     (walk_start_ready),
    .page_done_valid      (page_done_valid),
    .page_done_entry      (page_done_entry),
    .page_done            (page_done),
    .own_start_valid      (own_start_valid),
    .own_start_entry      (own_start_entry),
    .own_start_granule    (own_start_granule),
    .own_start_ready      (own_start_ready),
    .own_done_valid       (own_done_valid),
    .own_done_entry       (own_done_entry),
    .own_done             (own_done)
  );

  // PAGE WALKER AND WALK CACHE
  logic page_req_valid;
  logic [PA_BITS-1:5] page_req_addr;
  logic [1:0] page_req_id;
  logic page_req_ready;
  logic walk_cache_lookup_valid;
  logic [TD_BITS-1:0] walk_cache_lookup_td;
  logic [VA_BITS-1:21] walk_cache_lookup_va;
  logic walk_cache_hit;
  logic [1:0] walk_cache_level;
  logic [PA_BITS-1:12] walk_cache_table;
  logic walk_cache_insert_valid;
  logic [TD_BITS-1:0] walk_cache_insert_td;
  logic [1:0] walk_cache_insert_level;
  logic [VA_BITS-1:21] walk_cache_insert_va;
  logic [PA_BITS-1:12] walk_cache_insert_table;

  otc_page_walker u_page_walker (
    .clk                     (clk),
    .reset                   (reset),
    .pt_root_base            (pt_root_base),
    .walk_start_valid        (walk_start_valid),
    .walk_start_entry        (walk_start_entry),
    .walk_start_td           (walk_start_td),
    .walk_start_vpn          (walk_start_vpn),
    .walk_start_ready        (walk_start_ready),
    .page_done_valid         (page_done_valid),
    .page_done_entry         (page_done_entry),
    .page_done               (page_done),
    .page_req_valid          (page_req_valid),
    .page_req_addr           (page_req_addr),
    .page_req_id             (page_req_id),
    .page_req_ready          (page_req_ready),
    .rsp_valid               (rsp_valid),
    .rsp_id                  (rsp_id),
    .rsp_data                (rsp_data),
    .rsp_err                 (rsp_err),
    .walk_cache_lookup_valid (walk_cache_lookup_valid),
    .walk_cache_lookup_td    (walk_cache_lookup_td),
    .walk_cache_lookup_va    (walk_cache_lookup_va),
    .walk_cache_hit          (walk_cache_hit),
    .walk_cache_level        (walk_cache_level),
    .walk_cache_table        (walk_cache_table),
    .walk_cache_insert_valid (walk_cache_insert_valid),
    .walk_cache_insert_td    (walk_cache_insert_td),
    .walk_cache_insert_level (walk_cache_insert_level),
    .walk_cache_insert_va    (walk_cache_insert_va),
    .walk_cache_insert_table (walk_cache_insert_table)
  );

  otc_walk_cache u_walk_cache (
    .clk                     (clk),
    .reset                   (reset),
    .walk_cache_lookup_valid (walk_cache_lookup_valid),
    .walk_cache_lookup_td    (walk_cache_lookup_td),
    .walk_cache_lookup_va    (walk_cache_lookup_va),
    .walk_cache_hit          (walk_cache_hit),
    .walk_cache_level        (walk_cache_level),
    .walk_cache_table        (walk_cache_table),
    .walk_cache_insert_valid (walk_cache_insert_valid),
    .walk_cache_insert_td    (walk_cache_insert_td),
    .walk_cache_insert_level (walk_cache_insert_level),
    .walk_cache_insert_va    (walk_cache_insert_va),
    .walk_cache_insert_table (walk_cache_insert_table),
    .walk_cache_inval_valid  (walk_cache_inval_valid),
    .walk_cache_inval_td     (walk_cache_inval_td)
  );

  // SECTOR PORT
  otc_sector_port u_sector_port (
    .clk              (clk),
    .reset            (reset),
    .page_req_valid   (page_req_valid),
    .page_req_addr    (page_req_addr),
    .page_req_id      (page_req_id),
    .page_req_ready   (page_req_ready),
    .own_req_valid    (own_req_valid),
    .own_req_addr     (own_req_addr),
    .own_req_id       (own_req_id),
    .own_req_ready    (own_req_ready),
    .mem_req_valid    (mem_req_valid),
    .mem_req_addr     (mem_req_addr),
    .mem_req_id       (mem_req_id),
    .mem_req_ready    (mem_req_ready),
    .mem_rsp_valid    (mem_rsp_valid),
    .mem_rsp_id       (mem_rsp_id),
    .mem_rsp_data     (mem_rsp_data),
    .mem_rsp_err      (mem_rsp_err),
    .rsp_valid        (rsp_valid),
    .rsp_id           (rsp_id),
    .rsp_data         (rsp_data),
    .rsp_err          (rsp_err),
    .page_outstanding (page_outstanding),
    .own_outstanding  (own_outstanding),
    .drop_count       (drop_count)
  );

endmodule
