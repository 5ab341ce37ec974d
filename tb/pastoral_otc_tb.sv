`timescale 1ns/1ps
module pastoral_otc_tb;
  import otc_ref_model_pkg::*;

  // REGISTER OFFSETS
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_PT_ROOT_BASE = 12'h00C;
  localparam bit [11:0] REG_OWN_BASE = 12'h010;
  localparam bit [11:0] REG_INVAL = 12'h014;
  localparam bit [11:0] REG_FAULT_STATUS = 12'h018;
  localparam bit [11:0] REG_FAULT_VA_LO = 12'h01C;
  localparam bit [11:0] REG_FAULT_INFO = 12'h020;
  localparam bit [11:0] REG_FAULT_POP = 12'h024;
  localparam bit [11:0] REG_DROP_COUNT = 12'h028;
  localparam bit [11:0] REG_PARITY_COUNT = 12'h02C;
  localparam bit [11:0] REG_BIST_CTRL = 12'h030;
  localparam bit [11:0] REG_BIST_STATUS = 12'h034;
  localparam bit [31:0] ID_VALUE = 32'h4F54_4303;

  // TIMING RULES
  localparam int HIT_LATENCY = 6;
  localparam int INIT_CYCLES = 256;
  localparam int INGRESS_OPEN_CYCLES = 260;
  localparam int QUIET_CYCLES = 256;
  localparam int POWER_QUIET_CYCLES = 2048;
  localparam int CORE_RESET_MIN = 8;
  localparam int APB_REFUSAL_CYCLES = 128;
  localparam int APB_RESET_MIN = 4;
  localparam int MAX_READ_LATENCY = 256;
  localparam int FAULT_LOG_DEPTH = 8;

  // Two or three edges of synchronizer, one of register, one of margin.
  localparam int RESET_SETTLE = 5;

  // The APB side learns of the end of a core reset through its own synchronizer.
  localparam int APB_SETTLE = 6;

  typedef enum int {MODE_OFF, MODE_ON, MODE_UNCERTAIN} mode_e;

  // CLOCKS, RESETS AND PORTS
  real clk_period_ns;
  realtime clk_high;
  realtime clk_low;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic in_valid;
  logic in_ready;
  logic [47:0] in_va;
  logic [35:0] in_tag;
  logic [7:0] in_td;
  logic [3:0] in_access;
  logic out_valid;
  logic out_ready;
  logic [43:0] out_pa;
  logic [35:0] out_tag;
  logic [7:0] out_key;
  logic [2:0] out_status;
  logic mem_req_valid;
  logic mem_req_ready;
  logic [43:5] mem_req_addr;
  logic [3:0] mem_req_id;
  logic mem_rsp_valid;
  logic [3:0] mem_rsp_id;
  logic [255:0] mem_rsp_data;
  logic mem_rsp_err;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic pwr_cc_req;
  logic pwr_cc_ack;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic mbist_start;
  logic mbist_done;
  logic mbist_fail;

  pastoral_otc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_va(in_va),
    .in_tag(in_tag),
    .in_td(in_td),
    .in_access(in_access),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_pa(out_pa),
    .out_tag(out_tag),
    .out_key(out_key),
    .out_status(out_status),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(mem_req_addr),
    .mem_req_id(mem_req_id),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_id(mem_rsp_id),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_err(mem_rsp_err),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .pwr_cc_req(pwr_cc_req),
    .pwr_cc_ack(pwr_cc_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // ERRORS
  int error_count;
  int error_print_limit;
  bit verbose;
  string test_name;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("%t ERROR [%s] %s", $realtime, test_name, message);
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("%t all checks of %s passed", $realtime, test_name);
      $display("BENCH PASS");
    end
    else begin
      $display("%t %0d errors in %s", $realtime, error_count, test_name);
      $display("BENCH FAIL");
      $error("pastoral_otc_tb: %0d errors", error_count);
    end
    $finish;
  endtask

  // REFERENCE MODEL AND MEMORY IMAGE
  otc_memory memory;
  otc_page_tables tables;
  otc_model model;
  otc_model alternate_model;
  bit alternate_active;

  // A request can copy the result of a live entry of its page that walked the image before the
  // last change, so that image stays an option while such an entry waits.
  otc_model retired_model;
  otc_cache_tracker tracker;
  mode_e mode;

  // CYCLE AND RESET STATE
  longint cycle;
  longint pclk_cycle;
  int core_reset_samples;
  longint core_release_cycle;
  bit reset_acted;
  int apb_reset_samples;
  longint last_out_ready_low;
  bit timing_armed;

  // Results of requests accepted before the last clear do not show an entry as present.
  longint presence_epoch;
  bit clear_in_progress;

  // INGRESS
  typedef struct {
    bit [7:0] td;
    bit [47:0] va;
    bit [3:0] access;
    longint not_before;
    int phase;
  } stimulus_t;

  stimulus_t ingress_queue [$];
  stimulus_t current_stimulus;
  bit driving;
  bit [35:0] current_tag;
  int ingress_gap_percent;
  longint tag_counter;
  int phase;
  longint accepted_count;
  longint last_accept_cycle;
  longint first_ready_after_release;

  // SUSTAINED WINDOW
  // Power is taken over the sustained stream, so the workload logs its accepts and checks that
  // the window it prints carries one request a cycle.
  bit window_logging;
  longint window_accept_cycles [$];
  realtime window_accept_times [$];

  // SCOREBOARD
  typedef struct {
    bit [7:0] td;
    bit [47:0] va;
    bit [3:0] access;
    longint accept_cycle;
    int phase;
    bit must_hit;
    bit owner_possible;
    prediction_t options [4];
    int option_count;
    sector_t sectors [32];
    int sector_count;
    bit old_image;
  } pending_t;

  pending_t pending [bit [35:0]];
  int latency_of [bit [55:0]];
  int legal_sectors [sector_t];
  longint result_count;
  longint lost_count;
  int max_hit_latency;
  int timed_hits;
  longint last_must_hit_accept;
  longint phase_result_cycles [$];
  int phase_of_interest;

  typedef struct {
    bit [47:0] va;
    bit [7:0] td;
    bit [3:0] access;
    bit [2:0] status;
  } fault_record_t;

  fault_record_t fault_records [$];

  // Directed requests carry the status that the specification gives them, by TD and VA, and it
  // is checked beside the model's prediction.
  bit [2:0] directed_status [bit [55:0]];
  int directed_count;
  int status_counts [8];
  int logged_statuses [8];

  // EGRESS
  int out_ready_percent;
  int out_ready_stall_left;
  bit last_out_stalled;
  bit [43:0] last_out_pa;
  bit [35:0] last_out_tag;
  bit [7:0] last_out_key;
  bit [2:0] last_out_status;
  bit [35:0] head_tag;
  longint head_since;
  bit head_valid;

  // SECTOR PORT RESPONDER
  typedef struct {
    bit [3:0] id;
    bit [255:0] data;
    bit err;
    bit orphan;
    bit spurious;
    sector_t sector;
    longint issue_cycle;
  } response_t;

  response_t schedule [longint];
  response_t held_reads [$];
  bit hold_sectors [sector_t];
  bit in_monitor;
  bit outstanding [16];
  longint last_issue [16];
  int read_counts [sector_t];
  longint total_reads;
  longint page_reads;
  int latency_mode;
  int mem_ready_percent;
  int mem_ready_stall_left;
  bit last_mem_stalled;
  bit [43:5] last_mem_addr;
  bit [3:0] last_mem_id;
  int orphan_drops_early;
  int orphan_drops_late;
  int max_latency_seen;

  // While port_held is set, mem_req_ready is low, except for one cycle in every port_pace
  // cycles when port_pace is not zero.
  bit port_held;
  int port_pace;

  // ARBITER CHECK
  // Reads that the bench knows each walker (index mem_req_id[3]) still has to issue.
  bit arbiter_armed;
  int arbiter_left [2];
  int arbiter_last;
  int arbiter_grants;

  // POWER MANAGER
  typedef enum int {POWER_OFF, POWER_RISING, POWER_ON, POWER_FALLING} power_state_e;
  power_state_e power_state;
  longint power_due;
  bit power_withdrawn;
  bit power_ack_next;
  int power_rise_min;
  int power_rise_max;
  int power_fall_min;
  int power_fall_max;
  int power_handshakes;
  int power_withdrawn_answers;

  // CONTROL REGISTER SHADOW
  bit [31:0] ctrl_value;

  // Words with bad parity that lookups have read, planted by the macro model.
  bit [31:0] expected_parity_count;

  // The power request holds through a core reset in test mode.
  bit test_hold;

  // TEST STATE
  bit td_group_used [64];
  bit [43:0] world_own_base;
  longint ready_low_streak;
  longint longest_ready_low;
  longint first_accept_after_release;
  bit mbist_done_seen;
  bit mbist_fail_seen;
  bit mbist_done_last;
  int mbist_rises;

  // HELPERS
  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // CLOCK GENERATION
  initial begin
    clk_period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low = clk_period_ns - clk_high;
    clk = 1'b0;
    #(0.25);
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // The APB clock starts at a phase that shares no grid with the core clock.
  initial begin
    pclk = 1'b0;
    #(3.1417);
    forever begin
      #(5.0) pclk = 1'b1;
      #(5.0) pclk = 1'b0;
    end
  end

  // PREDICTION AT ACCEPTANCE
  function automatic void add_option(ref pending_t entry, input prediction_t prediction);
    bit known;
    known = 1'b0;
    for (int i = 0; i < entry.option_count; i++)
      if (entry.options[i].result == prediction.result)
        known = 1'b1;
    if (!known && entry.option_count < 4) begin
      entry.options[entry.option_count] = prediction;
      entry.option_count++;
    end
    for (int i = 0; i < prediction.walk.read_count; i++)
      if (entry.sector_count < 32) begin
        entry.sectors[entry.sector_count] = prediction.walk.reads[i];
        entry.sector_count++;
      end
    if (prediction.owner_read && entry.sector_count < 32) begin
      entry.sectors[entry.sector_count] = prediction.owner.sector;
      entry.sector_count++;
    end
  endfunction

  function automatic void accept_request(bit [35:0] tag, stimulus_t stimulus);
    pending_t entry;
    prediction_t prediction;
    bit cc_on;
    entry.td = stimulus.td;
    entry.va = stimulus.va;
    entry.access = stimulus.access;
    entry.accept_cycle = cycle;
    entry.phase = stimulus.phase;
    entry.option_count = 0;
    entry.sector_count = 0;
    entry.owner_possible = (mode != MODE_OFF);
    cc_on = (mode == MODE_ON);
    prediction = model.predict(stimulus.td, stimulus.va, stimulus.access, cc_on);
    add_option(entry, prediction);
    tracker.note_accept(stimulus.td, stimulus.va, prediction, entry.owner_possible);
    if (mode == MODE_UNCERTAIN) begin
      prediction_t other;
      other = model.predict(stimulus.td, stimulus.va, stimulus.access, 1'b1);
      add_option(entry, other);
      tracker.note_accept(stimulus.td, stimulus.va, other, 1'b1);
    end
    if (alternate_active) begin
      prediction_t old;
      old = alternate_model.predict(stimulus.td, stimulus.va, stimulus.access, cc_on);
      add_option(entry, old);
      tracker.note_accept(stimulus.td, stimulus.va, old, entry.owner_possible);
      if (mode == MODE_UNCERTAIN) begin
        old = alternate_model.predict(stimulus.td, stimulus.va, stimulus.access, 1'b1);
        add_option(entry, old);
      end
    end
    entry.old_image = alternate_active;
    if (!alternate_active && retired_model != null) begin
      bit [35:0] other_tag;
      bit copied;
      copied = 1'b0;
      if (pending.first(other_tag))
        do begin
          if (pending[other_tag].old_image && pending[other_tag].td == stimulus.td
              && pending[other_tag].va[47:21] == stimulus.va[47:21])
            copied = 1'b1;
        end while (pending.next(other_tag));
      if (copied) begin
        add_option(entry, retired_model.predict(stimulus.td, stimulus.va, stimulus.access, cc_on));
        if (mode == MODE_UNCERTAIN)
          add_option(entry, retired_model.predict(stimulus.td, stimulus.va, stimulus.access, 1'b1));
        entry.old_image = 1'b1;
      end
    end
    entry.must_hit = (mode != MODE_UNCERTAIN) && !entry.old_image && !clear_in_progress
                     && tracker.must_hit(stimulus.td, stimulus.va, prediction, cc_on);
    for (int i = 0; i < entry.sector_count; i++)
      legal_sectors[entry.sectors[i]]++;
    if (pending.exists(tag))
      report_error($sformatf("bench reused tag %h", tag));
    pending[tag] = entry;
    if (verbose)
      $display("%t accept %h td %h va %h access %b must_hit %b", $realtime, tag, entry.td, entry.va, entry.access, entry.must_hit);
    accepted_count++;
    last_accept_cycle = cycle;
    if (window_logging) begin
      window_accept_cycles.push_back(cycle);
      window_accept_times.push_back($realtime);
    end
  endfunction

  function automatic void retire_sectors(pending_t entry);
    for (int i = 0; i < entry.sector_count; i++)
      if (legal_sectors.exists(entry.sectors[i])) begin
        legal_sectors[entry.sectors[i]]--;
        if (legal_sectors[entry.sectors[i]] <= 0)
          legal_sectors.delete(entry.sectors[i]);
      end
  endfunction

  function automatic string describe(pending_t entry);
    string text;
    text = $sformatf("td %h va %h access %b accepted %0d, expected", entry.td, entry.va, entry.access, entry.accept_cycle);
    for (int i = 0; i < entry.option_count; i++)
      text = {text, $sformatf(" {status %0d pa %h key %h}", entry.options[i].result.status,
                              entry.options[i].result.pa, entry.options[i].result.key)};
    return text;
  endfunction

  // RESULT CHECK
  function automatic void check_result(bit [35:0] tag, bit [2:0] status, bit [43:0] pa, bit [7:0] key, longint first_seen);
    pending_t entry;
    int match;
    int latency;
    bit [35:0] other_tag;
    if (!pending.exists(tag)) begin
      report_error($sformatf("result with unknown or repeated tag %h (status %0d pa %h key %h)", tag, status, pa, key));
      return;
    end
    entry = pending[tag];
    if (verbose)
      $display("%t result %h td %h va %h status %0d accepted %0d", $realtime, tag, entry.td, entry.va, status, entry.accept_cycle);
    pending.delete(tag);
    retire_sectors(entry);
    result_count++;
    match = -1;
    for (int i = 0; i < entry.option_count; i++)
      if (entry.options[i].result.status == status && entry.options[i].result.pa == pa
          && entry.options[i].result.key == key)
        match = i;
    // A miss that its leaf does not permit may still walk the ownership table, and an ownership
    // bus error then outranks the permission fault, so both answers are taken.
    if (status == STATUS_BUS_ERROR && match < 0 && pa == 0 && key == 0)
      for (int i = 0; i < entry.option_count; i++)
        if (entry.options[i].result.status == STATUS_PERMISSION_FAULT && entry.options[i].owner_read
            && entry.options[i].owner.bus_error && !entry.must_hit)
          match = i;
    if (match < 0)
      report_error($sformatf("tag %h got status %0d pa %h key %h; %s", tag, status, pa, key, describe(entry)));
    else if (entry.accept_cycle > presence_epoch)
      tracker.note_result(entry.td, entry.va, entry.options[match], status);
    if (status == STATUS_GRANULE_BLOCKED && !entry.owner_possible)
      report_error($sformatf("tag %h accepted with CC off left with status granule blocked; %s", tag, describe(entry)));
    if (directed_status.exists({entry.td, entry.va})) begin
      if (status != directed_status[{entry.td, entry.va}])
        report_error($sformatf("tag %h got status %0d where the specification gives %0d; %s", tag, status,
                               directed_status[{entry.td, entry.va}], describe(entry)));
      directed_status.delete({entry.td, entry.va});
    end
    status_counts[status]++;
    if (status >= STATUS_OWNER_FAULT) begin
      fault_record_t record;
      record.va = entry.va;
      record.td = entry.td;
      record.access = entry.access;
      record.status = status;
      fault_records.push_back(record);
    end

    latency = int'(first_seen - 1 - entry.accept_cycle);
    latency_of[{entry.td, entry.va}] = latency;
    if (latency < HIT_LATENCY)
      report_error($sformatf("tag %h left after %0d cycles, sooner than a hit", tag, latency));
    if (entry.must_hit) begin
      if (timing_armed && last_out_ready_low < entry.accept_cycle) begin
        timed_hits++;
        if (latency > max_hit_latency)
          max_hit_latency = latency;
        if (latency != HIT_LATENCY)
          report_error($sformatf("hit tag %h took %0d cycles; %s", tag, latency, describe(entry)));
      end
      if (entry.accept_cycle <= last_must_hit_accept)
        report_error($sformatf("hit tag %h left after a later hit, %0d cycles after acceptance; %s", tag, latency, describe(entry)));
      last_must_hit_accept = entry.accept_cycle;
    end
    if (pending.first(other_tag))
      do begin
        if (pending[other_tag].must_hit && pending[other_tag].accept_cycle < entry.accept_cycle)
          report_error($sformatf("tag %h (accepted %0d, left after %0d cycles) overtook the hit tag %h (accepted %0d)", tag,
                                 entry.accept_cycle, latency, other_tag, pending[other_tag].accept_cycle));
      end while (pending.next(other_tag));
    if (entry.phase == phase_of_interest && phase_of_interest != 0)
      phase_result_cycles.push_back(first_seen);
  endfunction

  // Requests in flight at a core reset are lost.
  function automatic void drop_pending();
    lost_count += pending.num();
    pending.delete();
    legal_sectors.delete();
    tracker.clear_all();
    presence_epoch = cycle;
    fault_records.delete();
    last_must_hit_accept = 0;
    head_valid = 1'b0;
    last_out_stalled = 1'b0;
    last_mem_stalled = 1'b0;
    mode = MODE_OFF;
    model.root_base = '0;
    model.own_base = '0;
  endfunction

  // SECTOR PORT
  function automatic int read_latency();
    case (latency_mode)
      1: return chance(85) ? random_range(1, 12) : random_range(13, MAX_READ_LATENCY);
      2: return random_range(MAX_READ_LATENCY - 40, MAX_READ_LATENCY);
      3: return random_range(1, 4);
      default: return random_range(1, MAX_READ_LATENCY);
    endcase
  endfunction

  // Picks the due at which the design samples the response: the wanted one if free, else the
  // nearest free one within the responder's bound.
  function automatic longint free_slot(longint wanted, longint issue);
    longint limit;
    limit = issue + MAX_READ_LATENCY;
    if (wanted <= cycle + 1 && !in_monitor)
      wanted = cycle + 2;
    else if (wanted <= cycle)
      wanted = cycle + 1;
    for (longint due = wanted; due <= limit; due++)
      if (!schedule.exists(due))
        return due;
    for (longint due = wanted - 1; due > cycle + (in_monitor ? 0 : 1); due--)
      if (!schedule.exists(due))
        return due;
    return -1;
  endfunction

  function automatic void schedule_response(response_t response, longint wanted);
    longint due;
    due = free_slot(wanted, response.issue_cycle);
    if (due < 0) begin
      report_error("bench responder found no free response slot");
      return;
    end
    if (!response.spurious && due - response.issue_cycle > MAX_READ_LATENCY)
      report_error("bench responder broke its latency bound");
    schedule[due] = response;
  endfunction

  // While both walkers still have a read to issue, each grant goes to the walker that did not
  // have the one before.
  function automatic void note_grant(bit [3:0] id);
    string names [2];
    int walker;
    if (!arbiter_armed)
      return;
    names = '{"page-table", "ownership"};
    walker = int'(id[3]);
    if (arbiter_left[walker] == 0)
      report_error($sformatf("read ID %0d beyond the reads set up for the arbiter phase", id));
    else if (arbiter_grants > 0 && arbiter_left[0] > 0 && arbiter_left[1] > 0 && walker == arbiter_last)
      report_error($sformatf("%s walker granted twice in a row (ID %0d) while the %s walker waited for the sector port",
                             names[walker], id, names[1 - walker]));
    if (arbiter_left[walker] > 0)
      arbiter_left[walker]--;
    arbiter_last = walker;
    arbiter_grants++;
  endfunction

  function automatic void accept_read(bit [43:5] address, bit [3:0] id);
    response_t response;
    sector_t sector;
    sector = address;
    total_reads++;
    if (!id[3])
      page_reads++;
    if (read_counts.exists(sector))
      read_counts[sector]++;
    else
      read_counts[sector] = 1;
    if (!(id inside {[4'd0:4'd3], [4'd8:4'd11]}))
      report_error($sformatf("read with ID %0d outside the walkers' ranges", id));
    if (outstanding[id])
      report_error($sformatf("read with ID %0d while that ID is outstanding", id));
    note_grant(id);
    if (!legal_sectors.exists(sector) && verbose)
      foreach (pages[i]) begin
        walk_t path;
        path = model.walk(pages[i].td, pages[i].va);
        for (int r = 0; r < path.read_count; r++)
          if (path.reads[r] == sector)
            $display("%t   sector is level %0d of page %0d td %h va %h", $realtime, r - 1, i, pages[i].td, pages[i].va);
      end
    if (!legal_sectors.exists(sector))
      report_error($sformatf("read of sector %h (ID %0d) that no waiting request's walk needs; %0d waiting, %0d cycles after a core reset",
                             {address, 5'd0}, id, pending.num(), since_release()));
    outstanding[id] = 1'b1;
    last_issue[id] = cycle;
    if (verbose)
      $display("%t cycle %0d read id %0d sector %h", $realtime, cycle, id, {address, 5'd0});
    response.id = id;
    response.sector = sector;
    response.data = memory.read_sector(sector);
    response.err = memory.has_error(sector);
    response.orphan = 1'b0;
    response.spurious = 1'b0;
    response.issue_cycle = cycle;
    if (hold_sectors.exists(sector))
      held_reads.push_back(response);
    else
      schedule_response(response, cycle + read_latency());
  endfunction

  function automatic void release_held(sector_t sector, longint due);
    for (int i = held_reads.size() - 1; i >= 0; i--)
      if (held_reads[i].sector == sector) begin
        schedule_response(held_reads[i], due);
        held_reads.delete(i);
      end
  endfunction

  function automatic int held_count(sector_t sector);
    int count;
    count = 0;
    foreach (held_reads[i])
      if (held_reads[i].sector == sector)
        count++;
    return count;
  endfunction

  // A held read is let go before the responder's bound runs out, so the bench never breaks it.
  function automatic void release_overdue();
    for (int i = held_reads.size() - 1; i >= 0; i--)
      if (cycle >= held_reads[i].issue_cycle + MAX_READ_LATENCY - 8) begin
        schedule_response(held_reads[i], cycle + 1);
        held_reads.delete(i);
      end
  endfunction

  function automatic void inject_spurious(bit [3:0] id);
    response_t response;
    response.id = id;
    response.data = {8{$urandom}};
    response.err = chance(30);
    response.orphan = 1'b0;
    response.spurious = 1'b1;
    response.sector = '0;
    response.issue_cycle = cycle;
    schedule_response(response, cycle + random_range(1, 8));
  endfunction

  // MONITOR AND DRIVERS ON CLK
  // Every check samples the design's outputs as they were just before the due, and every
  // input changes by a nonblocking assignment at the due.
  always @(posedge clk) begin
    cycle = cycle + 1;

    // core reset tracking
    if (rst_n !== 1'b1) begin
      core_reset_samples++;
      if (core_reset_samples == 1) begin
        orphan_drops_early = 0;
        orphan_drops_late = 0;
        for (int id = 0; id < 16; id++)
          outstanding[id] = 1'b0;
        foreach (schedule[due])
          if (!schedule[due].spurious)
            schedule[due].orphan = 1'b1;
        foreach (held_reads[i])
          held_reads[i].orphan = 1'b1;
      end
      if (core_reset_samples == RESET_SETTLE) begin
        drop_pending();
        reset_acted = 1'b1;
      end
    end
    else if (core_reset_samples > 0) begin
      core_reset_samples = 0;
      core_release_cycle = cycle;
      first_ready_after_release = 0;
    end

    if (reset_acted)
      check_core_outputs();

    in_monitor = 1'b1;
    monitor_ingress();
    monitor_egress();
    monitor_memory();
    drive_ingress();
    drive_out_ready();
    drive_memory();
    in_monitor = 1'b0;
  end

  function automatic bit in_core_reset();
    return core_reset_samples >= RESET_SETTLE;
  endfunction

  function automatic longint since_release();
    return cycle - core_release_cycle;
  endfunction

  function automatic void check_core_outputs();
    if (core_reset_samples == 0 || core_reset_samples >= RESET_SETTLE) begin
      if ($isunknown({in_ready, out_valid, mem_req_valid, pwr_cc_req, mbist_done, mbist_fail}))
        report_error("unknown value on a control output after reset");
      if (out_valid === 1'b1 && $isunknown({out_pa, out_tag, out_key, out_status}))
        report_error("unknown value on the egress payload");
      if (mem_req_valid === 1'b1 && $isunknown({mem_req_addr, mem_req_id}))
        report_error("unknown value on the sector request");
    end
    if (in_core_reset()) begin
      if (in_ready !== 1'b0)
        report_error("in_ready high during the core reset");
      if (out_valid !== 1'b0)
        report_error("out_valid high during the core reset");
      if (mem_req_valid !== 1'b0)
        report_error("mem_req_valid high during the core reset");
      if (pwr_cc_req !== 1'b0 && !test_hold)
        report_error("pwr_cc_req high during the core reset");
    end
    else if (core_reset_samples == 0 && core_release_cycle > 0) begin
      if (since_release() < INGRESS_OPEN_CYCLES && in_ready !== 1'b0)
        report_error($sformatf("in_ready high %0d cycles after the core reset", since_release()));
      if (since_release() < QUIET_CYCLES && mem_req_valid !== 1'b0)
        report_error($sformatf("sector read %0d cycles after the core reset, inside the quiet period", since_release()));
      if (since_release() < POWER_QUIET_CYCLES - 3 && pwr_cc_req !== 1'b0 && !test_hold)
        report_error($sformatf("pwr_cc_req high %0d cycles after the core reset", since_release()));
      if (in_ready === 1'b1 && first_ready_after_release == 0)
        first_ready_after_release = cycle;
    end
  endfunction

  function automatic void monitor_ingress();
    if (driving && in_valid === 1'b1 && in_ready === 1'b1 && rst_n === 1'b1) begin
      accept_request(current_tag, current_stimulus);
      driving = 1'b0;
    end
  endfunction

  function automatic bit [35:0] new_tag();
    bit [35:0] tag;
    tag_counter++;
    tag = {$urandom, $urandom};
    tag[23:0] = tag_counter[23:0];
    return tag;
  endfunction

  function automatic void drive_ingress();
    if (!driving && ingress_queue.size() > 0 && ingress_queue[0].not_before <= cycle + 1
        && !(ingress_gap_percent > 0 && chance(ingress_gap_percent))) begin
      current_stimulus = ingress_queue.pop_front();
      current_tag = new_tag();
      driving = 1'b1;
    end
    in_valid <= driving;
    if (driving) begin
      in_va <= current_stimulus.va;
      in_td <= current_stimulus.td;
      in_access <= current_stimulus.access;
      in_tag <= current_tag;
    end
    else begin
      in_va <= {$urandom, $urandom};
      in_td <= 8'($urandom);
      in_access <= 4'($urandom);
      in_tag <= {$urandom, $urandom};
    end
  endfunction

  // Before the first core reset has acted, the outputs hold whatever the registers started with:
  // the specification's reset takes effect two or three edges after the pin falls.
  function automatic void monitor_egress();
    if (!reset_acted || in_core_reset() || out_valid !== 1'b1) begin
      if (last_out_stalled && !in_core_reset() && core_reset_samples == 0)
        report_error("out_valid fell before out_ready took the result");
      last_out_stalled = 1'b0;
      head_valid = 1'b0;
      return;
    end
    if (last_out_stalled && core_reset_samples == 0
        && (out_pa !== last_out_pa || out_tag !== last_out_tag || out_key !== last_out_key || out_status !== last_out_status))
      report_error("egress payload changed while out_ready was low");
    if (!head_valid || head_tag !== out_tag) begin
      head_valid = 1'b1;
      head_tag = out_tag;
      head_since = cycle;
    end
    if (out_status > STATUS_GRANULE_BLOCKED)
      report_error($sformatf("status code %0d is never sent", out_status));
    if (out_ready === 1'b1) begin
      check_result(out_tag, out_status, out_pa, out_key, head_since);
      head_valid = 1'b0;
      last_out_stalled = 1'b0;
    end
    else begin
      last_out_stalled = 1'b1;
      last_out_pa = out_pa;
      last_out_tag = out_tag;
      last_out_key = out_key;
      last_out_status = out_status;
    end
  endfunction

  function automatic void drive_out_ready();
    bit ready;
    if (out_ready_stall_left > 0) begin
      out_ready_stall_left--;
      ready = 1'b0;
    end
    else if (out_ready_percent >= 100) begin
      ready = 1'b1;
    end
    else begin
      ready = chance(out_ready_percent);
      if (!ready && chance(5))
        out_ready_stall_left = random_range(5, 60);
    end
    if (!ready)
      last_out_ready_low = cycle + 1;
    out_ready <= ready;
  endfunction

  function automatic void monitor_memory();
    bit valid_now;
    valid_now = mem_req_valid === 1'b1 && !in_core_reset() && core_reset_samples == 0 && reset_acted;
    if (last_mem_stalled && core_reset_samples == 0) begin
      if (!valid_now)
        report_error("mem_req_valid fell before mem_req_ready took the read");
      else if (mem_req_addr !== last_mem_addr || mem_req_id !== last_mem_id)
        report_error("sector request changed while mem_req_ready was low");
    end
    last_mem_stalled = 1'b0;
    if (valid_now) begin
      if (mem_req_ready === 1'b1)
        accept_read(mem_req_addr, mem_req_id);
      else begin
        last_mem_stalled = 1'b1;
        last_mem_addr = mem_req_addr;
        last_mem_id = mem_req_id;
      end
    end
  endfunction

  function automatic void drive_memory();
    response_t response;
    longint due;
    longint stale;
    release_overdue();
    due = cycle + 1;
    if (schedule.first(stale) && stale < due) begin
      report_error($sformatf("bench responder missed the response due at cycle %0d", stale));
      schedule.delete(stale);
    end
    if (schedule.exists(due)) begin
      response = schedule[due];
      schedule.delete(due);
      if (!response.spurious && !response.orphan)
        outstanding[response.id] = 1'b0;
      if (response.orphan) begin
        if (core_reset_samples == 0 && since_release() >= 3)
          orphan_drops_late++;
        else
          orphan_drops_early++;
      end
      if (!response.spurious && due - response.issue_cycle > max_latency_seen)
        max_latency_seen = int'(due - response.issue_cycle);
      if (verbose)
        $display("%t cycle %0d response id %0d err %b orphan %b spurious %b", $realtime, cycle, response.id,
                 response.err, response.orphan, response.spurious);
      mem_rsp_valid <= 1'b1;
      mem_rsp_id <= response.id;
      mem_rsp_data <= response.data;
      mem_rsp_err <= response.err;
    end
    else begin
      mem_rsp_valid <= 1'b0;
      mem_rsp_id <= 4'($urandom);
      mem_rsp_data <= {8{$urandom}};
      mem_rsp_err <= 1'b0;
    end
    if (port_held) begin
      mem_req_ready <= port_pace > 0 && cycle % port_pace == 0;
    end
    else if (mem_ready_stall_left > 0) begin
      mem_ready_stall_left--;
      mem_req_ready <= 1'b0;
    end
    else if (mem_ready_percent < 100 && !chance(mem_ready_percent)) begin
      mem_req_ready <= 1'b0;
      if (chance(10))
        mem_ready_stall_left = random_range(2, 20);
    end
    else begin
      mem_req_ready <= 1'b1;
    end
  endfunction

  // POWER MANAGER
  // It answers each change of pwr_cc_req within 2048 cycles, and finishes
  // a handshake that a core reset withdrew before it acknowledged.
  always @(posedge clk) begin
    if (!reset_acted) begin
      power_state = POWER_OFF;
      power_ack_next = 1'b0;
    end
    else begin
      case (power_state)
        POWER_OFF: begin
          if (pwr_cc_req === 1'b1) begin
            power_state = POWER_RISING;
            power_due = cycle + random_range(power_rise_min, power_rise_max);
            power_withdrawn = 1'b0;
          end
        end
        POWER_RISING: begin
          if (pwr_cc_req !== 1'b1)
            power_withdrawn = 1'b1;
          else if (power_withdrawn)
            report_error("pwr_cc_req rose again before the acknowledge of the withdrawn request");
          if (cycle >= power_due) begin
            power_ack_next = 1'b1;
            power_handshakes++;
            if (power_withdrawn) begin
              power_withdrawn_answers++;
              power_state = POWER_FALLING;
              power_due = cycle + random_range(power_fall_min, power_fall_max);
            end
            else
              power_state = POWER_ON;
          end
        end
        POWER_ON: begin
          if (pwr_cc_req !== 1'b1) begin
            power_state = POWER_FALLING;
            power_due = cycle + random_range(power_fall_min, power_fall_max);
          end
        end
        POWER_FALLING: begin
          if (pwr_cc_req === 1'b1)
            report_error("pwr_cc_req rose while pwr_cc_ack was still high");
          if (cycle >= power_due) begin
            power_ack_next = 1'b0;
            power_state = POWER_OFF;
          end
        end
      endcase
    end
  end

  always @(negedge clk)
    pwr_cc_ack <= power_ack_next;

  // APB MONITOR
  always @(posedge pclk) begin
    pclk_cycle = pclk_cycle + 1;
    if (presetn !== 1'b1)
      apb_reset_samples++;
    else
      apb_reset_samples = 0;
    if (reset_acted && presetn === 1'b1 && $isunknown(apb_irq))
      report_error("unknown value on apb_irq");
  end

  // APB MASTER
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, output bit completed);
    int waited;
    completed = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    @(posedge pclk);
    if (presetn !== 1'b1)
      return;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1)
        break;
      if (apb_pready === 1'b1) begin
        if ($isunknown({apb_prdata, apb_pslverr}))
          report_error($sformatf("unknown APB response at %h", address));
        rdata = apb_prdata;
        slverr = apb_pslverr;
        completed = 1'b1;
        break;
      end
      waited++;
      if (waited > 400) begin
        report_error($sformatf("APB transfer at %h never completed", address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= 12'($urandom);
    apb_pwdata <= $urandom;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit slverr;
    bit completed;
    apb_transfer(1'b1, address, data, rdata, slverr, completed);
    if (completed && slverr)
      report_error($sformatf("APB write to %h failed", address));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit slverr;
    bit completed;
    apb_transfer(1'b0, address, '0, data, slverr, completed);
    if (completed && slverr)
      report_error($sformatf("APB read of %h failed", address));
  endtask

  // The register bank refuses transfers for a while after a core reset.
  task automatic apb_write_retry(bit [11:0] address, bit [31:0] data, bit write);
    bit [31:0] rdata;
    apb_transfer_retry(address, data, write, rdata);
  endtask

  task automatic apb_transfer_retry(bit [11:0] address, bit [31:0] data, bit write, output bit [31:0] rdata);
    bit slverr;
    bit completed;
    forever begin
      longint started;
      started = since_release();
      apb_transfer(write, address, data, rdata, slverr, completed);
      if (completed && !slverr)
        break;
      if (started > APB_REFUSAL_CYCLES + 40 && core_reset_samples == 0) begin
        report_error($sformatf("APB transfer at %h still fails %0d cycles after the core reset", address, since_release()));
        break;
      end
    end
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // Polls until (register & mask) == value.
  task automatic apb_poll(bit [11:0] address, bit [31:0] mask, bit [31:0] value, int timeout_cycles, string what);
    bit [31:0] data;
    longint deadline;
    deadline = cycle + timeout_cycles;
    forever begin
      apb_read(address, data);
      if ((data & mask) == value)
        break;
      if (cycle > deadline) begin
        report_error($sformatf("%s: register %h still reads %h", what, address, data));
        break;
      end
    end
  endtask

  // RESETS
  // Both pins change between edges, since the block takes them asynchronously.
  task automatic core_reset(int cycles);
    #(clk_period_ns * ($urandom % 1000) / 1000.0);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period_ns * (1 + $urandom % 998) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int cycles);
    #(10.0 * ($urandom % 1000) / 1000.0);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #(10.0 * (1 + $urandom % 998) / 1000.0);
    presetn = 1'b1;
  endtask

  // WORLD BUILDING
  typedef struct {
    bit [7:0] td;
    bit [47:0] va;
    bit large_page;
    bit [43:0] pa;
    bit write;
    bit atomic;
  } page_t;

  page_t pages [$];
  int tlb_set_use [256];
  int owner_set_use [256];
  bit granule_used [bit [27:0]];
  bit [7:0] tds [$];

  function automatic bit [7:0] pick_set(ref int use_counts [256], input int limit);
    int start;
    start = int'($urandom % 256);
    for (int i = 0; i < 256; i++)
      if (use_counts[(start + i) % 256] < limit)
        return 8'((start + i) % 256);
    return 8'(start);
  endfunction

  function automatic void write_owner(bit [27:0] granule, bit [7:0] owner, bit [7:0] key, bit [1:0] state);
    bit [63:0] entry;
    entry = {$urandom, $urandom};
    entry[7:0] = owner;
    entry[15:8] = key;
    entry[17:16] = state;
    memory.write_word(world_own_base + {13'd0, granule, 3'b000}, entry);
  endfunction

  // Owner states are drawn so that passes dominate and every fault kind appears.
  function automatic void random_owner(bit [27:0] granule, bit [7:0] td);
    int draw;
    bit [7:0] other;
    draw = int'($urandom % 100);
    other = tds.size() > 0 ? tds[$urandom % tds.size()] : 8'($urandom);
    if (other == td)
      other = td ^ 8'h5A;
    if (draw < 55)
      write_owner(granule, td, 8'($urandom), STATE_PRIVATE);
    else if (draw < 70)
      write_owner(granule, other, 8'($urandom), STATE_SHARED);
    else if (draw < 82)
      write_owner(granule, td, 8'($urandom), STATE_PRIVATE_READ_ONLY);
    else if (draw < 90)
      write_owner(granule, other, 8'($urandom), STATE_PRIVATE);
    else if (draw < 95)
      write_owner(granule, td, 8'($urandom), STATE_BLOCKED);
    else
      write_owner(granule, other, 8'($urandom), STATE_PRIVATE_READ_ONLY);
  endfunction

  function automatic bit [43:0] new_pa(bit large_page);
    bit [27:0] granule;
    bit [7:0] set;
    for (int attempt = 0; attempt < 200; attempt++) begin
      bit clash;
      set = pick_set(owner_set_use, 2);
      granule[27:8] = 20'($urandom);
      if (granule[27:8] == 0)
        granule[27:8] = 20'h1;
      granule[7:0] = set;
      if (large_page)
        granule[4:0] = 5'd0;
      clash = 1'b0;
      for (int i = 0; i < (large_page ? 32 : 1); i++)
        if (granule_used.exists(granule + 28'(i)))
          clash = 1'b1;
      if (!clash)
        break;
    end
    for (int i = 0; i < (large_page ? 32 : 1); i++) begin
      granule_used[granule + 28'(i)] = 1'b1;
      owner_set_use[int'(granule[7:0]) + i]++;
    end
    return {granule, 16'd0};
  endfunction

  // Each TD uses two level-0 and three level-1 tables, so walks share the upper levels and the
  // page-walk cache has work.
  function automatic bit [47:0] new_va(bit [7:0] td, bit large_page);
    bit [47:0] va;
    for (int attempt = 0; attempt < 400; attempt++) begin
      bit [7:0] set;
      va = '0;
      va[47:39] = {td[3:0], 4'd0, 1'($urandom)};
      va[38:30] = 9'($urandom % 3);
      if (large_page) begin
        va[29:21] = 9'($urandom);
      end
      else begin
        set = pick_set(tlb_set_use, 2);
        va[23:16] = set;
        va[29:24] = 6'($urandom);
      end
      if (tables.can_map(td, va, large_page))
        return va;
    end
    report_error("bench found no free virtual page");
    return va;
  endfunction

  function automatic int add_page(bit [7:0] td, bit large_page, bit write, bit atomic);
    page_t page;
    page.td = td;
    page.large_page = large_page;
    page.write = write;
    page.atomic = atomic;
    page.va = new_va(td, large_page);
    page.pa = new_pa(large_page);
    void'(tables.map_page(td, page.va, page.pa, large_page, write, atomic));
    if (!large_page)
      tlb_set_use[int'(page.va[23:16])]++;
    for (int i = 0; i < (large_page ? 32 : 1); i++)
      random_owner(page.pa[43:16] + 28'(i), td);
    pages.push_back(page);
    return pages.size() - 1;
  endfunction

  // Maps the physical page of another entry for TD, so its owner is judged from another TD.
  function automatic int add_alias(bit [7:0] td, int source);
    page_t page;
    page = pages[source];
    page.td = td;
    page.va = new_va(td, page.large_page);
    void'(tables.map_page(td, page.va, page.pa, page.large_page, page.write, page.atomic));
    if (!page.large_page)
      tlb_set_use[int'(page.va[23:16])]++;
    pages.push_back(page);
    return pages.size() - 1;
  endfunction

  function automatic bit [47:0] page_address(int index, int granule);
    bit [47:0] va;
    va = pages[index].va;
    if (pages[index].large_page)
      va[20:16] = 5'(granule);
    va[15:0] = 16'($urandom);
    return va;
  endfunction

  function automatic bit [3:0] random_access();
    bit [3:0] access;
    int draw;
    draw = int'($urandom % 100);
    if (draw < 60)
      access = 4'b0001;
    else if (draw < 80)
      access = 4'b0011;
    else if (draw < 90)
      access = 4'b0101;
    else
      access = 4'b0111;
    access[3] = 1'($urandom);
    return access;
  endfunction

  function automatic void new_world(bit [43:0] root_base, bit [43:0] own_base);
    memory = new();
    model = new(memory);
    model.root_base = root_base;
    model.own_base = own_base;
    world_own_base = own_base;
    tables = new(memory, root_base);
    tracker = new();
    pages.delete();
    granule_used.delete();
    tds.delete();
    foreach (tlb_set_use[i])
      tlb_set_use[i] = 0;
    foreach (owner_set_use[i])
      owner_set_use[i] = 0;
  endfunction

  function automatic void add_tds(int count);
    while (tds.size() < count) begin
      bit [7:0] td;
      bit fresh;
      td = 8'($urandom);
      fresh = 1'b1;
      foreach (tds[i])
        if (tds[i][7:2] == td[7:2])
          fresh = 1'b0;
      if (fresh)
        tds.push_back(td);
    end
  endfunction

  // STIMULUS
  function automatic void send(bit [7:0] td, bit [47:0] va, bit [3:0] access);
    stimulus_t stimulus;
    stimulus.td = td;
    stimulus.va = va;
    stimulus.access = access;
    stimulus.not_before = 0;
    stimulus.phase = phase;
    ingress_queue.push_back(stimulus);
  endfunction

  function automatic void send_at(bit [7:0] td, bit [47:0] va, bit [3:0] access, longint due);
    stimulus_t stimulus;
    stimulus.td = td;
    stimulus.va = va;
    stimulus.access = access;
    stimulus.not_before = due;
    stimulus.phase = phase;
    ingress_queue.push_back(stimulus);
  endfunction

  function automatic void send_page(int index, int granule, bit [3:0] access);
    send(pages[index].td, page_address(index, granule), access);
  endfunction

  task automatic wait_idle(int timeout_cycles, string what);
    longint deadline;
    deadline = cycle + timeout_cycles;
    while (ingress_queue.size() > 0 || driving || pending.num() > 0) begin
      @(posedge clk);
      if (cycle > deadline) begin
        bit [35:0] tag;
        report_error($sformatf("%s: %0d requests unanswered, %0d not accepted after %0d cycles", what,
                               pending.num(), ingress_queue.size() + int'(driving), timeout_cycles));
        if (pending.first(tag))
          report_error($sformatf("first unanswered tag %h: %s", tag, describe(pending[tag])));
        lost_count += pending.num();
        pending.delete();
        legal_sectors.delete();
        ingress_queue.delete();
        driving = 1'b0;
        break;
      end
    end
  endtask

  task automatic wait_ready(int timeout_cycles, string what);
    longint deadline;
    deadline = cycle + timeout_cycles;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle > deadline) begin
        report_error($sformatf("%s: in_ready stayed low for %0d cycles", what, timeout_cycles));
        break;
      end
    end
  endtask

  // A model snapshot covers requests that may see either side of a change.
  function automatic void begin_change();
    alternate_model = new(memory.copy());
    alternate_model.root_base = model.root_base;
    alternate_model.own_base = model.own_base;
    alternate_active = 1'b1;
  endfunction

  // Requests already waiting may walk the changed image too.
  function automatic void widen_pending();
    bit [35:0] tag;
    if (pending.first(tag))
      do begin
        pending_t entry;
        entry = pending[tag];
        for (int i = 0; i < entry.sector_count; i++)
          if (legal_sectors.exists(entry.sectors[i]))
            legal_sectors[entry.sectors[i]]--;
        add_option(entry, model.predict(entry.td, entry.va, entry.access, mode == MODE_ON));
        if (mode == MODE_UNCERTAIN)
          add_option(entry, model.predict(entry.td, entry.va, entry.access, 1'b1));
        entry.must_hit = 1'b0;
        entry.old_image = 1'b1;
        for (int i = 0; i < entry.sector_count; i++)
          legal_sectors[entry.sectors[i]]++;
        pending[tag] = entry;
      end while (pending.next(tag));
  endfunction

  function automatic void end_change();
    alternate_active = 1'b0;
    retired_model = null;
  endfunction

  // Ends a change that did not drain the miss queue.
  function automatic void end_change_live();
    alternate_active = 1'b0;
    retired_model = alternate_model;
  endfunction

  // BRING-UP AND MODES
  task automatic set_bases();
    apb_write_retry(REG_PT_ROOT_BASE, tables.root_base[43:12], 1'b1);
    model.root_base = tables.root_base;
    model.own_base = world_own_base;
    apb_write(REG_OWN_BASE, world_own_base[43:12]);
    apb_expect(REG_PT_ROOT_BASE, '1, tables.root_base[43:12], "root base");
    apb_expect(REG_OWN_BASE, '1, world_own_base[43:12], "ownership base");
  endtask

  task automatic start_bench(bit cc_on);
    bit [43:0] own_base;
    own_base = chance(50) ? 44'hFFF_C000_0000 : {12'h2A5, 8'($urandom), 24'd0};
    new_world({12'h0A5, 8'($urandom), 12'h345, 12'd0}, own_base);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(CORE_RESET_MIN + 8);
    wait_pclk(APB_RESET_MIN);
    #(2.3);
    presetn = 1'b1;
    #(0.4);
    rst_n = 1'b1;
    wait_pclk(APB_SETTLE);
    apb_write_retry(REG_ID, 32'd0, 1'b0);
    apb_expect(REG_ID, '1, ID_VALUE, "ID after reset");
    set_bases();
    wait_ready(INIT_CYCLES + 200, "initialisation");
    if (cc_on)
      power_up(1'b0);
  endtask

  task automatic power_up(bit irq_enable);
    mode = MODE_UNCERTAIN;
    tracker.clear_owner();
    presence_epoch = cycle;
    write_ctrl(1'b1, irq_enable);
    apb_expect(REG_STATUS, 32'h3, 32'h2, "STATUS right after the power-up command");
    apb_poll(REG_STATUS, 32'h3, 32'h1, POWER_QUIET_CYCLES + 3 * power_rise_max + 3000, "power-up");
    mode = MODE_ON;
  endtask

  task automatic power_down(bit irq_enable);
    mode = MODE_UNCERTAIN;
    write_ctrl(1'b0, irq_enable);
    apb_poll(REG_STATUS, 32'h3, 32'h0, 3 * power_fall_max + 3000, "power-down");
    tracker.forget_owner();
    presence_epoch = cycle;
    mode = MODE_OFF;
  endtask

  // Sends a stream of hits that the tracker guarantees, back to back, and checks one result a
  // cycle over the middle of it.
  task automatic sustained_hits(int count, int figure_phase, output int per_kcycle);
    int candidates [$];
    int sent;
    longint span;
    wait_idle(20000, "before the sustained stream");
    for (int i = 0; i < pages.size(); i++) begin
      prediction_t prediction;
      bit [47:0] va;
      va = page_address(i, 0);
      prediction = model.predict(pages[i].td, va, 4'b0001, mode == MODE_ON);
      if (tracker.must_hit(pages[i].td, va, prediction, mode == MODE_ON))
        candidates.push_back(i);
    end
    per_kcycle = 0;
    if (candidates.size() < 8) begin
      report_error($sformatf("only %0d pages are certain hits for the sustained stream", candidates.size()));
      return;
    end
    timing_armed = 1'b1;
    phase = figure_phase;
    phase_of_interest = figure_phase;
    phase_result_cycles.delete();
    ingress_gap_percent = 0;
    for (sent = 0; sent < count; sent++) begin
      int index;
      index = candidates[$urandom % candidates.size()];
      send(pages[index].td, page_address(index, 0), chance(80) ? 4'b0001 : 4'b1001);
    end
    wait_idle(count + 2000, "sustained stream");
    phase_of_interest = 0;
    if (phase_result_cycles.size() < count) begin
      report_error("sustained stream lost results");
      return;
    end
    span = phase_result_cycles[count - count / 10] - phase_result_cycles[count / 10];
    per_kcycle = int'((longint'(count - 2 * (count / 10)) * 1000) / span);
    if (per_kcycle < 1000)
      report_error($sformatf("sustained hits gave %0d results per 1000 cycles", per_kcycle));
  endtask

  // TESTS
  // COMMON PIECES OF THE TESTS
  always @(posedge clk) begin
    if (in_ready === 1'b1) begin
      ready_low_streak = 0;
    end
    else begin
      ready_low_streak++;
      if (ready_low_streak > longest_ready_low)
        longest_ready_low = ready_low_streak;
    end
    if (reset_acted && !in_core_reset() && mbist_done === 1'b1) begin
      mbist_done_seen = 1'b1;
      if (mbist_fail === 1'b1)
        mbist_fail_seen = 1'b1;
    end
  end

  function automatic bit [7:0] fresh_td();
    bit [7:0] td;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      td = 8'($urandom);
      if (!td_group_used[td[7:2]])
        break;
    end
    td_group_used[td[7:2]] = 1'b1;
    return td;
  endfunction

  function automatic void add_tds_fresh(int count);
    repeat (count)
      tds.push_back(fresh_td());
  endfunction

  task automatic write_ctrl(bit cc_enable, bit irq_enable);
    ctrl_value = {30'd0, irq_enable, cc_enable};
    apb_write(REG_CTRL, ctrl_value);
  endtask

  // Touches every page once (two granules of a large page) and waits for the answers.
  task automatic warm_up(int first, int last);
    for (int i = first; i <= last && i < pages.size(); i++) begin
      send_page(i, 0, 4'b0001);
      if (pages[i].large_page)
        send_page(i, random_range(1, 31), random_access());
    end
    wait_idle(60000, "warm-up");
  endtask

  task automatic random_traffic(int count, int hot_last, int cold_first, int cold_percent, int fault_percent);
    for (int n = 0; n < count; n++) begin
      int draw;
      draw = int'($urandom % 100);
      if (draw < fault_percent) begin
        bit [7:0] td;
        td = tds[$urandom % tds.size()];
        send(td, new_va(td, 1'b0) | 48'($urandom % 65536), random_access());
      end
      else if (draw < fault_percent + cold_percent && cold_first < pages.size()) begin
        int index;
        index = random_range(cold_first, pages.size() - 1);
        send_page(index, random_range(0, 31), random_access());
      end
      else begin
        int index;
        index = random_range(0, hot_last);
        send_page(index, pages[index].large_page && chance(30) ? random_range(0, 31) : 0, random_access());
      end
    end
  endtask

  task automatic check_parity_count();
    repeat (4)
      apb_expect(REG_PARITY_COUNT, '1, expected_parity_count, "parity count");
  endtask

  task automatic final_checks();
    wait_idle(60000, "end of test");
    wait_cycles(300);
    if (held_reads.size() > 0)
      report_error("bench still holds sector reads");
    if (pending.num() > 0)
      report_error("requests still unanswered");
    if (accepted_count == 0 || result_count == 0)
      report_error("the run carried no traffic");
    check_parity_count();
    if (max_latency_seen > MAX_READ_LATENCY)
      report_error("bench responder broke its latency bound");
  endtask

  // Builds TDs with small and large pages, some read-only, and aliases across TDs.
  task automatic build_pages(int td_count, int small_count, int large_count, int alias_count, int restricted_percent);
    add_tds_fresh(td_count);
    foreach (tds[t]) begin
      for (int i = 0; i < small_count; i++) begin
        bit restricted;
        restricted = chance(restricted_percent);
        void'(add_page(tds[t], 1'b0, restricted ? chance(50) : 1'b1, restricted ? 1'b0 : chance(80)));
      end
      for (int i = 0; i < large_count; i++)
        void'(add_page(tds[t], 1'b1, 1'b1, chance(70)));
    end
    for (int i = 0; i < alias_count; i++) begin
      int source;
      source = int'($urandom % pages.size());
      void'(add_alias(tds[$urandom % tds.size()], source));
    end
  endtask

  task automatic report_figures(int per_kcycle);
    $display("FIGURE hits_per_kcycle %0d", per_kcycle);
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
  endtask

  // FAULT LOG
  // The interrupt is a level, so it is watched over many APB cycles.
  task automatic expect_irq(bit value, string what);
    repeat (24) begin
      @(posedge pclk);
      if (apb_irq !== value) begin
        report_error($sformatf("apb_irq %b with %s", apb_irq, what));
        break;
      end
    end
  endtask

  task automatic check_fault_log(string what);
    bit [31:0] status;
    int entries;
    int expected;
    int position;
    apb_read(REG_FAULT_STATUS, status);
    entries = int'(status[3:0]);
    expected = fault_records.size() > FAULT_LOG_DEPTH ? FAULT_LOG_DEPTH : fault_records.size();
    if (entries != expected)
      report_error($sformatf("%s: fault log holds %0d entries after %0d faults", what, entries, fault_records.size()));
    if (status[4] !== (fault_records.size() > FAULT_LOG_DEPTH))
      report_error($sformatf("%s: fault log overflow bit %b after %0d faults", what, status[4], fault_records.size()));
    position = 0;
    for (int i = 0; i < entries; i++) begin
      bit [31:0] va_low;
      bit [31:0] info;
      bit found;
      apb_read(REG_FAULT_VA_LO, va_low);
      apb_read(REG_FAULT_INFO, info);
      apb_write(REG_FAULT_POP, $urandom);
      found = 1'b0;
      while (position < fault_records.size() && !found) begin
        fault_record_t record;
        record = fault_records[position];
        position++;
        if (record.va[31:0] == va_low && record.va[47:32] == info[15:0] && record.td == info[23:16]
            && record.access == info[27:24] && record.status == info[30:28])
          found = 1'b1;
      end
      if (found)
        logged_statuses[info[30:28]]++;
      if (!found)
        report_error($sformatf("%s: fault log entry %0d (va %h%h info %h) matches no fault in order", what, i,
                               info[15:0], va_low, info));
      if (fault_records.size() <= FAULT_LOG_DEPTH && position != i + 1)
        report_error($sformatf("%s: fault log entry %0d is out of order", what, i));
    end
    apb_expect(REG_FAULT_STATUS, 32'h1F, 32'h0, {what, ": fault log after popping"});
    fault_records.delete();
  endtask

  // With +window_from_warm_up the window starts at the warm-up, which must fail the check.
  task automatic report_sustained_window(int first, int last, longint warm_up_cycle, realtime warm_up_time);
    longint start_cycle;
    longint end_cycle;
    realtime start_time;
    realtime end_time;
    longint length;
    int per_cycle [];
    int running;
    int fewest;
    longint fewest_from;
    start_cycle = window_accept_cycles[first];
    start_time = window_accept_times[first];
    if ($test$plusargs("window_from_warm_up")) begin
      start_cycle = warm_up_cycle;
      start_time = warm_up_time;
    end
    end_cycle = window_accept_cycles[last];
    end_time = window_accept_times[last];
    length = end_cycle - start_cycle + 1;
    if (length < 1000) begin
      report_error($sformatf("sustained window: only %0d cycles", length));
      return;
    end

    per_cycle = new[length];
    foreach (window_accept_cycles[i])
      if (window_accept_cycles[i] >= start_cycle && window_accept_cycles[i] <= end_cycle)
        per_cycle[window_accept_cycles[i] - start_cycle]++;
    $display("%t sustained window: cycles %0d to %0d, %0d requests", $realtime, start_cycle, end_cycle,
             per_cycle.sum());
    running = 0;
    fewest = 1000;
    fewest_from = start_cycle;
    for (longint i = 0; i < length; i++) begin
      running += per_cycle[i];
      if (i >= 1000)
        running -= per_cycle[i - 1000];
      if (i >= 999 && running < fewest) begin
        fewest = running;
        fewest_from = start_cycle + i - 999;
      end
    end
    if (fewest < 1000)
      report_error($sformatf("sustained window: %0d requests in the 1000 cycles from cycle %0d", fewest, fewest_from));

    $display("FIGURE sustained_start_ns %0d", longint'($ceil(start_time)));
    $display("FIGURE sustained_end_ns %0d", longint'($floor(end_time)));
  endtask

  // WORKLOAD: CC ON, HITS WITH MISSES UNDER THEM
  task automatic test_workload();
    int hot_last;
    int per_kcycle;
    int stream_first;
    longint warm_up_cycle;
    realtime warm_up_time;
    start_bench(1'b1);
    build_pages(6, 14, 1, 10, 20);
    hot_last = pages.size() - 1;
    foreach (tds[t]) begin
      for (int i = 0; i < 6; i++)
        void'(add_page(tds[t], 1'b0, 1'b1, chance(70)));
      void'(add_page(tds[t], 1'b1, chance(80), 1'b1));
    end
    latency_mode = 1;
    mem_ready_percent = 95;

    phase = 1;
    window_logging = 1'b1;
    warm_up_cycle = cycle;
    warm_up_time = $realtime;
    warm_up(0, hot_last);

    phase = 2;
    ingress_gap_percent = 5;
    random_traffic(2500, hot_last, hot_last + 1, 6, 2);
    wait_idle(100000, "mixed traffic");

    stream_first = window_accept_cycles.size();
    sustained_hits(3000, 3, per_kcycle);
    window_logging = 1'b0;
    if (window_accept_cycles.size() - stream_first < 3000)
      report_error("sustained window: the stream was not accepted whole");
    else
      report_sustained_window(stream_first, window_accept_cycles.size() - 1, warm_up_cycle, warm_up_time);

    phase = 4;
    ingress_gap_percent = 0;
    random_traffic(1500, hot_last, hot_last + 1, 3, 1);
    final_checks();
    report_figures(per_kcycle);
  endtask

  // BYPASS: CC OFF, FAULTS OF THE PAGE WALKER, SUSTAINED HITS
  task automatic test_bypass();
    int hot_last;
    int per_kcycle;
    bit [7:0] error_tds [5];
    bit [7:0] broken_tds [6];
    start_bench(1'b0);
    build_pages(5, 14, 1, 6, 30);
    hot_last = pages.size() - 1;

    // bus error at each level of the walk
    for (int level = -1; level <= 3; level++) begin
      int index;
      error_tds[level + 1] = fresh_td();
      index = add_page(error_tds[level + 1], 1'b0, 1'b1, 1'b1);
      memory.set_error(tables.path_entry(error_tds[level + 1], pages[index].va, level));
    end

    // page faults at each level, and leaves above level 2
    for (int kind = 0; kind < 6; kind++) begin
      int index;
      broken_tds[kind] = fresh_td();
      index = add_page(broken_tds[kind], 1'b0, 1'b1, 1'b1);
      if (kind < 4)
        tables.break_path(broken_tds[kind], pages[index].va, kind, 1'b0);
      else
        tables.break_path(broken_tds[kind], pages[index].va, kind - 5, 1'b1);
    end
    latency_mode = 1;

    phase = 1;
    warm_up(0, hot_last);
    phase = 2;
    ingress_gap_percent = 10;
    for (int n = 0; n < 1200; n++) begin
      int draw;
      draw = int'($urandom % 100);
      if (draw < 6)
        send_page(random_range(hot_last + 1, pages.size() - 1), 0, random_access());
      else if (draw < 8) begin
        bit [7:0] td;
        td = tds[$urandom % tds.size()];
        send(td, new_va(td, 1'b0) | 48'($urandom % 65536), random_access());
      end
      else if (draw < 9)
        send(fresh_td(), {$urandom, $urandom}, random_access());
      else begin
        int index;
        index = random_range(0, hot_last);
        send_page(index, pages[index].large_page ? random_range(0, 31) : 0, random_access());
      end
    end
    wait_idle(100000, "bypass traffic");
    check_fault_log("bypass");

    sustained_hits(3000, 3, per_kcycle);
    final_checks();
    report_figures(per_kcycle);
  endtask

  // FAULTS: FORTY FAULTING REQUESTS AMONG HITS, THEN HITS ALONE, THEN A FULL MISS QUEUE
  task automatic test_faults();
    int hot_last;
    int fault_pages [$];
    int owner_error_pages [$];
    int cold_first;
    int per_kcycle;
    bit [31:0] data;
    bit slverr;
    bit completed;
    start_bench(1'b1);
    build_pages(5, 12, 1, 6, 35);
    hot_last = pages.size() - 1;

    // page bus errors at each level, page faults at each level, leaves above level 2
    for (int level = -1; level <= 3; level++) begin
      int index;
      index = add_page(fresh_td(), 1'b0, 1'b1, 1'b1);
      memory.set_error(tables.path_entry(pages[index].td, pages[index].va, level));
      fault_pages.push_back(index);
    end
    for (int kind = 0; kind < 6; kind++) begin
      int index;
      index = add_page(fresh_td(), 1'b0, 1'b1, 1'b1);
      if (kind < 4)
        tables.break_path(pages[index].td, pages[index].va, kind, 1'b0);
      else
        tables.break_path(pages[index].td, pages[index].va, kind - 5, 1'b1);
      fault_pages.push_back(index);
    end

    // ownership bus errors on fully permitted pages
    for (int i = 0; i < 3; i++) begin
      int index;
      index = add_page(tds[i], 1'b0, 1'b1, 1'b1);
      memory.set_error(world_own_base + {13'd0, pages[index].pa[43:16], 3'b000});
      owner_error_pages.push_back(index);
    end
    cold_first = pages.size();
    for (int i = 0; i < 24; i++)
      void'(add_page(tds[i % tds.size()], 1'b0, 1'b1, 1'b1));
    latency_mode = 1;

    // register map
    apb_expect(REG_ID, '1, ID_VALUE, "ID");
    apb_expect(12'h001, '1, ID_VALUE, "ID through unaligned address");
    apb_expect(REG_CTRL, 32'h3, 32'h1, "CTRL after power-up");
    for (int i = 0; i < 4; i++) begin
      bit [11:0] address;
      address = 12'h038 + 12'($urandom % 4040);
      apb_transfer(1'b0, address, '0, data, slverr, completed);
      if (!completed || !slverr || data != 0)
        report_error($sformatf("unmapped read at %h gave %h, error %b", address, data, slverr));
      apb_transfer(1'b1, address, $urandom, data, slverr, completed);
      if (!completed || !slverr)
        report_error($sformatf("unmapped write at %h gave no error", address));
    end
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, '1, ID_VALUE, "ID after a write");
    apb_expect(REG_FAULT_POP, '1, 32'd0, "read of FAULT_POP");
    write_ctrl(1'b1, 1'b1);
    repeat (3)
      apb_expect(REG_CTRL, 32'h3, 32'h3, "CTRL readback");
    apb_expect(REG_STATUS, 32'h3F, 32'h1, "STATUS in CC on");

    phase = 1;
    warm_up(0, hot_last);
    check_fault_log("warm-up");
    wait_pclk(10);
    expect_irq(1'b0, "an empty fault log");

    // forty faults among hits
    phase = 2;
    begin
      int faults_left;
      int hits_left;
      faults_left = 40;
      hits_left = 200;
      while (faults_left + hits_left > 0) begin
        if (faults_left > 0 && (hits_left == 0 || chance(20))) begin
          int draw;
          draw = int'($urandom % 5);
          faults_left--;
          if (draw < 2) begin
            int index;
            index = fault_pages[$urandom % fault_pages.size()];
            send(pages[index].td, pages[index].va | 48'($urandom % 65536), random_access());
          end
          else if (draw == 2) begin
            int index;
            index = owner_error_pages[$urandom % owner_error_pages.size()];
            send_page(index, 0, 4'b0001);
          end
          else if (draw == 3) begin
            bit [7:0] td;
            td = tds[$urandom % tds.size()];
            send(td, new_va(td, 1'b0) | 48'($urandom % 65536), 4'b0001);
          end
          else begin
            int index;
            index = random_range(0, hot_last);
            send_page(index, 0, 4'b0111);
          end
        end
        else if (hits_left > 0) begin
          int index;
          hits_left--;
          index = random_range(0, hot_last);
          send_page(index, 0, 4'b0001);
        end
      end
    end
    wait_idle(100000, "faults among hits");

    // fault log and interrupt
    wait_pclk(20);
    expect_irq(1'b1, "faults logged and the interrupt enabled");
    check_fault_log("forty faults");
    wait_pclk(20);
    expect_irq(1'b0, "the fault log emptied");
    write_ctrl(1'b1, 1'b0);
    send(fault_pages[0] >= 0 ? pages[fault_pages[0]].td : 8'd0, pages[fault_pages[0]].va, 4'b0001);
    wait_idle(5000, "one fault");
    wait_pclk(20);
    expect_irq(1'b0, "a fault logged and the interrupt disabled");
    apb_expect(REG_CTRL, 32'h3, 32'h1, "CTRL with the interrupt disabled");
    check_fault_log("one fault");

    // hits alone
    sustained_hits(800, 3, per_kcycle);

    // every miss-queue entry must have come back
    phase = 5;
    for (int i = cold_first; i < pages.size(); i++)
      send_page(i, 0, 4'b0001);
    wait_idle(60000, "full miss queue after faults");

    // responses that no read asked for, each counted once
    begin
      bit [31:0] count_last;
      bit [31:0] count_now;
      apb_read(REG_DROP_COUNT, count_last);
      for (int id = 0; id < 16; id++) begin
        inject_spurious(4'(id));
        wait_cycles(20);
        apb_read(REG_DROP_COUNT, count_now);
        if (count_now != count_last + 1)
          report_error($sformatf("DROP_COUNT went from %0d to %0d for a stray response with ID %0d, last issued at cycle %0d (now %0d)",
                                 count_last, count_now, id, last_issue[id], cycle));
        count_last = count_now;
      end
    end
    final_checks();
  endtask

  // SHARING: BROADCAST TIMING, ONE WALK FOR A BURST, LARGE PAGES
  function automatic int fresh_leaf_page(bit [7:0] td, bit write, bit atomic);
    int index;
    for (int attempt = 0; attempt < 50; attempt++) begin
      sector_t leaf;
      sector_t owner;
      index = add_page(td, 1'b0, write, atomic);
      leaf = tables.path_entry(td, pages[index].va, 3) >> 5;
      owner = model.owner_of(pages[index].pa[43:16]).sector;
      if (!read_counts.exists(leaf) && !read_counts.exists(owner) && !hold_sectors.exists(owner))
        return index;
    end
    return index;
  endfunction

  task automatic wait_held(sector_t sector, int count, int timeout_cycles, string what);
    longint deadline;
    deadline = cycle + timeout_cycles;
    while (held_count(sector) < count) begin
      @(posedge clk);
      if (cycle > deadline) begin
        report_error($sformatf("%s: the held read of %h never came", what, {sector, 5'd0}));
        break;
      end
    end
  endtask

  function automatic int count_reads(sector_t sector);
    return read_counts.exists(sector) ? read_counts[sector] : 0;
  endfunction

  // Parks COUNT requests on one held walk, so that the entries of the next requests move
  // through the miss queue. Callers park at most eight, so the smallest accepted queue of 12
  // still has credit for the requests that follow.
  task automatic occupy_queue(int count, output sector_t leaf);
    int index;
    index = fresh_leaf_page(tds[count % tds.size()], 1'b1, 1'b1);
    leaf = tables.path_entry(pages[index].td, pages[index].va, 3) >> 5;
    hold_sectors[leaf] = 1'b1;
    for (int i = 0; i < count; i++)
      send_page(index, 0, 4'b0001);
    if (count > 0)
      wait_held(leaf, 1, 3000, "walk that parks the queue");
    hold_sectors.delete(leaf);
  endtask

  task automatic free_queue(sector_t leaf, longint after);
    while (cycle < after)
      @(posedge clk);
    release_held(leaf, cycle + 2);
  endtask

  // Maps a small page of TD into TLB set SET, which no other page uses.
  function automatic int add_page_in_set(bit [7:0] td, bit [7:0] set);
    page_t page;
    page.td = td;
    page.large_page = 1'b0;
    page.write = 1'b1;
    page.atomic = 1'b1;
    for (int attempt = 0; attempt < 100; attempt++) begin
      page.va = new_va(td, 1'b0);
      page.va[23:16] = set;
      if (tables.can_map(td, page.va, 1'b0))
        break;
    end
    page.pa = new_pa(1'b0);
    void'(tables.map_page(td, page.va, page.pa, 1'b0, 1'b1, 1'b1));
    tlb_set_use[int'(set)]++;
    write_owner(page.pa[43:16], td, 8'($urandom), STATE_PRIVATE);
    pages.push_back(page);
    return pages.size() - 1;
  endfunction

  task automatic touch_alone(int index, string what);
    send_page(index, 0, 4'b0001);
    wait_idle(5000, what);
  endtask

  function automatic int latency_of_page(int index);
    bit [55:0] key;
    key = {pages[index].td, pages[index].va};
    foreach (latency_of[k])
      if (k[55:16] == key[55:16])
        return latency_of[k];
    return -1;
  endfunction

  // Five tags through one page-TLB set: installs into an empty set fill all four ways, and the
  // fifth replaces the least recently used, which any tree of three bits also picks here.
  task automatic replacement_order();
    int set_pages [5];
    bit [7:0] set;
    set = pick_set(tlb_set_use, 1);
    for (int i = 0; i < 5; i++)
      set_pages[i] = add_page_in_set(tds[i % tds.size()], set);
    for (int i = 0; i < 4; i++)
      touch_alone(set_pages[i], "filling one TLB set");
    for (int i = 0; i < 4; i++) begin
      latency_of.delete();
      touch_alone(set_pages[i], "four tags in one TLB set");
      if (latency_of_page(set_pages[i]) != HIT_LATENCY)
        report_error($sformatf("tag %0d of four in one TLB set took %0d cycles", i, latency_of_page(set_pages[i])));
    end
    touch_alone(set_pages[4], "fifth tag in one TLB set");
    for (int i = 1; i < 5; i++) begin
      latency_of.delete();
      touch_alone(set_pages[i], "after the fifth tag");
      if (latency_of_page(set_pages[i]) != HIT_LATENCY)
        report_error($sformatf("tag %0d took %0d cycles after the fifth tag replaced the oldest", i, latency_of_page(set_pages[i])));
    end
    latency_of.delete();
    touch_alone(set_pages[0], "oldest tag");
    if (latency_of_page(set_pages[0]) == HIT_LATENCY)
      report_error("the least recently used tag of a full TLB set was not replaced");
  endtask

  function automatic int add_page_at(bit [7:0] td, bit [47:0] va);
    page_t page;
    page.td = td;
    page.va = va;
    page.large_page = 1'b0;
    page.write = 1'b1;
    page.atomic = 1'b1;
    page.pa = new_pa(1'b0);
    if (!tables.map_page(td, va, page.pa, 1'b0, 1'b1, 1'b1))
      report_error($sformatf("bench could not map %h", va));
    tlb_set_use[int'(va[23:16])]++;
    write_owner(page.pa[43:16], td, 8'($urandom), STATE_SHARED);
    pages.push_back(page);
    return pages.size() - 1;
  endfunction

  // A fresh TD walks five pages one at a time, each sharing less of the path with the first, so
  // the page-walk cache must save exactly the levels they share.
  task automatic walk_cache_depth();
    bit [7:0] td;
    bit [47:0] va [5];
    td = fresh_td();
    va[0] = {td[3:0], 5'd3, 9'd17, 9'($urandom), 5'($urandom), 16'd0};
    va[1] = va[0];
    va[1][20:16] = va[0][20:16] + 5'd1;
    va[2] = va[0];
    va[2][29:21] = va[0][29:21] + 9'd1;
    va[3] = va[0];
    va[3][38:30] = va[0][38:30] + 9'd1;
    va[4] = va[0];
    va[4][47:39] = va[0][47:39] + 9'd1;
    for (int i = 0; i < 5; i++) begin
      int index;
      longint reads_before;
      index = add_page_at(td, va[i]);
      reads_before = total_reads;
      touch_alone(index, "walk-cache depth");
      if (total_reads - reads_before != (i == 0 ? 6 : i + 1))
        report_error($sformatf("page %0d of the walk-cache sequence took %0d sector reads, expected %0d", i,
                               total_reads - reads_before, i == 0 ? 6 : i + 1));
    end
  endtask

  // Each probe is a fresh TD whose first page has VA[47:39] and VA[29:21] zero, so its level-0
  // and level-1 entries, and its level-2 and level-3 entries, differ in level alone. Three more
  // pages then reuse the level-3, level-1 and level-2 entries. A probe writes seven entries, so
  // over sixteen probes the round-robin pointer meets every entry at the first page.
  task automatic walk_cache_levels();
    for (int probe = 0; probe < 16; probe++) begin
      bit [7:0] td;
      bit [47:0] va [4];
      int expected [4];
      td = fresh_td();
      va[0] = {9'd0, 9'($urandom), 9'd0, 5'($urandom), 16'd0};
      va[1] = va[0];
      va[1][20:16] = va[0][20:16] + 5'd1;
      va[2] = va[0];
      va[2][38:30] = va[0][38:30] + 9'd1;
      va[2][29:16] = 14'($urandom);
      va[3] = va[0];
      va[3][29:21] = 9'd1;
      expected = '{6, 2, 4, 3};
      for (int i = 0; i < 4; i++) begin
        int index;
        longint reads_before;
        index = add_page_at(td, va[i]);
        reads_before = total_reads;
        touch_alone(index, "walk-cache levels");
        if (total_reads - reads_before != expected[i])
          report_error($sformatf("probe %0d page %0d of the walk-cache levels took %0d sector reads, expected %0d", probe, i,
                                 total_reads - reads_before, expected[i]));
      end
    end
  endtask

  // Four misses of fresh TDs hold their root reads together under IDs 0 to 3, and a fifth
  // waits for a free walk.
  task automatic four_walks();
    int index [5];
    sector_t root [5];
    longint deadline;
    bit all_held;
    bit [3:0] ids;
    for (int i = 0; i < 5; i++) begin
      index[i] = add_page(fresh_td(), 1'b0, 1'b1, 1'b1);
      root[i] = tables.path_entry(pages[index[i]].td, pages[index[i]].va, -1) >> 5;
      hold_sectors[root[i]] = 1'b1;
    end
    for (int i = 0; i < 4; i++)
      send_page(index[i], 0, 4'b0001);
    deadline = cycle + 200;
    all_held = 1'b0;
    while (!all_held && cycle < deadline) begin
      @(posedge clk);
      all_held = 1'b1;
      for (int i = 0; i < 4; i++)
        if (held_count(root[i]) == 0)
          all_held = 1'b0;
    end
    if (!all_held)
      report_error("four page walks of different TDs never had their root reads out together");
    ids = '0;
    foreach (held_reads[i])
      if (held_reads[i].id < 4)
        ids[held_reads[i].id] = 1'b1;
    if (all_held && ids != 4'hF)
      report_error($sformatf("four page walks used read IDs %b", ids));
    send_page(index[4], 0, 4'b0001);
    wait_cycles(40);
    if (all_held && count_reads(root[4]) != 0)
      report_error("a fifth page walk started while four were running");
    for (int i = 0; i < 5; i++)
      hold_sectors.delete(root[i]);
    for (int i = 0; i < 4; i++)
      release_held(root[i], cycle + 2 + i);
    wait_idle(5000, "four page walks");
    if (count_reads(root[4]) != 1)
      report_error($sformatf("the fifth page walk read its root entry %0d times", count_reads(root[4])));
  endtask

  // With COUNT entries parked, a waiter on one walk sits in entry COUNT + 1 while a later request
  // joins another walk, and it must still take the result of its own.
  task automatic waiters_keep_walk();
    for (int count = 0; count < 8; count++) begin
      sector_t parked;
      int first;
      int second;
      sector_t first_leaf;
      sector_t second_leaf;
      wait_idle(5000, "before the waiters");
      occupy_queue(count, parked);
      first = fresh_leaf_page(tds[(count + 1) % tds.size()], 1'b1, 1'b1);
      second = fresh_leaf_page(tds[(count + 2) % tds.size()], 1'b1, 1'b1);
      first_leaf = tables.path_entry(pages[first].td, pages[first].va, 3) >> 5;
      second_leaf = tables.path_entry(pages[second].td, pages[second].va, 3) >> 5;
      hold_sectors[first_leaf] = 1'b1;
      hold_sectors[second_leaf] = 1'b1;
      send_page(first, 0, 4'b0001);
      wait_held(first_leaf, 1, 3000, "walk of the first waiter");
      send_page(first, 0, 4'b0011);
      send_page(second, 0, 4'b0001);
      wait_held(second_leaf, 1, 3000, "walk of the second waiter");
      send_page(second, 0, 4'b0011);
      wait_cycles(12);
      hold_sectors.delete(first_leaf);
      hold_sectors.delete(second_leaf);
      release_held(first_leaf, cycle + 2);
      release_held(second_leaf, cycle + 30);
      free_queue(parked, cycle + 40);
      wait_idle(5000, "waiters on two walks");
      if (count_reads(first_leaf) != 1 || count_reads(second_leaf) != 1)
        report_error($sformatf("waiters behind %0d parked entries: leaves read %0d and %0d times", count,
                               count_reads(first_leaf), count_reads(second_leaf)));
    end
  endtask

  // REPLACEMENT IN EVERY SET OF BOTH CACHES
  // Each page here has the same index in the page TLB and in the ownership cache, so one order
  // of installs and hits runs through both sets at once.
  int every_set_pages [256][5];

  function automatic int add_page_both_sets(bit [7:0] td, bit [7:0] set, int round);
    return add_page_in_sets(td, set, set, round);
  endfunction

  // The same with TLB set TLB_SET and ownership set OWNER_SET.
  function automatic int add_page_in_sets(bit [7:0] td, bit [7:0] tlb_set, bit [7:0] owner_set, int round);
    page_t page;
    bit [27:0] granule;
    page.td = td;
    page.large_page = 1'b0;
    page.write = 1'b1;
    page.atomic = 1'b1;
    page.va = '0;
    page.va[47:39] = {td[3:0], 5'd1};
    page.va[38:30] = 9'd7;
    page.va[29:24] = 6'(round + 1);
    page.va[23:16] = tlb_set;
    page.va[15:0] = {tlb_set, 8'(round * 40 + 8)};
    granule[7:0] = owner_set;
    do
      granule[27:8] = 20'($urandom);
    while (granule[27:8] == 0 || granule_used.exists(granule));
    granule_used[granule] = 1'b1;
    page.pa = {granule, 16'd0};
    if (!tables.can_map(td, page.va, 1'b0) || !tables.map_page(td, page.va, page.pa, 1'b0, 1'b1, 1'b1))
      report_error($sformatf("bench could not map round %0d of TLB set %0d", round, tlb_set));
    tlb_set_use[int'(tlb_set)]++;
    owner_set_use[int'(owner_set)]++;
    write_owner(granule, td, 8'($urandom), STATE_PRIVATE);
    pages.push_back(page);
    return pages.size() - 1;
  endfunction

  // Sends one read of the given round of every set, in set order.
  function automatic void send_round(int round);
    for (int set = 0; set < 256; set++)
      send(pages[every_set_pages[set][round]].td, pages[every_set_pages[set][round]].va, 4'b0001);
  endfunction

  // Counts the sets whose page of the given round did not take the hit latency.
  function automatic int missed_sets(int round, output bit [7:0] first_set);
    int count;
    count = 0;
    for (int set = 255; set >= 0; set--) begin
      bit [55:0] key;
      key = {pages[every_set_pages[set][round]].td, pages[every_set_pages[set][round]].va};
      if (!latency_of.exists(key) || latency_of[key] != HIT_LATENCY) begin
        count++;
        first_set = 8'(set);
      end
    end
    return count;
  endfunction

  // Four installs into a cleared set fill its four ways whatever the pseudo-LRU bits held, and
  // after hits in install order the fifth install replaces the first page. Every set of both
  // caches goes through this at once, one page of every set a round, so an access to one set
  // that moved the replacement bits of another shows as a lost hit.
  task automatic replacement_every_set();
    int saved_gap;
    int saved_ready;
    int saved_latency;
    int misses;
    bit [7:0] td;
    bit [7:0] first_set;
    wait_idle(20000, "before the replacement of every set");
    saved_gap = ingress_gap_percent;
    saved_ready = out_ready_percent;
    saved_latency = latency_mode;
    ingress_gap_percent = 0;
    out_ready_percent = 100;
    latency_mode = 3;

    // empty caches: the core reset clears the page TLB, the power-up after it the ownership cache
    core_reset(CORE_RESET_MIN);
    reinit_after_core_reset(1'b1);
    mode = MODE_UNCERTAIN;
    apb_poll(REG_STATUS, 32'h3, 32'h1, POWER_QUIET_CYCLES + 3000, "power-up before the replacement of every set");
    mode = MODE_ON;
    tracker.clear_owner();
    presence_epoch = cycle;

    td = fresh_td();
    for (int round = 0; round < 5; round++)
      for (int set = 0; set < 256; set++)
        every_set_pages[set][round] = add_page_both_sets(td, 8'(set), round);

    // four installs a set, no other access to the set between them
    for (int round = 0; round < 4; round++) begin
      send_round(round);
      wait_idle(40000, $sformatf("install round %0d of every set", round));
    end

    latency_of.delete();
    for (int round = 0; round < 4; round++)
      send_round(round);
    wait_idle(20000, "four pages of every set");
    for (int round = 0; round < 4; round++) begin
      misses = missed_sets(round, first_set);
      if (misses > 0)
        report_error($sformatf("page %0d of four missed in %0d sets after four installs, first set %0d", round, misses, first_set));
    end

    // the fifth page of every set, then the four pages that should remain
    send_round(4);
    wait_idle(40000, "fifth page of every set");
    latency_of.delete();
    for (int round = 1; round < 5; round++)
      send_round(round);
    wait_idle(20000, "pages after the fifth install");
    for (int round = 1; round < 5; round++) begin
      misses = missed_sets(round, first_set);
      if (misses > 0)
        report_error($sformatf("page %0d missed in %0d sets after the fifth install, first set %0d", round, misses, first_set));
    end

    latency_of.delete();
    send_round(0);
    wait_idle(40000, "first page of every set");
    misses = missed_sets(0, first_set);
    if (misses != 256)
      report_error($sformatf("the first page of a set stayed cached in %0d sets after the fifth install replaced it",
                             256 - misses));

    ingress_gap_percent = saved_gap;
    out_ready_percent = saved_ready;
    latency_mode = saved_latency;
  endtask

  task automatic test_sharing();
    int on_time;
    bit [7:0] large_td;
    int large_index;
    int alias_index;
    int large_pages [$];
    sector_t leaf;
    longint reads_before;
    on_time = 0;
    start_bench(1'b1);
    add_tds_fresh(4);
    latency_mode = 3;
    mem_ready_percent = 100;

    // R6: misses of several 64 KB parts of one fresh 2 MB page, all walking at once
    phase = 1;
    large_td = tds[0];
    large_index = add_page(large_td, 1'b1, 1'b1, 1'b0);
    leaf = tables.path_entry(large_td, pages[large_index].va, 2) >> 5;
    hold_sectors[leaf] = 1'b1;
    for (int part = 0; part < 32; part += 6)
      send_page(large_index, part, random_access());
    wait_held(leaf, 1, 2000, "large leaf");
    wait_cycles(60);
    hold_sectors.delete(leaf);
    release_held(leaf, cycle + 3);
    wait_idle(5000, "large page burst");
    if (count_reads(leaf) < 1 || count_reads(leaf) > 6)
      report_error($sformatf("%0d reads of the 2 MB leaf for six walks", count_reads(leaf)));

    // case 1: every granule of the 2 MB page judged on its own, from its TD and from an alias
    alias_index = add_alias(tds[1], large_index);
    for (int part = 0; part < 32; part++) begin
      send_page(large_index, part, random_access());
      send_page(alias_index, part, random_access());
    end
    wait_idle(20000, "granules of a large page");
    for (int part = 31; part >= 0; part--)
      send_page(large_index, part, random_access());
    wait_idle(20000, "granules of a large page again");

    // R6: twenty-four distinct large pages fill the large-page TLB only if none was installed twice
    large_pages.push_back(large_index);
    large_pages.push_back(alias_index);
    while (large_pages.size() < 24)
      large_pages.push_back(add_page(tds[large_pages.size() % tds.size()], 1'b1, 1'b1, 1'b1));
    foreach (large_pages[i])
      send_page(large_pages[i], (i * 7 + 3) % 32, 4'b0001);
    wait_idle(20000, "large pages");
    foreach (large_pages[i]) begin
      bit [47:0] va;
      va = page_address(large_pages[i], (i * 7 + 3) % 32);
      if (!tracker.must_hit(pages[large_pages[i]].td, va, model.predict(pages[large_pages[i]].td, va, 4'b0001, 1'b1), 1'b1))
        report_error($sformatf("bench: large page %0d is not a certain hit", i));
    end
    timing_armed = 1'b1;
    reads_before = total_reads;
    for (int round = 0; round < 4; round++)
      foreach (large_pages[i])
        send_page(large_pages[i], (i * 7 + 3) % 32, 4'b0001);
    wait_idle(5000, "large pages again");
    if (total_reads != reads_before)
      report_error($sformatf("%0d sector reads while 24 large pages should all hit", total_reads - reads_before));

    // Twenty-four more large pages into the full large-page TLB replace each old entry once, so
    // all of the new ones then hit.
    large_pages.delete();
    while (large_pages.size() < 24)
      large_pages.push_back(add_page(tds[large_pages.size() % tds.size()], 1'b1, 1'b1, 1'b1));
    foreach (large_pages[i])
      touch_alone(large_pages[i], "large pages into a full TLB");
    reads_before = page_reads;
    for (int round = 0; round < 2; round++)
      foreach (large_pages[i])
        send_page(large_pages[i], (i * 5 + 1) % 32, 4'b0001);
    wait_idle(5000, "large pages after replacement");
    if (page_reads != reads_before)
      report_error($sformatf("%0d page-table reads for 24 large pages that replaced the 24 before them", page_reads - reads_before));

    // replacement in a full page-TLB set
    replacement_order();

    // depth of the page-walk cache
    walk_cache_depth();

    // entries that differ in level alone
    walk_cache_levels();

    // four page walks at once
    four_walks();

    // R5 and case 2: a burst to one read-only page of a fresh TD, reads and writes mixed
    begin
      bit [7:0] td;
      int index;
      sector_t path [5];
      sector_t owner;
      td = fresh_td();
      index = add_page(td, 1'b0, 1'b0, 1'b0);
      write_owner(pages[index].pa[43:16], td, 8'h3C, STATE_PRIVATE);
      for (int level = -1; level <= 3; level++)
        path[level + 1] = tables.path_entry(td, pages[index].va, level) >> 5;
      owner = model.owner_of(pages[index].pa[43:16]).sector;
      hold_sectors[path[4]] = 1'b1;
      phase = 2;
      for (int i = 0; i < 12; i++)
        send_page(index, 0, i % 3 == 1 ? 4'b0011 : (i % 3 == 2 ? 4'b0101 : 4'b0001));
      wait_held(path[4], 1, 3000, "burst leaf");
      wait_cycles(40);
      hold_sectors.delete(path[4]);
      release_held(path[4], cycle + 2);
      wait_idle(5000, "burst to one page");
      for (int level = 0; level < 5; level++)
        if (count_reads(path[level]) != 1)
          report_error($sformatf("burst to one page read its level %0d entry %0d times", level - 1, count_reads(path[level])));
      if (count_reads(owner) != 1)
        report_error($sformatf("burst to one page read its ownership entry %0d times", count_reads(owner)));
    end

    // R1: a request of the same page reaches allocation around the cycle of the page broadcast
    phase = 3;
    for (int offset = -10; offset <= 12; offset++) begin
      bit [7:0] td;
      int index;
      sector_t owner;
      sector_t parked;
      longint release_edge;
      td = tds[(offset + 10) % tds.size()];
      occupy_queue((offset + 10) % 9, parked);
      index = fresh_leaf_page(td, 1'b1, 1'b1);
      leaf = tables.path_entry(td, pages[index].va, 3) >> 5;
      owner = model.owner_of(pages[index].pa[43:16]).sector;
      hold_sectors[leaf] = 1'b1;
      send_page(index, 0, 4'b0001);
      wait_held(leaf, 1, 3000, "page broadcast");
      hold_sectors.delete(leaf);
      release_edge = cycle + 20;
      release_held(leaf, release_edge);
      send_at(td, page_address(index, 0), 4'b0011, release_edge + offset);
      free_queue(parked, release_edge + 40);
      wait_idle(5000, "page broadcast");
      if (last_accept_cycle == release_edge + offset)
        on_time++;
      if (count_reads(leaf) != 1 || count_reads(owner) != 1)
        report_error($sformatf("offset %0d around the page broadcast: %0d leaf reads, %0d ownership reads", offset,
                               count_reads(leaf), count_reads(owner)));
    end

    // R1: the same around the ownership broadcast, with TLB hits joining the ownership walk
    for (int offset = -10; offset <= 12; offset++) begin
      bit [7:0] td;
      int index;
      sector_t owner;
      sector_t parked;
      longint release_edge;
      td = tds[(offset + 10) % tds.size()];
      occupy_queue((offset + 10) % 9, parked);
      index = fresh_leaf_page(td, 1'b1, 1'b1);
      leaf = tables.path_entry(td, pages[index].va, 3) >> 5;
      owner = model.owner_of(pages[index].pa[43:16]).sector;
      hold_sectors[owner] = 1'b1;
      send_page(index, 0, 4'b0001);
      wait_held(owner, 1, 3000, "ownership broadcast");
      hold_sectors.delete(owner);
      release_edge = cycle + 20;
      release_held(owner, release_edge);
      send_at(td, page_address(index, 0), 4'b0001, release_edge + offset - 4);
      send_at(td, page_address(index, 0), 4'b0011, release_edge + offset);
      free_queue(parked, release_edge + 40);
      wait_idle(5000, "ownership broadcast");
      if (last_accept_cycle == release_edge + offset)
        on_time++;
      if (count_reads(leaf) != 1 || count_reads(owner) != 1)
        report_error($sformatf("offset %0d around the ownership broadcast: %0d leaf reads, %0d ownership reads", offset,
                               count_reads(leaf), count_reads(owner)));
    end
    $display("%t %0d of 46 requests of the broadcast sweeps accepted in their planned cycle", $realtime, on_time);
    if (on_time < 40)
      report_error("the broadcast sweeps missed their planned cycles");

    // waiters on two walks at every depth of the queue
    waiters_keep_walk();

    // an alias whose page walk ends around the ownership broadcast of its granule
    for (int offset = -4; offset <= 16; offset++) begin
      int index;
      int alias_page;
      sector_t owner;
      sector_t alias_leaf;
      longint release_edge;
      index = fresh_leaf_page(tds[offset & 1], 1'b1, 1'b1);
      alias_page = add_alias(tds[2 + (offset & 1)], index);
      owner = model.owner_of(pages[index].pa[43:16]).sector;
      alias_leaf = tables.path_entry(pages[alias_page].td, pages[alias_page].va, 3) >> 5;
      hold_sectors[owner] = 1'b1;
      hold_sectors[alias_leaf] = 1'b1;
      send_page(index, 0, 4'b0001);
      wait_held(owner, 1, 3000, "ownership walk of the first page");
      send_page(alias_page, 0, 4'b0001);
      wait_held(alias_leaf, 1, 3000, "leaf of the alias");
      hold_sectors.delete(owner);
      hold_sectors.delete(alias_leaf);
      release_edge = cycle + 20;
      release_held(alias_leaf, release_edge);
      release_held(owner, release_edge + offset);
      wait_idle(5000, "alias around the ownership broadcast");
      if (count_reads(owner) != 1)
        report_error($sformatf("offset %0d of the alias around the ownership broadcast: %0d ownership reads", offset,
                               count_reads(owner)));
    end

    // replacement in every set of both caches, last because it fills them
    replacement_every_set();
    final_checks();
  endtask

  // INVALIDATION BY TD AND BY KEY
  // Hits that left between the command and the sweep showed entries that the sweep then
  // removed, so presence is dropped at both ends.
  function automatic void forget_invalidated(bit by_key, bit [7:0] id);
    if (by_key)
      tracker.forget_owner();
    else
      tracker.forget_td(id);
    presence_epoch = cycle;
  endfunction

  function automatic void forget_cleared(bit done);
    tracker.forget_page();
    tracker.forget_owner();
    tracker.large_present.delete();
    presence_epoch = cycle;
    clear_in_progress = !done;
  endfunction

  task automatic invalidate(bit by_key, bit [7:0] id, string what);
    bit [31:0] data;
    longest_ready_low = 0;
    widen_pending();
    forget_invalidated(by_key, id);
    clear_in_progress = 1'b1;
    if (verbose)
      $display("%t cycle %0d: %s", $realtime, cycle, what);
    apb_write(REG_INVAL, {1'b1, 22'd0, by_key, id});
    apb_read(REG_INVAL, data);
    if (data[8:0] !== {by_key, id})
      report_error($sformatf("%s: INVAL reads last command %h", what, data[8:0]));
    if (data[31] !== 1'b1)
      report_error($sformatf("%s: INVAL not busy right after the command", what));
    apb_expect(REG_STATUS, 32'h24, 32'h24, {what, ": STATUS during the invalidation"});
    apb_poll(REG_INVAL, 32'h8000_0000, 32'h0, 40000, what);
    forget_invalidated(by_key, id);
    clear_in_progress = 1'b0;
    if (verbose)
      $display("%t cycle %0d: %s done", $realtime, cycle, what);
    if (longest_ready_low < 3 * 256)
      report_error($sformatf("%s: ingress stopped for only %0d cycles around the sweep", what, longest_ready_low));
  endtask

  function automatic void remap(int index);
    pages[index].pa = new_pa(pages[index].large_page);
    pages[index].write = chance(70);
    pages[index].atomic = chance(50);
    void'(tables.map_page(pages[index].td, pages[index].va, pages[index].pa, pages[index].large_page,
                          pages[index].write, pages[index].atomic));
    for (int i = 0; i < (pages[index].large_page ? 32 : 1); i++)
      random_owner(pages[index].pa[43:16] + 28'(i), pages[index].td);
  endfunction

  task automatic test_inval();
    int hot_last;
    bit [7:0] td_a;
    bit [7:0] td_b;
    bit [7:0] td_c;
    int stale_index;
    sector_t leaf;
    start_bench(1'b1);
    build_pages(3, 10, 1, 0, 20);
    td_a = tds[0];
    td_b = tds[1];
    td_c = tds[2];
    foreach (pages[i])
      if (pages[i].td == td_c)
        for (int g = 0; g < (pages[i].large_page ? 32 : 1); g++)
          write_owner(pages[i].pa[43:16] + 28'(g), td_c, 8'h77, STATE_PRIVATE);
        else
          for (int g = 0; g < (pages[i].large_page ? 32 : 1); g++)
            if (model.owner_of(pages[i].pa[43:16] + 28'(g)).key == 8'h77)
              write_owner(pages[i].pa[43:16] + 28'(g), pages[i].td, 8'h76, STATE_PRIVATE);
    hot_last = pages.size() - 1;
    stale_index = add_page(td_b, 1'b0, 1'b1, 1'b1);
    latency_mode = 1;
    phase = 1;
    warm_up(0, hot_last);

    // by TD during traffic, with new leaves and a new level-3 table for TD A
    ingress_gap_percent = 20;
    random_traffic(400, hot_last, hot_last + 1, 0, 0);
    wait_cycles(150);
    begin_change();
    foreach (pages[i])
      if (pages[i].td == td_a && i <= hot_last)
        remap(i);
    tracker.forget_td(td_a);
    presence_epoch = cycle;
    invalidate(1'b0, td_a, "invalidation of TD A");
    end_change();
    wait_idle(60000, "traffic around the invalidation of TD A");
    ingress_gap_percent = 0;
    for (int i = 0; i <= hot_last; i++)
      send_page(i, 0, random_access());
    wait_idle(60000, "after the invalidation of TD A");

    // case 3: a leaf read before the change is installed by a walk that ends during the command
    leaf = tables.path_entry(td_b, pages[stale_index].va, 3) >> 5;
    hold_sectors[leaf] = 1'b1;
    send_page(stale_index, 0, 4'b0001);
    wait_held(leaf, 1, 3000, "stale leaf");
    hold_sectors.delete(leaf);
    begin_change();
    remap(stale_index);
    tracker.forget_td(td_b);
    presence_epoch = cycle;
    fork
      begin
        wait_cycles(120);
        release_held(leaf, cycle + 2);
      end
    join_none
    invalidate(1'b0, td_b, "invalidation of TD B with a walk in flight");
    end_change();
    wait_idle(10000, "stale leaf");
    for (int i = 0; i < 4; i++)
      send_page(stale_index, 0, 4'b0001);
    wait_idle(10000, "after the stale leaf");

    // by key, with the granules of TD C moved to another key
    for (int i = 0; i <= hot_last; i++)
      if (pages[i].td == td_c)
        send_page(i, 0, 4'b0001);
    wait_idle(20000, "TD C before the key change");
    begin_change();
    foreach (pages[i])
      if (pages[i].td == td_c)
        for (int g = 0; g < (pages[i].large_page ? 32 : 1); g++)
          write_owner(pages[i].pa[43:16] + 28'(g), td_c, 8'h78, STATE_PRIVATE);
    tracker.forget_owner();
    presence_epoch = cycle;
    random_traffic(200, hot_last, hot_last + 1, 0, 0);
    invalidate(1'b1, 8'h77, "invalidation of key 77");
    end_change();
    wait_idle(60000, "traffic around the key invalidation");
    for (int i = 0; i <= hot_last; i++)
      send_page(i, 0, 4'b0001);
    wait_idle(60000, "after the key invalidation");

    // a second command while the first runs is ignored
    begin
      bit [31:0] data;
      widen_pending();
      forget_invalidated(1'b0, td_a);
      clear_in_progress = 1'b1;
      apb_write(REG_INVAL, {1'b1, 22'd0, 1'b0, td_a});
      apb_write(REG_INVAL, {1'b1, 22'd0, 1'b1, 8'h55});
      apb_poll(REG_INVAL, 32'h8000_0000, 32'h0, 40000, "two commands");
      forget_invalidated(1'b0, td_a);
      clear_in_progress = 1'b0;
      apb_read(REG_INVAL, data);
      if (data[8:0] !== {1'b0, td_a})
        report_error($sformatf("INVAL written while busy was taken: last command %h", data[8:0]));
    end

    // by TD with CC off
    power_down(1'b0);
    for (int i = 0; i <= hot_last; i++)
      send_page(i, 0, 4'b0001);
    wait_idle(60000, "CC off before invalidation");
    begin_change();
    foreach (pages[i])
      if (pages[i].td == td_b && i <= hot_last)
        remap(i);
    tracker.forget_td(td_b);
    presence_epoch = cycle;
    invalidate(1'b0, td_b, "invalidation of TD B with CC off");
    end_change();
    for (int i = 0; i <= hot_last; i++)
      send_page(i, 0, random_access());
    wait_idle(60000, "after the invalidation with CC off");
    final_checks();
  endtask

  // POWER: OFF, ON, OFF WITH THE SAME HIT LATENCY; RESETS AROUND THE HANDSHAKE
  task automatic test_power();
    int hot_last;
    int per_kcycle;
    int latency_by_phase [3];
    start_bench(1'b0);
    build_pages(4, 12, 1, 6, 20);
    hot_last = pages.size() - 1;
    latency_mode = 1;

    phase = 1;
    warm_up(0, hot_last);
    max_hit_latency = 0;
    sustained_hits(500, 3, per_kcycle);
    latency_by_phase[0] = max_hit_latency;

    // power-up under traffic
    phase = 4;
    ingress_gap_percent = 30;
    random_traffic(300, hot_last, hot_last + 1, 0, 1);
    power_up(1'b0);
    wait_idle(60000, "traffic around power-up");
    warm_up(0, hot_last);
    max_hit_latency = 0;
    sustained_hits(500, 3, per_kcycle);
    latency_by_phase[1] = max_hit_latency;

    // power-down under traffic
    phase = 4;
    ingress_gap_percent = 30;
    random_traffic(300, hot_last, hot_last + 1, 0, 1);
    power_down(1'b0);
    wait_idle(60000, "traffic around power-down");
    max_hit_latency = 0;
    sustained_hits(500, 3, per_kcycle);
    latency_by_phase[2] = max_hit_latency;
    $display("%t hit latency off %0d, on %0d, off %0d", $realtime, latency_by_phase[0], latency_by_phase[1], latency_by_phase[2]);
    if (latency_by_phase[0] != HIT_LATENCY || latency_by_phase[1] != HIT_LATENCY || latency_by_phase[2] != HIT_LATENCY)
      report_error("hit latency differs between CC off, on and off");

    // R8: core reset with CC on, power-up asked at once, acknowledge falling slowly
    power_up(1'b0);
    power_fall_min = 1800;
    power_fall_max = 1950;
    random_traffic(100, hot_last, hot_last + 1, 0, 0);
    wait_cycles(60);
    core_reset(CORE_RESET_MIN);
    reinit_after_core_reset(1'b1);
    if (pwr_cc_ack !== 1'b1)
      report_error("the power manager already dropped its acknowledge; the slow fall is not tested");
    mode = MODE_UNCERTAIN;
    apb_poll(REG_STATUS, 32'h3, 32'h1, POWER_QUIET_CYCLES + 6000, "power-up asked right after a core reset");
    mode = MODE_ON;
    power_fall_min = 8;
    power_fall_max = 80;
    warm_up(0, hot_last);

    // case 4: core reset while the power-up waits for a late acknowledge
    power_down(1'b0);
    power_rise_min = 1200;
    power_rise_max = 1300;
    power_fall_min = 1500;
    power_fall_max = 1700;
    write_ctrl(1'b1, 1'b0);
    mode = MODE_UNCERTAIN;
    wait (pwr_cc_req === 1'b1);
    wait_cycles(300);
    core_reset(CORE_RESET_MIN);
    reinit_after_core_reset(1'b0);
    apb_expect(REG_STATUS, 32'h1, 32'h0, "CC mode after a core reset during power-up");
    random_traffic(60, hot_last, hot_last + 1, 0, 0);
    wait_idle(20000, "bypass after the reset during power-up");
    power_rise_min = 8;
    power_rise_max = 80;
    power_fall_min = 8;
    power_fall_max = 80;
    power_up(1'b0);
    warm_up(0, hot_last);

    // test mode with CC on: a core reset leaves the power request as it was, and a core reset
    // after test mode brings the block back to CC off
    wait_idle(20000, "before test mode");
    test_hold = 1'b1;
    test_mode = 1'b1;
    wait_cycles(50);
    core_reset(CORE_RESET_MIN);
    wait_cycles(300);
    if (pwr_cc_req !== 1'b1)
      report_error("pwr_cc_req fell at a core reset in test mode");
    test_mode = 1'b0;
    wait_cycles(20);
    fork
      core_reset(CORE_RESET_MIN);
      begin
        wait (core_reset_samples >= RESET_SETTLE);
        test_hold = 1'b0;
      end
    join
    reinit_after_core_reset(1'b1);
    mode = MODE_UNCERTAIN;
    apb_poll(REG_STATUS, 32'h3, 32'h1, POWER_QUIET_CYCLES + 6000, "power-up after test mode");
    mode = MODE_ON;
    warm_up(0, hot_last);
    if (power_handshakes < 5)
      report_error($sformatf("only %0d power handshakes", power_handshakes));
    if (power_withdrawn_answers < 1)
      report_error("the power manager never finished a request withdrawn by a core reset");
    final_checks();
  endtask

  // After a core reset: the bases again, with requests accepted meanwhile judged on either base.
  task automatic reinit_after_core_reset(bit cc_enable);
    wait (rst_n === 1'b1);
    wait_cycles(RESET_SETTLE + 1);
    wait_pclk(APB_SETTLE);
    begin_change();
    model.root_base = tables.root_base;
    model.own_base = world_own_base;
    widen_pending();
    fork
      begin
        apb_write_retry(REG_PT_ROOT_BASE, tables.root_base[43:12], 1'b1);
        apb_write(REG_OWN_BASE, world_own_base[43:12]);
        if (cc_enable)
          write_ctrl(1'b1, 1'b0);
        else
          ctrl_value = 32'd0;
      end
    join
    end_change_live();
  endtask

  // RESETS ALONE IN MID-TRAFFIC, FIRST ACCESSES, RESPONSES ACROSS A CORE RESET
  task automatic test_resets();
    int hot_last;
    int cold_first;
    int held_index;
    sector_t leaf;
    bit [31:0] data;
    bit slverr;
    bit completed;
    start_bench(1'b1);
    build_pages(4, 12, 1, 4, 20);
    hot_last = pages.size() - 1;
    cold_first = pages.size();
    for (int i = 0; i < 40; i++)
      void'(add_page(tds[i % tds.size()], 1'b0, 1'b1, 1'b1));
    latency_mode = 1;
    phase = 1;
    warm_up(0, hot_last);

    // R7: reads outstanding across the core reset, one answered in the first cycle after it
    latency_mode = 2;
    held_index = cold_first;
    leaf = tables.path_entry(pages[held_index].td, pages[held_index].va, 3) >> 5;
    hold_sectors[leaf] = 1'b1;
    send_page(held_index, 0, 4'b0001);
    for (int i = cold_first + 1; i < cold_first + 16; i++)
      send_page(i, 0, random_access());
    random_traffic(40, hot_last, cold_first, 0, 0);
    wait_held(leaf, 1, 3000, "read held across the reset");
    hold_sectors.delete(leaf);
    wait_cycles(20);
    fork
      core_reset(CORE_RESET_MIN);
      begin
        wait (core_reset_samples >= RESET_SETTLE);
        ingress_queue.delete();
        send_page(0, 0, 4'b0001);
      end
    join
    release_held(leaf, cycle + 2);
    reinit_after_core_reset(1'b1);
    apb_expect(REG_STATUS, 32'h1, 32'h0, "CC mode right after a core reset");
    wait_idle(3000, "request held across the core reset");
    if (first_accept_after_release != first_ready_after_release || first_ready_after_release == 0)
      report_error($sformatf("request waiting through the reset was accepted at %0d, in_ready first high at %0d",
                             first_accept_after_release, first_ready_after_release));
    wait_cycles(QUIET_CYCLES);
    apb_read(REG_DROP_COUNT, data);
    if (data < orphan_drops_late || data > orphan_drops_late + orphan_drops_early)
      report_error($sformatf("DROP_COUNT %0d after the reset, with %0d stray responses after it and %0d during it",
                             data, orphan_drops_late, orphan_drops_early));
    $display("%t responses across the reset: %0d during, %0d after; DROP_COUNT %0d", $realtime,
             orphan_drops_early, orphan_drops_late, data);
    latency_mode = 1;
    mode = MODE_UNCERTAIN;
    apb_poll(REG_STATUS, 32'h3, 32'h1, POWER_QUIET_CYCLES + 3000, "power-up after the core reset");
    mode = MODE_ON;
    tracker.clear_owner();
    presence_epoch = cycle;
    for (int i = cold_first; i < cold_first + 16; i++)
      send_page(i, 0, random_access());
    warm_up(0, hot_last);

    // presetn alone in mid-traffic; the core keeps translating
    ingress_gap_percent = 10;
    random_traffic(800, hot_last, cold_first, 5, 1);
    fork
      begin
        repeat (40) begin
          apb_transfer(1'b0, REG_STATUS, '0, data, slverr, completed);
          if (apb_reset_samples > 0)
            break;
        end
      end
      begin
        wait_pclk(random_range(20, 60));
        apb_reset(APB_RESET_MIN);
      end
    join
    apb_transfer(1'b0, REG_ID, '0, data, slverr, completed);
    if (!completed || slverr || data != ID_VALUE)
      report_error($sformatf("first APB read after presetn gave %h, error %b, completed %b", data, slverr, completed));
    wait_idle(100000, "traffic across presetn");
    apb_expect(REG_CTRL, 32'h3, ctrl_value, "CTRL after presetn alone");
    apb_expect(REG_STATUS, 32'h1, 32'h1, "CC mode after presetn alone");

    // APB during a long core reset: errors and no effect; mbist_start held through it starts nothing
    mbist_start = 1'b1;
    fork
      core_reset(400);
      begin
        wait (core_reset_samples >= RESET_SETTLE + 20);
        apb_transfer(1'b0, REG_ID, '0, data, slverr, completed);
        if (!completed || !slverr)
          report_error($sformatf("APB read during the core reset: completed %b, error %b", completed, slverr));
        apb_transfer(1'b1, REG_CTRL, 32'h3, data, slverr, completed);
        if (!completed || !slverr)
          report_error($sformatf("APB write during the core reset: completed %b, error %b", completed, slverr));
        if (rst_n !== 1'b0)
          report_error("bench: the core reset ended before its APB transfers");
      end
    join
    wait (rst_n === 1'b1);
    wait_pclk(APB_SETTLE);
    apb_transfer_retry(REG_PT_ROOT_BASE, '0, 1'b0, data);
    if (data != 0)
      report_error($sformatf("PT_ROOT_BASE reads %h after a core reset", data));
    apb_expect(REG_OWN_BASE, '1, 32'd0, "OWN_BASE after a core reset");
    apb_expect(REG_FAULT_STATUS, 32'h1F, 32'd0, "fault log after a core reset");
    apb_expect(REG_DROP_COUNT, '1, 32'd0, "DROP_COUNT after a core reset with no read outstanding");
    mbist_start = 1'b0;
    reinit_after_core_reset(1'b0);
    apb_expect(REG_CTRL, 32'h3, 32'h0, "CTRL after a write during the core reset");
    apb_expect(REG_BIST_STATUS, 32'h1_0000, 32'h0, "BIST after mbist_start held through the core reset");
    warm_up(0, hot_last);
    wait_cycles(POWER_QUIET_CYCLES + 400 - int'(since_release()));
    if (pwr_cc_req !== 1'b0)
      report_error("a CTRL write during the core reset started a power-up");
    final_checks();
  endtask

  always @(posedge clk)
    if (core_reset_samples > 0)
      first_accept_after_release = 0;
    else if (first_accept_after_release == 0 && last_accept_cycle >= core_release_cycle && core_release_cycle > 0)
      first_accept_after_release = last_accept_cycle;

  // RESETS AT THEIR MINIMUM LENGTH IN EACH CYCLE OF AN APB TRANSFER
  task automatic test_reset_sweep();
    int hot_last;
    int cold_first;
    longint start;
    int length;
    start_bench(1'b0);
    build_pages(3, 10, 1, 2, 20);
    hot_last = pages.size() - 1;
    cold_first = pages.size();
    for (int i = 0; i < 30; i++)
      void'(add_page(tds[i % tds.size()], 1'b0, 1'b1, 1'b1));
    phase = 1;
    warm_up(0, hot_last);

    start = pclk_cycle;
    apb_write(REG_OWN_BASE, world_own_base[43:12]);
    length = int'(pclk_cycle - start);
    $display("%t an APB write takes %0d pclk cycles", $realtime, length);

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= length + 1; offset++) begin
        bit [31:0] value;
        bit [31:0] data;
        bit slverr;
        bit completed;
        bit core;
        core = (kind != 1);

        // random start state
        out_ready_percent = random_range(50, 100);
        latency_mode = random_range(0, 3);
        ingress_gap_percent = random_range(0, 40);
        random_traffic(random_range(4, 40), hot_last, cold_first, 15, 3);
        wait_cycles(random_range(0, 60));

        value = $urandom;
        fork
          apb_transfer(1'b1, REG_OWN_BASE, value, data, slverr, completed);
          begin
            wait_pclk(offset);
            if (kind == 0)
              core_reset(CORE_RESET_MIN);
            else if (kind == 1)
              apb_reset(APB_RESET_MIN);
            else
              fork
                core_reset(CORE_RESET_MIN + random_range(0, 3));
                apb_reset(APB_RESET_MIN);
              join
          end
        join
        if (kind == 0 && !completed)
          report_error($sformatf("APB write cut by a core reset at cycle %0d never completed", offset));
        out_ready_percent = 100;
        if (core) begin
          wait (rst_n === 1'b1);
          wait_pclk(APB_SETTLE);
          apb_transfer_retry(REG_OWN_BASE, '0, 1'b0, data);
          reinit_after_core_reset(1'b0);
        end
        else
          apb_read(REG_OWN_BASE, data);
        if (!(data == value || (core && data == 32'd0) || (!core && data == world_own_base[43:12])))
          report_error($sformatf("reset kind %0d at cycle %0d: OWN_BASE reads %h after writing %h", kind, offset, data, value));
        apb_write(REG_OWN_BASE, world_own_base[43:12]);
        apb_expect(REG_ID, '1, ID_VALUE, "ID after the resets");
        wait_idle(100000, "traffic around the resets");
        for (int i = 0; i < 3; i++)
          send_page(random_range(0, hot_last), 0, random_access());
        wait_idle(20000, "requests after the resets");
      end
    ingress_gap_percent = 0;
    final_checks();
  endtask

  // MEMORY BIST WITH CC OFF AND ON, DURING TRAFFIC
  task automatic run_bist_register(bit [7:0] expected_run, string what);
    forget_cleared(1'b0);
    mbist_done_seen = 1'b0;
    mbist_fail_seen = 1'b0;
    apb_write(REG_BIST_CTRL, 32'h1);
    apb_expect(REG_BIST_CTRL, 32'h1, 32'h1, {what, ": BIST busy after the start"});
    apb_poll(REG_BIST_CTRL, 32'h1, 32'h0, 60000, {what, ": BIST end"});
    forget_cleared(1'b1);
    check_bist_result(expected_run, what);
  endtask

  task automatic check_bist_result(bit [7:0] expected_run, string what);
    apb_expect(REG_BIST_STATUS, 32'h1_FFFF, {15'd0, 1'b1, expected_run, 8'h00}, {what, ": BIST_STATUS"});
    wait_cycles(10);
    if (!mbist_done_seen)
      report_error($sformatf("%s: mbist_done never rose", what));
    if (mbist_fail_seen || mbist_fail !== 1'b0)
      report_error($sformatf("%s: mbist_fail high with a sound memory model", what));
  endtask

  always @(posedge clk) begin
    if (reset_acted && !in_core_reset() && mbist_done === 1'b1 && mbist_done_last !== 1'b1)
      mbist_rises++;
    mbist_done_last = mbist_done;
  end

  task automatic test_bist();
    int hot_last;
    int cold_first;
    bit [7:0] td_a;
    sector_t leaf;
    int held_index;
    int rises;
    bit [31:0] data;
    start_bench(1'b0);
    build_pages(3, 12, 1, 4, 20);
    td_a = tds[0];
    hot_last = pages.size() - 1;
    cold_first = pages.size();
    for (int i = 0; i < 12; i++)
      void'(add_page(tds[i % tds.size()], 1'b0, 1'b1, 1'b1));
    phase = 1;
    latency_mode = 1;
    warm_up(0, hot_last);

    // R14: CC off, started from BIST_CTRL during traffic
    ingress_gap_percent = 20;
    random_traffic(400, hot_last, cold_first, 2, 1);
    wait_cycles(100);
    rises = mbist_rises;
    run_bist_register(8'h0F, "BIST with CC off");
    if (mbist_rises != rises + 1)
      report_error("mbist_done did not rise once for the BIST with CC off");
    wait_idle(60000, "traffic around BIST with CC off");
    warm_up(0, hot_last);

    // R14 and case 5: CC on, from mbist_start, with a walk in flight and an invalidation waiting
    power_up(1'b0);
    warm_up(0, hot_last);
    held_index = fresh_leaf_page(tds[1], 1'b1, 1'b1);
    leaf = tables.path_entry(pages[held_index].td, pages[held_index].va, 3) >> 5;
    hold_sectors[leaf] = 1'b1;
    send_page(held_index, 0, 4'b0001);
    wait_held(leaf, 1, 3000, "walk in flight at BIST");
    hold_sectors.delete(leaf);
    random_traffic(200, hot_last, cold_first, 3, 1);
    forget_cleared(1'b0);
    rises = mbist_rises;
    #(0.37);
    mbist_start = 1'b1;
    fork
      begin
        wait_cycles(80);
        release_held(leaf, cycle + 2);
      end
    join_none
    wait_cycles(200);
    apb_write(REG_INVAL, {1'b1, 22'd0, 1'b0, td_a});
    apb_expect(REG_BIST_CTRL, 32'h1, 32'h1, "BIST from the pin busy");
    apb_expect(REG_STATUS, 32'h8, 32'h8, "STATUS shows BIST busy");
    apb_read(REG_INVAL, data);
    if (data[31] !== 1'b1)
      report_error("invalidation written during BIST is not pending");
    mbist_start = 1'b0;
    apb_poll(REG_BIST_CTRL, 32'h1, 32'h0, 60000, "BIST from the pin");
    check_bist_result(8'hFF, "BIST with CC on");
    if (mbist_rises != rises + 1)
      report_error("mbist_done did not rise once for the BIST with CC on");
    apb_poll(REG_INVAL, 32'h8000_0000, 32'h0, 40000, "invalidation after BIST");
    forget_cleared(1'b1);
    wait_idle(60000, "traffic around BIST with CC on");
    warm_up(0, hot_last);

    // BIST written while an invalidation runs waits for its end
    random_traffic(100, hot_last, cold_first, 0, 0);
    widen_pending();
    forget_cleared(1'b0);
    rises = mbist_rises;
    apb_write(REG_INVAL, {1'b1, 22'd0, 1'b0, td_a});
    apb_write(REG_BIST_CTRL, 32'h1);
    apb_expect(REG_STATUS, 32'hC, 32'hC, "STATUS with BIST written during an invalidation");
    apb_poll(REG_INVAL, 32'h8000_0000, 32'h0, 40000, "invalidation with BIST waiting");
    if (mbist_rises != rises)
      report_error("BIST written during an invalidation ended before the invalidation");
    mbist_done_seen = 1'b0;
    mbist_fail_seen = 1'b0;
    apb_poll(REG_BIST_CTRL, 32'h1, 32'h0, 60000, "BIST after the invalidation");
    forget_cleared(1'b1);
    check_bist_result(8'hFF, "BIST after an invalidation");
    if (mbist_rises != rises + 1)
      report_error("mbist_done did not rise once for the BIST after the invalidation");
    wait_idle(60000, "traffic around BIST after an invalidation");
    warm_up(0, hot_last);

    // power-down written during BIST waits for its end
    random_traffic(100, hot_last, cold_first, 0, 0);
    forget_cleared(1'b0);
    apb_write(REG_BIST_CTRL, 32'h1);
    mode = MODE_UNCERTAIN;
    write_ctrl(1'b0, 1'b0);
    apb_expect(REG_BIST_CTRL, 32'h1, 32'h1, "BIST busy with a power-down waiting");
    apb_poll(REG_BIST_CTRL, 32'h1, 32'h0, 60000, "BIST with a power-down waiting");
    forget_cleared(1'b1);
    apb_expect(REG_BIST_STATUS, 32'h1_FF00, {15'd0, 1'b1, 8'hFF, 8'h00}, "BIST before the power-down");
    apb_poll(REG_STATUS, 32'h3, 32'h0, 20000, "power-down after BIST");
    mode = MODE_OFF;
    wait_idle(60000, "traffic around BIST and power-down");
    warm_up(0, hot_last);
    final_checks();
  endtask

  // OUT_READY BACK-PRESSURE AND SECTOR-PORT STALLS
  // Four page walks of fresh TDs and four ownership walks of one large page, which hits the TLB,
  // wait behind a held sector port. Their first reads are held, so no walk moves on and each
  // walker has exactly four reads to issue. The port then takes one read in every twelve cycles,
  // so that each grant is chosen while both walkers' requests stand.
  task automatic alternate_grants();
    int large_index;
    int walk_pages [4];
    sector_t held [$];
    longint deadline;
    wait_idle(20000, "before the arbiter phase");
    large_index = add_page(tds[0], 1'b1, 1'b1, 1'b1);
    touch_alone(large_index, "large page of the arbiter phase");
    for (int i = 0; i < 4; i++) begin
      sector_t root;
      sector_t owner;
      walk_pages[i] = add_page(fresh_td(), 1'b0, 1'b1, 1'b1);
      root = tables.path_entry(pages[walk_pages[i]].td, pages[walk_pages[i]].va, -1) >> 5;
      owner = model.owner_of(pages[large_index].pa[43:16] + 28'(4 * (i + 1))).sector;
      hold_sectors[root] = 1'b1;
      hold_sectors[owner] = 1'b1;
      held.push_back(root);
      held.push_back(owner);
    end

    // both walkers queue behind the held port
    port_held = 1'b1;
    port_pace = 0;
    wait_cycles(2);
    arbiter_left = '{4, 4};
    arbiter_grants = 0;
    arbiter_armed = 1'b1;
    for (int i = 0; i < 4; i++) begin
      send_page(walk_pages[i], 0, 4'b0001);
      send_page(large_index, 4 * (i + 1), 4'b0001);
    end
    deadline = cycle + 500;
    while ((ingress_queue.size() > 0 || driving) && cycle < deadline)
      @(posedge clk);
    if (ingress_queue.size() > 0 || driving)
      report_error("the requests of the arbiter phase were not accepted");
    wait_cycles(80);

    // eight grants, one every twelve cycles
    port_pace = 12;
    deadline = cycle + 400;
    while (arbiter_grants < 8 && cycle < deadline)
      @(posedge clk);
    port_held = 1'b0;
    port_pace = 0;
    arbiter_armed = 1'b0;
    if (arbiter_grants != 8 || arbiter_left[0] != 0 || arbiter_left[1] != 0)
      report_error($sformatf("arbiter phase: %0d grants, %0d page-table and %0d ownership reads not issued",
                             arbiter_grants, arbiter_left[0], arbiter_left[1]));

    foreach (held[i])
      hold_sectors.delete(held[i]);
    foreach (held[i])
      release_held(held[i], cycle + 2 + i);
    wait_idle(5000, "walks of the arbiter phase");
  endtask

  task automatic test_backpressure();
    int hot_last;
    int cold_first;
    longint accepted_before;
    start_bench(1'b1);
    build_pages(4, 12, 1, 6, 25);
    hot_last = pages.size() - 1;
    cold_first = pages.size();
    for (int i = 0; i < 24; i++)
      void'(add_page(tds[i % tds.size()], 1'b0, 1'b1, chance(50)));
    phase = 1;
    latency_mode = 1;
    warm_up(0, hot_last);

    out_ready_percent = 60;
    mem_ready_percent = 70;
    latency_mode = 0;
    ingress_gap_percent = 5;
    phase = 2;
    random_traffic(2500, hot_last, cold_first, 5, 2);
    wait_idle(400000, "traffic under back-pressure");

    // the credits stop ingress once the egress buffer is full
    out_ready_percent = 100;
    latency_mode = 1;
    ingress_gap_percent = 0;
    wait_idle(1000, "before the long stall");
    accepted_before = accepted_count;
    out_ready_stall_left = 400;
    for (int i = 0; i < 40; i++)
      send_page(random_range(0, hot_last), 0, 4'b0001);
    wait_cycles(380);
    if (accepted_count - accepted_before > 8 || accepted_count == accepted_before)
      report_error($sformatf("%0d requests accepted while the egress was stalled", accepted_count - accepted_before));
    if (in_ready !== 1'b0)
      report_error("in_ready high with the egress buffer full");
    wait_idle(5000, "after the long stall");

    // single-cycle gaps on out_ready with a sustained stream
    out_ready_percent = 80;
    random_traffic(1500, hot_last, cold_first, 2, 1);
    wait_idle(200000, "stream with short gaps");
    out_ready_percent = 100;
    mem_ready_percent = 95;

    // both walkers waiting for the sector port
    phase = 3;
    alternate_grants();
    final_checks();
  endtask

  // PARITY FAULTS IN BOTH CACHES
  // The macro model flips one bit of chosen words of every macro at a time given by
  // +fakeram_flip, which this run reads too, so that it plants nothing before the sets are full
  // and idle. Pages of the first group have their TLB words in the faulty sets and their
  // ownership words in good ones, and pages of the second group the reverse.
  int parity_pages [2][256][4];

  function automatic int parity_hit_misses(int set_count, output int first_miss);
    int count;
    count = 0;
    first_miss = -1;
    for (int group = 0; group < 2; group++)
      for (int round = 0; round < 4; round++)
        for (int set = 0; set < set_count; set++)
          if (latency_of_page(parity_pages[group][set][round]) != HIT_LATENCY) begin
            count++;
            if (first_miss < 0)
              first_miss = set;
          end
    return count;
  endfunction

  task automatic send_parity_round(int group, int round, int set_count);
    for (int set = 0; set < set_count; set++)
      send_page(parity_pages[group][set][round], 0, 4'b0001);
  endtask

  task automatic test_parity();
    string flip_text;
    string flip_path;
    int flip_ns;
    int flip_position;
    int first_set;
    int last_set;
    int set_count;
    int misses;
    int first_miss;
    int words_per_request;
    bit [7:0] td;

    // fault plan
    if (!$value$plusargs("fakeram_flip=%s", flip_text)
        || $sscanf(flip_text, "%d:%d:%d:%d:%s", flip_ns, flip_position, first_set, last_set, flip_path) != 5) begin
      report_error("the parity run needs +fakeram_flip=TIME_NS:BIT:FIRST:LAST:PATH");
      return;
    end
    // Bits 33 to 62 lie outside valid, tag and TD in both formats, so a flipped word still matches.
    set_count = last_set - first_set + 1;
    if (flip_path != "u_ram" || !(flip_position inside {[33:62]}) || first_set < 0 || set_count < 4
        || last_set + set_count > 255) begin
      report_error($sformatf("the parity run plants faults in four or more sets of every macro above bit 32, not %s", flip_text));
      return;
    end

    start_bench(1'b1);
    ingress_gap_percent = 0;
    out_ready_percent = 100;
    latency_mode = 3;
    td = fresh_td();
    for (int round = 0; round < 4; round++)
      for (int set = 0; set < set_count; set++) begin
        parity_pages[0][set][round] = add_page_in_sets(td, 8'(first_set + set), 8'(last_set + 1 + set), round);
        parity_pages[1][set][round] = add_page_in_sets(td, 8'(last_set + 1 + set), 8'(first_set + set), round);
      end

    // four installs fill every set of both caches that the pages use
    for (int round = 0; round < 4; round++) begin
      send_parity_round(0, round, set_count);
      send_parity_round(1, round, set_count);
      wait_idle(40000, $sformatf("install round %0d of the parity sets", round));
    end
    latency_of.delete();
    for (int round = 0; round < 4; round++) begin
      send_parity_round(0, round, set_count);
      send_parity_round(1, round, set_count);
    end
    wait_idle(20000, "hits before the faults");
    misses = parity_hit_misses(set_count, first_miss);
    if (misses > 0)
      report_error($sformatf("%0d pages of the full parity sets missed before the faults, first in set %0d", misses, first_miss));
    apb_expect(REG_PARITY_COUNT, '1, 32'd0, "parity count before the faults");

    // A lookup that used a faulty word would then pass where the walk fails, and a failed walk
    // installs nothing: the first group's leaves are not present, and the second group's
    // ownership entries answer with a bus error.
    for (int round = 0; round < 4; round++)
      for (int set = 0; set < set_count; set++) begin
        tables.break_path(td, pages[parity_pages[0][set][round]].va, 3, 1'b0);
        memory.set_error(world_own_base + {13'd0, pages[parity_pages[1][set][round]].pa[43:16], 3'b000});
      end

    if ($realtime >= flip_ns)
      report_error($sformatf("the parity sets were filled only after the faults at %0d ns", flip_ns));
    $display("%t parity sets filled, faults due at %0d ns", $realtime, flip_ns);
    while ($realtime < flip_ns + 10)
      @(posedge clk);

    // Each page is sent alone and must miss its faulty cache. A page of the first group reads
    // four faulty TLB words. One of the second group reads four faulty ownership words at
    // stage 4 and four more in the ownership lookup that its miss-queue entry asks for. The
    // count is read after every request so that each carry shows.
    for (int group = 0; group < 2; group++) begin
      words_per_request = group == 0 ? 4 : 8;
      for (int round = 0; round < 4; round++)
        for (int set = 0; set < set_count; set++) begin
          latency_of.delete();
          touch_alone(parity_pages[group][set][round], "request over words with bad parity");
          if (latency_of_page(parity_pages[group][set][round]) <= HIT_LATENCY)
            report_error($sformatf("page %0d of group %0d in set %0d hit a word with bad parity", round, group, set));
          expected_parity_count += 32'(words_per_request);
          apb_expect(REG_PARITY_COUNT, '1, expected_parity_count,
                     $sformatf("parity count after page %0d of group %0d in set %0d", round, group, set));
        end
    end

    // An invalidation of the TD clears the faulty words, and the count then stays.
    invalidate(1'b0, td, "invalidation of the parity sets");
    send_parity_round(0, 0, set_count);
    send_parity_round(1, 0, set_count);
    wait_idle(20000, "requests after the invalidation of the parity sets");
    apb_expect(REG_PARITY_COUNT, '1, expected_parity_count, "parity count after the invalidation");

    final_checks();
  endtask

  // GRANULE BLOCKED
  // With CC on a request whose granule is blocked leaves with status 6, after bus error, page
  // fault and permission fault and before an owner mismatch. Each page has a granule of its own,
  // so its first request walks both tables and the next one hits both caches.
  localparam int BLOCKED_ACCESSES = 8;
  localparam bit [3:0] BLOCKED_ACCESS [BLOCKED_ACCESSES] = '{4'b0000, 4'b0001, 4'b0010, 4'b0011, 4'b0100,
                                                             4'b0101, 4'b0111, 4'b1011};

  // Index 0 is owned by the requester, index 1 by another TD.
  int blocked_pages [2][BLOCKED_ACCESSES];

  function automatic int add_granule_page(bit [7:0] td, bit [7:0] owner, bit [1:0] state, bit write, bit atomic);
    int index;
    index = add_page(td, 1'b0, write, atomic);
    write_owner(pages[index].pa[43:16], owner, 8'($urandom), state);
    return index;
  endfunction

  // Sends a request whose status the specification gives, with a VA of its own.
  function automatic bit [47:0] send_directed(int index, int granule, bit [3:0] access, bit [2:0] status);
    bit [47:0] va;
    va = page_address(index, granule);
    va[15:0] = 16'(directed_count);
    directed_count++;
    directed_status[{pages[index].td, va}] = status;
    send(pages[index].td, va, access);
    return va;
  endfunction

  function automatic int latency_of_request(int index, bit [47:0] va);
    return latency_of.exists({pages[index].td, va}) ? latency_of[{pages[index].td, va}] : -1;
  endfunction

  function automatic int owner_reads(int index, int granule);
    return count_reads(model.owner_of(pages[index].pa[43:16] + 28'(granule)).sector);
  endfunction

  // One request of every blocked page with its access type. A walk round must miss and read
  // each ownership entry, a hit round must hit both caches and read nothing.
  task automatic blocked_round(bit cc_on, bit hit, string what);
    bit [47:0] va [2][BLOCKED_ACCESSES];
    int reads [2][BLOCKED_ACCESSES];
    longint reads_before;
    reads_before = total_reads;
    for (int owner = 0; owner < 2; owner++)
      for (int a = 0; a < BLOCKED_ACCESSES; a++) begin
        reads[owner][a] = owner_reads(blocked_pages[owner][a], 0);
        va[owner][a] = send_directed(blocked_pages[owner][a], 0, BLOCKED_ACCESS[a],
                                     cc_on ? STATUS_GRANULE_BLOCKED : STATUS_BYPASS);
      end
    wait_idle(20000, what);
    for (int owner = 0; owner < 2; owner++)
      for (int a = 0; a < BLOCKED_ACCESSES; a++) begin
        int latency;
        latency = latency_of_request(blocked_pages[owner][a], va[owner][a]);
        if (hit && latency != HIT_LATENCY)
          report_error($sformatf("%s: access %b (owner %0d) took %0d cycles, not a hit", what, BLOCKED_ACCESS[a], owner, latency));
        if (!hit && latency <= HIT_LATENCY)
          report_error($sformatf("%s: access %b (owner %0d) took %0d cycles where it must walk", what, BLOCKED_ACCESS[a], owner,
                                 latency));
        if (!hit && owner_reads(blocked_pages[owner][a], 0) == reads[owner][a])
          report_error($sformatf("%s: access %b (owner %0d) left without reading its ownership entry", what, BLOCKED_ACCESS[a],
                                 owner));
      end
    if (hit && total_reads != reads_before)
      report_error($sformatf("%s: %0d sector reads in a round of hits", what, total_reads - reads_before));
  endtask

  // Granules of one 2 MB page in turn blocked for the requester, blocked for another TD, private
  // to the requester and private to another TD.
  function automatic bit [2:0] large_status(int granule, bit cc_on);
    bit [2:0] statuses [4];
    statuses = '{STATUS_GRANULE_BLOCKED, STATUS_GRANULE_BLOCKED, STATUS_PASS, STATUS_OWNER_FAULT};
    return cc_on ? statuses[granule % 4] : STATUS_BYPASS;
  endfunction

  task automatic large_round(int index, bit cc_on, string what);
    for (int granule = 0; granule < 32; granule++)
      void'(send_directed(index, granule, 4'b0001, large_status(granule, cc_on)));
    wait_idle(20000, what);
  endtask

  task automatic expect_latency(int index, bit [47:0] va, bit hit, string what);
    int latency;
    latency = latency_of_request(index, va);
    if (hit && latency != HIT_LATENCY)
      report_error($sformatf("%s took %0d cycles, not a hit", what, latency));
    if (!hit && latency <= HIT_LATENCY)
      report_error($sformatf("%s took %0d cycles where it must walk", what, latency));
  endtask

  task automatic test_blocked();
    int read_only_walk;
    int read_only_hit;
    int owner_error;
    int alias_error;
    int alias_lookup;
    int mismatch;
    int read_only_owner;
    int large_index;
    int unmapped;
    int blocked_before;
    int logged_before [8];
    bit [7:0] other_td;
    bit [47:0] va;
    bit [27:0] granule;
    start_bench(1'b1);
    add_tds_fresh(4);
    latency_mode = 3;
    mem_ready_percent = 100;
    out_ready_percent = 100;
    ingress_gap_percent = 0;
    timing_armed = 1'b1;

    for (int owner = 0; owner < 2; owner++)
      for (int a = 0; a < BLOCKED_ACCESSES; a++)
        blocked_pages[owner][a] = add_granule_page(tds[a % 2], owner == 0 ? tds[a % 2] : tds[2 + a % 2], STATE_BLOCKED,
                                                   1'b1, 1'b1);
    read_only_walk = add_granule_page(tds[0], tds[0], STATE_BLOCKED, 1'b0, 1'b0);
    read_only_hit = add_granule_page(tds[1], tds[2], STATE_BLOCKED, 1'b0, 1'b0);
    owner_error = add_granule_page(tds[0], tds[0], STATE_BLOCKED, 1'b1, 1'b1);
    memory.set_error(world_own_base + {13'd0, pages[owner_error].pa[43:16], 3'b000});
    mismatch = add_granule_page(tds[0], tds[1], STATE_PRIVATE, 1'b1, 1'b1);
    read_only_owner = add_granule_page(tds[1], tds[1], STATE_PRIVATE_READ_ONLY, 1'b1, 1'b1);
    large_index = add_page(tds[3], 1'b1, 1'b1, 1'b1);
    other_td = tds[2];
    for (int i = 0; i < 32; i++) begin
      granule = pages[large_index].pa[43:16] + 28'(i);
      case (i % 4)
        0: write_owner(granule, tds[3], 8'($urandom), STATE_BLOCKED);
        1: write_owner(granule, other_td, 8'($urandom), STATE_BLOCKED);
        2: write_owner(granule, tds[3], 8'($urandom), STATE_PRIVATE);
        default: write_owner(granule, other_td, 8'($urandom), STATE_PRIVATE);
      endcase
    end

    // every access type, requester as owner and not: after the walks, then on hits
    phase = 1;
    blocked_round(1'b1, 1'b0, "blocked granules after a walk");
    blocked_round(1'b1, 1'b1, "blocked granules on a hit");
    if (status_counts[STATUS_GRANULE_BLOCKED] != 4 * BLOCKED_ACCESSES)
      report_error($sformatf("%0d results with status granule blocked from %0d requests", status_counts[STATUS_GRANULE_BLOCKED],
                             4 * BLOCKED_ACCESSES));
    large_round(large_index, 1'b1, "granules of a large page after their walks");
    large_round(large_index, 1'b1, "granules of a large page on hits");
    check_fault_log("blocked granules");

    // permission fault before granule blocked, after a walk and on a hit
    phase = 2;
    va = send_directed(read_only_walk, 0, 4'b0011, STATUS_PERMISSION_FAULT);
    void'(send_directed(read_only_hit, 0, 4'b0001, STATUS_GRANULE_BLOCKED));
    wait_idle(5000, "read-only pages over blocked granules");
    expect_latency(read_only_walk, va, 1'b0, "write to a read-only page over a blocked granule");
    va = send_directed(read_only_hit, 0, 4'b0011, STATUS_PERMISSION_FAULT);
    wait_idle(5000, "write to a read-only page that hits");
    expect_latency(read_only_hit, va, 1'b1, "write to a read-only page over a blocked granule that hits");
    va = send_directed(read_only_hit, 0, 4'b0100, STATUS_PERMISSION_FAULT);
    wait_idle(5000, "atomic to a read-only page that hits");
    expect_latency(read_only_hit, va, 1'b1, "atomic to a read-only page over a blocked granule that hits");
    va = send_directed(read_only_hit, 0, 4'b0001, STATUS_GRANULE_BLOCKED);
    wait_idle(5000, "read of a read-only page that hits");
    expect_latency(read_only_hit, va, 1'b1, "read of a read-only page over a blocked granule");

    // bus error before granule blocked: the ownership read fails with a blocked entry in its
    // data, and a page walk fails on the way to a blocked granule
    alias_error = add_alias(fresh_td(), blocked_pages[1][1]);
    memory.set_error(tables.path_entry(pages[alias_error].td, pages[alias_error].va, 3));
    for (int i = 0; i < 2; i++) begin
      void'(send_directed(owner_error, 0, 4'b0001, STATUS_BUS_ERROR));
      void'(send_directed(alias_error, 0, 4'b0001, STATUS_BUS_ERROR));
      wait_idle(5000, "bus errors over blocked granules");
    end

    // an alias that walks its page and finds the blocked granule by an ownership lookup
    alias_lookup = add_alias(fresh_td(), blocked_pages[1][2]);
    blocked_before = owner_reads(alias_lookup, 0);
    va = send_directed(alias_lookup, 0, 4'b0011, STATUS_GRANULE_BLOCKED);
    wait_idle(5000, "alias of a cached blocked granule");
    expect_latency(alias_lookup, va, 1'b0, "alias of a cached blocked granule");
    if (owner_reads(alias_lookup, 0) != blocked_before)
      report_error("the alias of a cached blocked granule walked the ownership table");
    va = send_directed(alias_lookup, 0, 4'b0001, STATUS_GRANULE_BLOCKED);
    wait_idle(5000, "alias of a cached blocked granule again");
    expect_latency(alias_lookup, va, 1'b1, "alias of a cached blocked granule again");

    // an owner mismatch stays an ownership fault
    for (int i = 0; i < 2; i++) begin
      void'(send_directed(mismatch, 0, 4'b0001, STATUS_OWNER_FAULT));
      void'(send_directed(read_only_owner, 0, 4'b0011, STATUS_OWNER_FAULT));
      void'(send_directed(read_only_owner, 0, 4'b0001, STATUS_PASS));
      wait_idle(5000, "ownership faults beside blocked granules");
    end

    // page fault before granule blocked: the leaf goes, the granule stays in the ownership cache
    unmapped = add_granule_page(fresh_td(), other_td, STATE_BLOCKED, 1'b1, 1'b1);
    void'(send_directed(unmapped, 0, 4'b0001, STATUS_GRANULE_BLOCKED));
    wait_idle(5000, "page over a blocked granule");
    begin_change();
    tables.break_path(pages[unmapped].td, pages[unmapped].va, 3, 1'b0);
    tracker.forget_td(pages[unmapped].td);
    presence_epoch = cycle;
    invalidate(1'b0, pages[unmapped].td, "invalidation of a page over a blocked granule");
    end_change();
    void'(send_directed(unmapped, 0, 4'b0001, STATUS_PAGE_FAULT));
    wait_idle(5000, "page fault over a blocked granule");
    alias_lookup = add_alias(fresh_td(), unmapped);
    blocked_before = owner_reads(alias_lookup, 0);
    void'(send_directed(alias_lookup, 0, 4'b0001, STATUS_GRANULE_BLOCKED));
    wait_idle(5000, "alias of the granule behind the page fault");
    if (owner_reads(alias_lookup, 0) != blocked_before)
      report_error("the granule behind the page fault left the ownership cache");
    check_fault_log("precedence");

    // the fault log records status 6 like any fault, and raises the interrupt
    phase = 3;
    write_ctrl(1'b1, 1'b1);
    logged_before = logged_statuses;
    void'(send_directed(blocked_pages[1][3], 0, 4'b0011, STATUS_GRANULE_BLOCKED));
    void'(send_directed(mismatch, 0, 4'b0001, STATUS_OWNER_FAULT));
    void'(send_directed(blocked_pages[0][5], 0, 4'b0101, STATUS_GRANULE_BLOCKED));
    wait_idle(5000, "faults for the fault log");
    wait_pclk(20);
    expect_irq(1'b1, "granule-blocked faults logged and the interrupt enabled");
    check_fault_log("granule blocked in the fault log");
    if (logged_statuses[STATUS_GRANULE_BLOCKED] - logged_before[STATUS_GRANULE_BLOCKED] != 2
        || logged_statuses[STATUS_OWNER_FAULT] - logged_before[STATUS_OWNER_FAULT] != 1)
      report_error($sformatf("fault log gave %0d entries of status 6 and %0d of status 2, expected 2 and 1",
                             logged_statuses[STATUS_GRANULE_BLOCKED] - logged_before[STATUS_GRANULE_BLOCKED],
                             logged_statuses[STATUS_OWNER_FAULT] - logged_before[STATUS_OWNER_FAULT]));
    wait_pclk(20);
    expect_irq(1'b0, "the fault log emptied");
    write_ctrl(1'b1, 1'b0);

    // CC off: the same requests pass in bypass, and nothing reads the ownership table
    phase = 4;
    power_down(1'b0);
    blocked_before = status_counts[STATUS_GRANULE_BLOCKED];
    blocked_round(1'b0, 1'b1, "blocked granules with CC off");
    large_round(large_index, 1'b0, "granules of a large page with CC off");
    void'(send_directed(owner_error, 0, 4'b0001, STATUS_BYPASS));
    void'(send_directed(read_only_hit, 0, 4'b0011, STATUS_PERMISSION_FAULT));
    void'(send_directed(mismatch, 0, 4'b0001, STATUS_BYPASS));
    wait_idle(5000, "faults with CC off");
    if (status_counts[STATUS_GRANULE_BLOCKED] != blocked_before)
      report_error("status granule blocked with CC off");
    check_fault_log("CC off");

    // after the power-up the ownership cache is empty: walks, then hits, with the same results
    phase = 5;
    power_up(1'b0);
    blocked_round(1'b1, 1'b0, "blocked granules after the power-up");
    blocked_round(1'b1, 1'b1, "blocked granules on a hit after the power-up");
    large_round(large_index, 1'b1, "granules of a large page after the power-up");
    large_round(large_index, 1'b1, "granules of a large page on hits after the power-up");
    void'(send_directed(owner_error, 0, 4'b0001, STATUS_BUS_ERROR));
    void'(send_directed(read_only_hit, 0, 4'b0011, STATUS_PERMISSION_FAULT));
    void'(send_directed(mismatch, 0, 4'b0001, STATUS_OWNER_FAULT));
    wait_idle(5000, "faults after the power-up");
    check_fault_log("after the power-up");
    if (directed_status.num() != 0)
      report_error($sformatf("%0d directed requests were never answered", directed_status.num()));
    final_checks();
  endtask

  // MAIN
  initial begin
    string name;
    int seed;
    longint watchdog_ns;
    error_count = 0;
    error_print_limit = 40;
    void'($value$plusargs("error_limit=%d", error_print_limit));
    verbose = $test$plusargs("verbose");
    cycle = 0;
    pclk_cycle = 0;
    core_reset_samples = 0;
    core_release_cycle = 0;
    reset_acted = 1'b0;
    apb_reset_samples = 0;
    last_out_ready_low = 0;
    timing_armed = 1'b0;
    presence_epoch = 0;
    clear_in_progress = 1'b0;
    driving = 1'b0;
    ingress_gap_percent = 0;
    tag_counter = 0;
    phase = 1;
    accepted_count = 0;
    result_count = 0;
    lost_count = 0;
    max_hit_latency = 0;
    timed_hits = 0;
    last_must_hit_accept = 0;
    phase_of_interest = 0;
    out_ready_percent = 100;
    out_ready_stall_left = 0;
    last_out_stalled = 1'b0;
    head_valid = 1'b0;
    total_reads = 0;
    page_reads = 0;
    latency_mode = 1;
    mem_ready_percent = 95;
    mem_ready_stall_left = 0;
    port_held = 1'b0;
    port_pace = 0;
    arbiter_armed = 1'b0;
    last_mem_stalled = 1'b0;
    orphan_drops_early = 0;
    orphan_drops_late = 0;
    max_latency_seen = 0;
    power_state = POWER_OFF;
    power_ack_next = 1'b0;
    power_rise_min = 8;
    power_rise_max = 80;
    power_fall_min = 8;
    power_fall_max = 80;
    power_handshakes = 0;
    power_withdrawn_answers = 0;
    in_monitor = 1'b0;
    ctrl_value = 0;
    expected_parity_count = 0;
    directed_count = 0;
    foreach (status_counts[i])
      status_counts[i] = 0;
    foreach (logged_statuses[i])
      logged_statuses[i] = 0;
    test_hold = 1'b0;
    ready_low_streak = 0;
    longest_ready_low = 0;
    first_accept_after_release = 0;
    mbist_done_seen = 1'b0;
    mbist_fail_seen = 1'b0;
    mbist_done_last = 1'b0;
    mbist_rises = 0;
    foreach (td_group_used[i])
      td_group_used[i] = 1'b0;
    alternate_active = 1'b0;
    mode = MODE_OFF;
    for (int id = 0; id < 16; id++) begin
      outstanding[id] = 1'b0;
      last_issue[id] = 0;
    end

    rst_n = 1'b0;
    presetn = 1'b0;
    in_valid = 1'b0;
    in_va = '0;
    in_tag = '0;
    in_td = '0;
    in_access = '0;
    out_ready = 1'b1;
    mem_req_ready = 1'b1;
    mem_rsp_valid = 1'b0;
    mem_rsp_id = '0;
    mem_rsp_data = '0;
    mem_rsp_err = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    pwr_cc_ack = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_start = 1'b0;

    name = "workload";
    void'($value$plusargs("test=%s", name));
    test_name = name;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    watchdog_ns = 600000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      begin
        #(watchdog_ns * 1.0);
        report_error($sformatf("watchdog: the run did not end within %0d ns", watchdog_ns));
        finish_bench();
      end
    join_none

    case (name)
      "workload": test_workload();
      "bypass": test_bypass();
      "faults": test_faults();
      "sharing": test_sharing();
      "inval": test_inval();
      "power": test_power();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "bist": test_bist();
      "backpressure": test_backpressure();
      "parity": test_parity();
      "blocked": test_blocked();
      default: report_error($sformatf("no test named %s", name));
    endcase

    $display("%t %s: %0d accepted, %0d results, %0d lost to resets, %0d sector reads, %0d timed hits",
             $realtime, name, accepted_count, result_count, lost_count, total_reads, timed_hits);
    finish_bench();
  end

endmodule
