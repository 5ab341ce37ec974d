// Unit testbench of the control modules with pipeline and power-manager models.
`timescale 1ps / 1ps

module control_tb;
  import otc_pkg::*;

  // CLOCKS AND PINS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic pwr_cc_ack = 1'b0;

  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  always begin
    #5000 pclk = 1'b1;
    #5000 pclk = 1'b0;
  end

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endtask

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

  // APB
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

  // CONTROL SIGNALS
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
  logic large_tlb_inval_valid;
  logic [TD_BITS-1:0] large_tlb_inval_td;
  logic walk_cache_inval_valid;
  logic [TD_BITS-1:0] walk_cache_inval_td;

  logic cc_on;
  logic power_busy;
  logic power_waiting;
  logic power_running;
  logic power_stop;
  logic power_sweep_start;
  logic power_allowed;
  logic pwr_cc_req;
  logic pwr_ack;
  logic clamp;
  logic region_reset;
  logic region_clock_enable;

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
  logic mbist_start_sync;
  logic mbist_done;
  logic mbist_fail;

  logic ingress_stop;
  logic sweep_start;
  sweep_kind_t sweep_kind;
  logic [TD_BITS-1:0] sweep_id;
  logic sweep_by_key;
  logic sweep_own;
  logic sweep_busy;

  logic fault_valid = 1'b0;
  logic [VA_BITS-1:0] fault_va = '0;
  logic [TD_BITS-1:0] fault_td = '0;
  logic [3:0] fault_access = '0;
  status_t fault_status = STATUS_PAGE_FAULT;
  logic fault_pop;
  logic fault_status_read;
  logic [3:0] fault_count;
  logic fault_overflow;
  logic fault_not_empty;
  logic [VA_BITS-1:0] fault_head_va;
  logic [TD_BITS-1:0] fault_head_td;
  logic [3:0] fault_head_access;
  status_t fault_head_status;
  logic [3:0] parity_error_count = '0;

  // REGISTER BANK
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
    .drop_count         (32'h0000_0123),
    .parity_error_count (parity_error_count)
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

  otc_sync2 #(.WIDTH(1)) u_ack_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (pwr_cc_ack),
    .data_out (pwr_ack)
  );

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

  otc_sync2 #(.WIDTH(1)) u_mbist_start_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (mbist_start),
    .data_out (mbist_start_sync)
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
  logic [WAYS-1:0][63:0] own_read_data;
  logic [WAYS-1:0] own_failed_raw;
  logic [WAYS-1:0] own_run_raw;
  logic [WAYS-1:0] own_failed;
  logic [WAYS-1:0] own_run;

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
    .own_failed      (own_failed),
    .own_run         (own_run),
    .failed          (bist_failed),
    .run             (bist_run),
    .done            (bist_done),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // Region clock gate as the ICG behaves: the enable is taken while the clock is low
  logic region_enable_latched = 1'b0;
  logic region_clk;

  always @(negedge clk) begin
    region_enable_latched <= region_clock_enable || test_mode;
  end

  assign region_clk = clk && region_enable_latched;

  for (genvar i = 0; i < WAYS; i++) begin : way
    otc_sram_256x64 u_tlb (
      .clk         (clk),
      .ce          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wdata       (64'd0),
      .rdata       (tlb_read_data[i]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );

    otc_sram_256x64 u_own (
      .clk         (region_clk),
      .ce          (1'b0),
      .we          (1'b0),
      .addr        (8'd0),
      .wdata       (64'd0),
      .rdata       (own_read_data[i]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );

    otc_mbist_compare u_own_cmp (
      .clk        (region_clk),
      .reset      (region_reset),
      .clear      (bist_clear),
      .compare    (bist_compare),
      .expect_one (bist_expect_one),
      .read_data  (own_read_data[i]),
      .fail       (own_failed_raw[i]),
      .run        (own_run_raw[i])
    );
  end

  // clamps to "not run"
  assign own_failed = clamp ? '0 : own_failed_raw;
  assign own_run = clamp ? '0 : own_run_raw;

  // POWER MANAGER MODEL
  // It answers every edge of the request in order, each after a random delay, so an answer to
  // a request that a reset withdrew still arrives late.
  logic supply_on = 1'b0;
  logic request_seen = 1'b0;
  logic request_edges [$];
  int power_delay_max = 900;
  logic power_target;

  always @(posedge clk) begin
    if (pwr_cc_req !== request_seen) begin
      request_edges.push_back(pwr_cc_req);
      request_seen <= pwr_cc_req;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (request_edges.size() != 0) begin
        power_target = request_edges.pop_front();
        repeat ($urandom_range(power_delay_max, 20)) @(posedge clk);
        #100;
        supply_on = power_target;
        pwr_cc_ack = power_target;
      end
    end
  end

  // PIPELINE MODEL
  localparam int MODEL_STAGES = 7;
  localparam int SWEEP_SLOTS = 256;
  localparam int INIT_SLOTS = 30;

  logic [MODEL_STAGES-1:0] stage_busy_q;
  logic [MODEL_STAGES-1:0] stage_sweep_q;
  logic in_ready_q;
  logic sweep_active_q;
  logic init_q;
  int sweep_left;
  int mq_count;
  int page_reads;
  int own_reads;
  logic traffic = 1'b1;
  logic enter;
  logic [1:0] sweep_log [$];
  logic [TD_BITS-1:0] sweep_id_log [$];
  logic [TD_BITS-1:0] large_clear_log [$];

  always @(posedge clk) begin
    if (reset) begin
      stage_busy_q <= '0;
      stage_sweep_q <= '0;
      in_ready_q <= 1'b0;
      sweep_active_q <= 1'b1;
      init_q <= 1'b1;
      sweep_left <= INIT_SLOTS;
      mq_count <= 0;
      page_reads <= 0;
      own_reads <= 0;
    end else begin
      enter = (in_ready_q && traffic && ($urandom_range(1, 0) == 1)) || sweep_active_q;

      in_ready_q <= !ingress_stop && !sweep_active_q && !init_q;
      stage_busy_q <= {stage_busy_q[MODEL_STAGES-2:0], enter};
      stage_sweep_q <= {stage_sweep_q[MODEL_STAGES-2:0], sweep_active_q};

      if (sweep_active_q) begin
        if (sweep_left == 1) begin
          sweep_active_q <= 1'b0;
        end
        sweep_left <= sweep_left - 1;
      end

      if (!sweep_active_q && !(|stage_sweep_q)) begin
        init_q <= 1'b0;
      end

      if (sweep_start && !sweep_active_q && !init_q) begin
        check(ingress_stop, "sweep started with ingress open");
        check(pipeline_empty && mq_count == 0, "sweep started before drain");
        sweep_active_q <= 1'b1;
        sweep_left <= SWEEP_SLOTS;
        sweep_log.push_back(sweep_kind);
        sweep_id_log.push_back(sweep_id);
      end

      // miss queue and walker reads follow the traffic and drain on their own
      if (stage_busy_q[5] && !stage_sweep_q[5] && $urandom_range(3, 0) == 0) begin
        mq_count <= mq_count + 1;
        page_reads <= page_reads + 1;
        own_reads <= own_reads + (cc_on ? 1 : 0);
      end else begin
        if (mq_count > 0 && $urandom_range(7, 0) == 0) begin
          mq_count <= mq_count - 1;
        end
        if (page_reads > mq_count && $urandom_range(3, 0) == 0) begin
          page_reads <= page_reads - 1;
        end
        if (own_reads > mq_count && $urandom_range(3, 0) == 0) begin
          own_reads <= own_reads - 1;
        end
      end

      if (large_tlb_inval_valid) begin
        check(ingress_stop && pipeline_empty && mq_count == 0, "large-page clear before drain");
        check(walk_cache_inval_valid && walk_cache_inval_td == large_tlb_inval_td, "walk cache clear differs");
        large_clear_log.push_back(large_tlb_inval_td);
      end

      if (bist_active) begin
        check(ingress_stop && !(|stage_busy_q) && mq_count == 0 && !sweep_active_q, "BIST holds the macros while the pipeline runs");
      end
    end
  end

  assign pipeline_empty = !(|stage_busy_q) && !in_ready_q && !sweep_active_q;
  assign sweep_busy = (sweep_active_q || (|stage_sweep_q)) && !init_q;
  assign init_busy = init_q;
  assign mq_empty = mq_count == 0;
  assign page_outstanding = page_reads != 0;
  assign own_outstanding = own_reads != 0;

  // POWER INVARIANTS
  logic cc_on_d = 1'b0;
  logic pwr_cc_req_d = 1'b0;
  logic started = 1'b0;
  time request_rise_time = 0;

  always @(posedge pwr_cc_req) begin
    request_rise_time = $time;
  end

  always @(posedge clk) begin
    if (reset) begin
      started <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (started) begin
      if (!clamp) begin
        check(supply_on, "clamps open while VDD_CC is off");
      end
      if (!region_reset) begin
        check(supply_on, "region out of reset while VDD_CC is off");
      end
      if (cc_on) begin
        check(!clamp, "CC on with the clamps closed");
      end
      if (cc_on !== cc_on_d && !reset) begin
        check(pipeline_empty && mq_count == 0, "mode changed while the pipeline held slots");
      end
      if (bist_running) begin
        check(!power_running && !inval_running, "an engine ran during BIST");
      end
      if (power_running) begin
        check(!inval_running, "invalidation ran during a power sequence");
      end
      if (pwr_cc_req && !pwr_cc_req_d) begin
        check(!pwr_cc_ack, "request raised while the acknowledge was still high");
      end
    end
    cc_on_d <= cc_on;
    pwr_cc_req_d <= pwr_cc_req;
  end

  // NO UNKNOWN CONTROL OUTPUT AFTER RESET
  always @(posedge clk) begin
    if (started && !reset && !preset) begin
      check((^{apb_pready, apb_pslverr, apb_irq, apb_prdata, reg_request, reg_acknowledge, reg_ready, reg_irq}) !== 1'bx,
            "unknown on the APB handshake");
      check((^{pwr_cc_req, clamp, region_reset, region_clock_enable, cc_on, ingress_stop, sweep_start, drained}) !== 1'bx,
            "unknown on a power or pipeline control");
      check((^{large_tlb_inval_valid, walk_cache_inval_valid, bist_active, bist_ce, bist_we, bist_compare,
                         bist_clear, mbist_done, mbist_fail, fault_count, fault_not_empty, cc_enable}) !== 1'bx,
            "unknown on an invalidation or BIST control");
    end
  end

  // APB MASTER
  logic [31:0] read_value;
  logic read_error;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] result, output logic error);
    int cycles = 0;

    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;

    @(posedge pclk);
    #1;
    apb_penable = 1'b1;

    forever begin
      @(negedge pclk);
      if (apb_pready) begin
        break;
      end
      cycles++;
      if (cycles > 400) begin
        check(1'b0, $sformatf("APB transfer to 0x%03h never ended", address));
        break;
      end
    end

    result = apb_prdata;
    error = apb_pslverr;

    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, unused, error);
    check(!error, $sformatf("write to 0x%03h failed", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    check(!error, $sformatf("read of 0x%03h failed", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    check((data & mask) == value, $sformatf("0x%03h read 0x%08h, expected 0x%08h under 0x%08h", address, data, value, mask));
  endtask

  // Waits until the core answers without an error.
  task automatic apb_wait_ready();
    logic [31:0] data;
    logic error;
    int tries = 0;
    do begin
      apb_transfer(1'b0, 12'h000, 32'd0, data, error);
      tries++;
    end while ((error || data != 32'h4F54_4303) && tries < 50);
    check(tries < 50, "core never answered after reset");
  endtask

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #($urandom_range(900, 0));
    rst_n = 1'b1;
  endtask

  task automatic wait_status_clear(input logic [31:0] mask, input int limit);
    logic [31:0] data;
    int polls = 0;
    do begin
      apb_read(12'h008, data);
      polls++;
    end while ((data & mask) != 0 && polls < limit);
    check(polls < limit, $sformatf("STATUS bits 0x%02h never cleared", mask));
  endtask

  // TESTS
  task automatic test_registers();
    logic [31:0] data;
    logic error;

    apb_expect(12'h000, 32'hFFFF_FFFF, 32'h4F54_4303);
    apb_write(12'h00C, 32'hDEAD_BEEF);
    apb_write(12'h010, 32'h0012_3456);
    apb_expect(12'h00C, 32'hFFFF_FFFF, 32'hDEAD_BEEF);
    apb_expect(12'h010, 32'hFFFF_FFFF, 32'h0012_3456);
    check(pt_root_base == 32'hDEAD_BEEF && own_base == 32'h0012_3456, "bases not driven");
    apb_expect(12'h028, 32'hFFFF_FFFF, 32'h0000_0123);

    apb_transfer(1'b0, 12'h038, 32'd0, data, error);
    check(error && data == 32'd0, "unmapped read did not fail");
    apb_transfer(1'b1, 12'hFFC, 32'hFFFF_FFFF, data, error);
    check(error, "unmapped write did not fail");

    // parity counter
    @(posedge clk);
    #1;
    parity_error_count = 4'd3;
    @(posedge clk);
    #1;
    parity_error_count = 4'd0;
    apb_expect(12'h02C, 32'hFFFF_FFFF, 32'd3);
    @(posedge clk);
    #1;
    parity_error_count = 4'd8;
    repeat (3) @(posedge clk);
    #1;
    parity_error_count = 4'd0;
    apb_expect(12'h02C, 32'hFFFF_FFFF, 32'd27);

    // fault log with overflow and interrupt
    apb_write(12'h004, 32'h2);
    for (int i = 0; i < 10; i++) begin
      @(posedge clk);
      #1;
      fault_valid = 1'b1;
      fault_va = 48'hA000_0000_0000 + 48'(i);
      fault_td = 8'(i + 1);
      fault_access = 4'h2;
      fault_status = STATUS_OWNER_FAULT;
    end
    @(posedge clk);
    #1;
    fault_valid = 1'b0;
    repeat (10) @(posedge pclk);
    check(apb_irq, "no interrupt with faults logged");
    apb_expect(12'h018, 32'h1F, 32'h18);
    apb_expect(12'h018, 32'h1F, 32'h08);
    apb_expect(12'h01C, 32'hFFFF_FFFF, 32'h0000_0000);
    apb_expect(12'h020, 32'h7FFF_FFFF, {1'b0, 3'd2, 4'h2, 8'd1, 16'hA000});
    for (int i = 0; i < 8; i++) begin
      apb_write(12'h024, 32'd0);
    end
    apb_expect(12'h018, 32'h1F, 32'h00);
    repeat (10) @(posedge pclk);
    check(!apb_irq, "interrupt with an empty log");
    apb_write(12'h004, 32'h0);
  endtask

  // Core reset at every phase of a write: the write completes, and has an effect only if it
  // reported no error.
  task automatic test_core_reset_during_transfer();
    logic [31:0] data;
    logic error;
    logic [31:0] value;
    logic [31:0] readback;

    for (int step = 0; step < 48; step++) begin
      value = 32'h5000_0000 + 32'(step);
      fork
        apb_transfer(1'b1, 12'h00C, value, data, error);
        begin
          #(step * 1370);
          core_reset(8 + (step % 3));
        end
      join

      apb_wait_ready();
      apb_read(12'h00C, readback);
      check(readback == 32'd0 || (readback == value && !error),
            $sformatf("step %0d: write with error %0b left 0x%08h", step, error, readback));
    end

    // transfer in the first pclk cycle after the core reset ends
    fork
      core_reset(8);
    join
    apb_transfer(1'b1, 12'h00C, 32'h7777_0000, data, error);
    apb_wait_ready();
    apb_read(12'h00C, readback);
    check(readback == 32'd0 || (readback == 32'h7777_0000 && !error), "first write after reset misreported");

    // core held in reset: every transfer fails and has no effect
    rst_n = 1'b0;
    repeat (30) @(posedge clk);
    apb_transfer(1'b1, 12'h00C, 32'h1234_5678, data, error);
    check(error, "write during core reset did not fail");
    apb_transfer(1'b0, 12'h000, 32'd0, data, error);
    check(error && data == 0, "read during core reset did not fail");
    rst_n = 1'b1;
    apb_wait_ready();
    apb_expect(12'h00C, 32'hFFFF_FFFF, 32'd0);
  endtask

  // APB reset alone in mid-transfer: the core keeps its state and the next transfer works.
  task automatic test_apb_reset_during_transfer();
    for (int step = 0; step < 12; step++) begin
      apb_write(12'h010, 32'h0000_1000 + 32'(step));
      fork
        begin
          logic [31:0] data;
          logic error;
          fork
            apb_transfer(1'b1, 12'h010, 32'h0000_2000 + 32'(step), data, error);
          join_none
          #(step * 3300 + 12000);
          disable fork;
        end
      join
      presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (4) @(posedge pclk);
      #($urandom_range(9000, 0));
      presetn = 1'b1;
      repeat (4) @(posedge pclk);
      apb_read(12'h010, read_value);
      check(read_value == 32'h0000_1000 + 32'(step) || read_value == 32'h0000_2000 + 32'(step),
            "APB reset corrupted a register");
      apb_write(12'h010, 32'h0000_3000 + 32'(step));
      apb_expect(12'h010, 32'hFFFF_FFFF, 32'h0000_3000 + 32'(step));
    end
  endtask

  task automatic power_up();
    apb_write(12'h004, 32'h1);
    wait_status_clear(32'h2, 400);
    apb_expect(12'h008, 32'h1, 32'h1);
  endtask

  task automatic power_down();
    apb_write(12'h004, 32'h0);
    wait_status_clear(32'h2, 400);
    apb_expect(12'h008, 32'h1, 32'h0);
    check(clamp && region_reset && !region_clock_enable && !pwr_cc_req, "region not off after power-down");
  endtask

  task automatic test_power();
    time released;
    time raised;

    // quiet time after reset: a power-up written at once waits 2048 cycles
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    released = $time;
    apb_wait_ready();
    apb_write(12'h004, 32'h1);
    wait (pwr_cc_req);
    raised = request_rise_time;
    check(raised - released >= 2048 * 943, $sformatf("request raised %0d cycles after reset", (raised - released) / 943));
    wait_status_clear(32'h2, 400);
    check(cc_on && !clamp && !region_reset && region_clock_enable, "region not on after power-up");
    check(sweep_log.size() > 0 && sweep_log[sweep_log.size() - 1] == SWEEP_OWN_CLEAR, "power-up did not clear the ownership cache");
    power_down();

    // request withdrawn by a core reset before the acknowledge, then power-up at once
    for (int step = 0; step < 6; step++) begin
      apb_write(12'h004, 32'h1);
      wait (pwr_cc_req);
      repeat (step * 40) @(posedge clk);
      core_reset(8);
      apb_wait_ready();
      check(clamp && region_reset && !pwr_cc_req && !cc_on, "core reset left the region open");
      apb_write(12'h004, 32'h1);
      wait_status_clear(32'h2, 800);
      apb_expect(12'h008, 32'h1, 32'h1);
      power_down();
    end

    // core reset while on
    power_up();
    core_reset(8);
    apb_wait_ready();
    check(clamp && region_reset && !pwr_cc_req && !cc_on, "core reset while on left the region open");
    apb_write(12'h004, 32'h1);
    wait_status_clear(32'h2, 800);
    apb_expect(12'h008, 32'h1, 32'h1);

    // test mode holds the request, the clamps and the region reset through a core reset
    test_mode = 1'b1;
    core_reset(20);
    repeat (50) @(posedge clk);
    check(pwr_cc_req && !clamp && u_power_seq.region_reset_q == 1'b0, "test mode did not hold the power registers");
    test_mode = 1'b0;
    core_reset(8);
    apb_wait_ready();
    check(!pwr_cc_req && clamp, "core reset after test mode did not close the region");
  endtask

  task automatic run_bist(input logic use_pin);
    if (use_pin) begin
      mbist_start = 1'b1;
      repeat (20) @(posedge clk);
      mbist_start = 1'b0;
    end else begin
      apb_write(12'h030, 32'h1);
    end
    apb_expect(12'h030, 32'h1, 32'h1);
    @(posedge mbist_done);
    repeat (4) @(posedge pclk);
    apb_expect(12'h030, 32'h1, 32'h0);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    int sweeps;

    // CC off: TLB macros only
    sweeps = sweep_log.size();
    run_bist(1'b0);
    apb_read(12'h034, status);
    check(status == 32'h0001_0F00, $sformatf("BIST with CC off gave 0x%08h", status));
    check(!mbist_fail, "mbist_fail with a clean run");
    check(sweep_log.size() == sweeps + 1 && sweep_log[sweep_log.size() - 1] == SWEEP_TLB_CLEAR, "no TLB clear after BIST");

    // CC on: all eight, started from the pin
    power_up();
    sweeps = sweep_log.size();
    run_bist(1'b1);
    apb_read(12'h034, status);
    check(status == 32'h0001_FF00, $sformatf("BIST with CC on gave 0x%08h", status));
    check(sweep_log.size() == sweeps + 2 && sweep_log[sweep_log.size() - 2] == SWEEP_TLB_CLEAR && sweep_log[sweep_log.size() - 1] == SWEEP_OWN_CLEAR,
          "no TLB and ownership clear after BIST");

    // stuck bits in page-TLB way 2 and ownership way 1
    force way[2].u_tlb.rdata[37] = 1'b0;
    force way[1].u_own.rdata[5] = 1'b1;
    run_bist(1'b0);
    release way[2].u_tlb.rdata[37];
    release way[1].u_own.rdata[5];
    apb_read(12'h034, status);
    check(status == 32'h0001_FF24, $sformatf("BIST with faults gave 0x%08h", status));
    check(mbist_fail && mbist_done, "mbist_fail not raised");

    // commands written during BIST wait for its end
    sweeps = sweep_log.size();
    apb_write(12'h030, 32'h1);
    apb_write(12'h014, 32'h8000_0042);
    apb_write(12'h004, 32'h0);
    @(posedge mbist_done);
    apb_read(12'h034, status);
    check(status == 32'h0001_FF00, $sformatf("BIST with queued commands gave 0x%08h", status));
    wait_status_clear(32'h6, 800);
    check(sweep_log.size() == sweeps + 3 && sweep_log[sweeps] == SWEEP_TLB_CLEAR && sweep_log[sweeps + 1] == SWEEP_OWN_CLEAR
          && sweep_log[sweeps + 2] == SWEEP_INVAL, "commands did not wait for BIST");
    apb_expect(12'h008, 32'h1, 32'h0);

    // ownership macros not run with CC off
    run_bist(1'b0);
    apb_read(12'h034, status);
    check(status == 32'h0001_0F00, $sformatf("BIST after power-down gave 0x%08h", status));
  endtask

  task automatic test_inval();
    int sweeps;
    int clears;

    // by TD with CC on
    power_up();
    sweeps = sweep_log.size();
    clears = large_clear_log.size();
    apb_write(12'h014, 32'h8000_0033);
    apb_expect(12'h014, 32'h8000_01FF, 32'h8000_0033);
    wait_status_clear(32'h4, 400);
    apb_expect(12'h014, 32'h8000_01FF, 32'h0000_0033);
    check(sweep_log.size() == sweeps + 1 && sweep_log[sweep_log.size() - 1] == SWEEP_INVAL && sweep_id_log[sweep_id_log.size() - 1] == 8'h33, "no TD sweep");
    check(large_clear_log.size() == clears + 1 && large_clear_log[large_clear_log.size() - 1] == 8'h33, "no large-page clear");

    // by key ID: no large-page clear
    apb_write(12'h014, 32'h8000_0155);
    wait_status_clear(32'h4, 400);
    check(sweep_log.size() == sweeps + 2 && sweep_id_log[sweep_id_log.size() - 1] == 8'h55, "no key sweep");
    check(large_clear_log.size() == clears + 1, "key invalidation cleared the large-page TLB");

    // invalidation and power-down together, then BIST
    apb_write(12'h014, 32'h8000_0011);
    apb_write(12'h004, 32'h0);
    apb_write(12'h030, 32'h1);
    wait_status_clear(32'hE, 800);
    apb_expect(12'h008, 32'h3F, 32'h0);
  endtask

  // SEQUENCE
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end

    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    apb_wait_ready();

    if (test_name == "apb" || test_name == "all") begin
      test_registers();
      test_core_reset_during_transfer();
      test_apb_reset_during_transfer();
    end

    if (test_name == "power" || test_name == "all") begin
      test_power();
    end

    if (test_name == "bist" || test_name == "all") begin
      core_reset(8);
      apb_wait_ready();
      test_bist();
    end

    if (test_name == "inval" || test_name == "all") begin
      core_reset(8);
      apb_wait_ready();
      test_inval();
    end

    repeat (20) @(posedge pclk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(64'd20_000_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
