// Four-state Icarus testbench for resets, power sequencing, scan shift and BIST of the netlist.
`timescale 1ns/1ps

// Icarus gets $isunknown wrong on a concatenation, and a reduction XOR is unknown exactly
// when some bit is.
`define UNKNOWN(value) ((^(value)) === 1'bx)

module otc_netlist_tb;

  // REGISTER OFFSETS
  localparam bit [11:0] ID_ADDRESS = 12'h000;
  localparam bit [11:0] CTRL_ADDRESS = 12'h004;
  localparam bit [11:0] STATUS_ADDRESS = 12'h008;
  localparam bit [11:0] OWN_BASE_ADDRESS = 12'h010;
  localparam bit [11:0] BIST_STATUS_ADDRESS = 12'h034;
  localparam bit [31:0] ID_VALUE = 32'h4F54_4303;

  // STATUS CODES
  localparam bit [2:0] STATUS_PASS = 3'd0;
  localparam bit [2:0] STATUS_BYPASS = 3'd1;

  // MEMORY MAP
  // The root table sits at address 0, the reset value of PT_ROOT_BASE, so the first request
  // after a core reset is answered before any APB write.
  localparam bit [43:0] TABLE_BASE = 44'h0001_0000;
  localparam bit [43:0] OWN_TABLE_BASE = 44'h8_0000_0000;
  localparam int REQUEST_TD = 5;
  localparam int PAGE_COUNT = 4;

  // PORTS
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic in_valid;
  wire in_ready;
  logic [47:0] in_va;
  logic [35:0] in_tag;
  logic [7:0] in_td;
  logic [3:0] in_access;
  wire out_valid;
  logic out_ready;
  wire [43:0] out_pa;
  wire [35:0] out_tag;
  wire [7:0] out_key;
  wire [2:0] out_status;
  wire mem_req_valid;
  logic mem_req_ready;
  wire [43:5] mem_req_addr;
  wire [3:0] mem_req_id;
  logic mem_rsp_valid;
  logic [3:0] mem_rsp_id;
  logic [255:0] mem_rsp_data;
  logic mem_rsp_err;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire pwr_cc_req;
  logic pwr_cc_ack;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic mbist_start;
  wire mbist_done;
  wire mbist_fail;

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

`ifdef REFERENCE_DUT
  // REFERENCE NETLIST
  // The same netlist on the same inputs, with its region never switched off.
  wire reference_in_ready;
  wire reference_out_valid;
  wire [43:0] reference_out_pa;
  wire [35:0] reference_out_tag;
  wire [7:0] reference_out_key;
  wire [2:0] reference_out_status;
  wire reference_mem_req_valid;
  wire [43:5] reference_mem_req_addr;
  wire [3:0] reference_mem_req_id;
  wire [31:0] reference_apb_prdata;
  wire reference_apb_pready;
  wire reference_apb_pslverr;
  wire reference_apb_irq;
  wire reference_pwr_cc_req;
  wire [7:0] reference_scan_out;
  wire reference_mbist_done;
  wire reference_mbist_fail;

  pastoral_otc reference_dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_valid(in_valid),
    .in_ready(reference_in_ready),
    .in_va(in_va),
    .in_tag(in_tag),
    .in_td(in_td),
    .in_access(in_access),
    .out_valid(reference_out_valid),
    .out_ready(out_ready),
    .out_pa(reference_out_pa),
    .out_tag(reference_out_tag),
    .out_key(reference_out_key),
    .out_status(reference_out_status),
    .mem_req_valid(reference_mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_addr(reference_mem_req_addr),
    .mem_req_id(reference_mem_req_id),
    .mem_rsp_valid(mem_rsp_valid),
    .mem_rsp_id(mem_rsp_id),
    .mem_rsp_data(mem_rsp_data),
    .mem_rsp_err(mem_rsp_err),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(reference_apb_prdata),
    .apb_pready(reference_apb_pready),
    .apb_pslverr(reference_apb_pslverr),
    .apb_irq(reference_apb_irq),
    .pwr_cc_req(reference_pwr_cc_req),
    .pwr_cc_ack(pwr_cc_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(reference_scan_out),
    .mbist_start(mbist_start),
    .mbist_done(reference_mbist_done),
    .mbist_fail(reference_mbist_fail)
  );
`endif

`ifdef NETLIST_HOOKS
  `include "netlist_hooks.svh"
`endif

  // SPECIFICATION FIGURES
  int hit_latency;
  int core_reset_cycles;
  int apb_reset_cycles;
  int ingress_open_cycles;
  int region_reset_cycles;
  int hits_per_kcycle;
  string test_name;
  string figure_file;
  bit random_start;
  bit verbose;

  // ERRORS
  int error_count;
  bit core_outputs_armed;
  bit apb_outputs_armed;
  longint cycle;

  // A run that reaches the limit ends there, so a spoiled netlist that stalls the pipeline does
  // not run on to the watchdog.
  localparam int ERROR_LIMIT = 1000;

  task automatic report_error(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR at %0t, cycle %0d: %s", $time, cycle, message);
    if (error_count == ERROR_LIMIT)
      finish();
  endtask

  task automatic finish();
    if (error_count == 0) begin
      $display("SIM PASS");
    end else begin
      $display("SIM FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #5 pclk = 1'b1;
      #5 pclk = 1'b0;
    end
  end

  // One process per clock samples and drives in a fixed order, after the cycle count has moved on.
  always @(posedge clk) begin
    cycle = cycle + 1;
    check_core_outputs();
    check_ports();
`ifdef NETLIST_HOOKS
    check_aon_registers();
    sample_macros();
`endif
    respond_sectors();
    drive_ingress();
    take_results();
  end

  always @(posedge clk)
    if (verbose && cycle % 100 == 0)
      $display("cycle %0d: pwr_cc_req %b ack %b in_ready %b", cycle, pwr_cc_req, pwr_cc_ack, in_ready);

  always @(posedge pclk) begin
    check_apb_outputs();
    check_apb_ports();
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // SPARSE MEMORY
  localparam int WORD_SLOTS = 256;
  bit [43:0] word_address [WORD_SLOTS];
  bit [63:0] word_value [WORD_SLOTS];
  int word_count;
  bit [43:0] next_table;

  function automatic bit [63:0] read_word(bit [43:0] address);
    for (int slot = 0; slot < word_count; slot++)
      if (word_address[slot] == address)
        return word_value[slot];
    return 64'd0;
  endfunction

  task automatic write_word(bit [43:0] address, bit [63:0] value);
    for (int slot = 0; slot < word_count; slot++) begin
      if (word_address[slot] == address) begin
        word_value[slot] = value;
        return;
      end
    end
    word_address[word_count] = address;
    word_value[word_count] = value;
    word_count++;
  endtask

  // A present non-leaf entry, made on first use.
  task automatic table_entry(bit [43:0] address, output bit [43:0] next);
    bit [63:0] entry;
    entry = read_word(address);
    if (entry[0]) begin
      next = {entry[43:12], 12'd0};
    end else begin
      next = next_table;
      next_table = next_table + 44'h1000;
      write_word(address, {20'd0, next[43:12], 12'd1});
    end
  endtask

  // PAGES
  bit [47:0] page_va [PAGE_COUNT];
  bit [43:16] page_ppn [PAGE_COUNT];
  bit [7:0] page_key [PAGE_COUNT];

  task automatic map_pages();
    bit [43:0] level0;
    bit [43:0] level1;
    bit [43:0] level2;
    bit [43:0] level3;
    next_table = TABLE_BASE;
    for (int page = 0; page < PAGE_COUNT; page++) begin
      page_va[page] = 48'h1234_5670_0000 + 48'(page) * 48'h1_0000;
      page_ppn[page] = 28'h00A_B000 + 28'(page) * 28'h11;
      page_key[page] = 8'h40 + 8'(page);
      table_entry(44'(REQUEST_TD) * 8, level0);
      table_entry(level0 + 44'(page_va[page][47:39]) * 8, level1);
      table_entry(level1 + 44'(page_va[page][38:30]) * 8, level2);
      table_entry(level2 + 44'(page_va[page][29:21]) * 8, level3);
      write_word(level3 + 44'(page_va[page][20:16]) * 8, {20'd0, page_ppn[page], 16'h0007});

      // private granule of the requester, so CC on passes with the granule's key
      write_word(OWN_TABLE_BASE + 44'(page_ppn[page]) * 8,
                 {46'd0, 2'd1, page_key[page], 8'(REQUEST_TD)});
    end
  endtask

  // SECTOR PORT RESPONDER
  // Reads are answered in order, a fixed number of cycles after they were taken.
  localparam int READ_LATENCY = 8;
  localparam int READ_SLOTS = 64;
  bit [43:5] read_address [READ_SLOTS];
  bit [3:0] read_id [READ_SLOTS];
  longint read_due [READ_SLOTS];
  int read_head;
  int read_tail;
  int read_total;

  // Functional ports mean nothing while test_mode is high.
  task automatic respond_sectors();
    if (test_mode !== 1'b0)
      return;
    if (rst_n === 1'b1 && mem_req_valid === 1'b1 && mem_req_ready === 1'b1) begin
      if (`UNKNOWN({mem_req_addr, mem_req_id}))
        report_error("unknown sector read address or ID");
      read_address[read_tail % READ_SLOTS] = mem_req_addr;
      read_id[read_tail % READ_SLOTS] = mem_req_id;
      read_due[read_tail % READ_SLOTS] = cycle + READ_LATENCY;
      read_tail++;
      read_total++;
    end

    if (read_head != read_tail && read_due[read_head % READ_SLOTS] <= cycle) begin
      bit [255:0] data;
      for (int word = 0; word < 4; word++)
        data[64 * word +: 64] = read_word({read_address[read_head % READ_SLOTS], 5'd0} + 44'(word) * 8);
      mem_rsp_valid <= 1'b1;
      mem_rsp_id <= read_id[read_head % READ_SLOTS];
      mem_rsp_data <= data;
      read_head++;
    end else begin
      mem_rsp_valid <= 1'b0;
    end
  endtask

  // POWER MANAGER
  // VDD_CC follows the request, and the acknowledge follows the supply.
  localparam int SUPPLY_CYCLES = 20;
  localparam int ACK_CYCLES = 10;
  int power_ups;
  int power_downs;

  // It follows the request only once the core reset has acted on it.
  task automatic power_manager();
    wait (core_outputs_armed);
    forever begin
      wait (pwr_cc_req === 1'b1);
      wait_cycles(SUPPLY_CYCLES);
`ifdef NETLIST_HOOKS
      region_on();
`endif
      power_ups++;
      wait_cycles(ACK_CYCLES);
      pwr_cc_ack <= 1'b1;

      wait (pwr_cc_req === 1'b0);
      wait_cycles(SUPPLY_CYCLES);
`ifdef NETLIST_HOOKS
      region_off();
`endif
      power_downs++;
      wait_cycles(ACK_CYCLES);
      pwr_cc_ack <= 1'b0;
    end
  endtask

  // APB MASTER
  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] write_data,
                              output bit [31:0] read_data, output bit error);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > 200) begin
        report_error($sformatf("APB transfer at %h never ends", address));
        break;
      end
    end
    if (`UNKNOWN({apb_prdata, apb_pslverr}))
      report_error($sformatf("unknown APB response at %h", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    if (verbose)
      $display("cycle %0d: APB %s %h data %h error %b", cycle, write ? "write" : "read", address, write ? write_data : apb_prdata, apb_pslverr);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // The register bank refuses transfers for a while after a core reset, so a transfer is
  // repeated until it is served.
  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] write_data, output bit [31:0] read_data);
    bit error;
    for (int attempt = 0; attempt < 50; attempt++) begin
      apb_transfer(write, address, write_data, read_data, error);
      if (!error)
        return;
    end
    report_error($sformatf("APB transfer at %h still fails", address));
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
  endtask

  task automatic apb_poll(bit [11:0] address, bit [31:0] mask, bit [31:0] value, int limit, string what);
    bit [31:0] data;
    longint deadline;
    deadline = cycle + limit;
    forever begin
      apb_read(address, data);
      if ((data & mask) == value)
        return;
      if (cycle > deadline) begin
        report_error($sformatf("%s: register %h still reads %h", what, address, data));
        return;
      end
    end
  endtask

  // CONTROL OUTPUTS
  // Checked in every cycle from the time the core reset has acted, or the APB reset has been
  // released. In the core reset no port may offer a transfer.

  task automatic check_core_outputs();
    if (core_outputs_armed && rst_n === 1'b0 && (in_ready !== 1'b0 || out_valid !== 1'b0 || mem_req_valid !== 1'b0))
      report_error($sformatf("in core reset: in_ready %b out_valid %b mem_req_valid %b", in_ready, out_valid, mem_req_valid));
    if (core_outputs_armed) begin
      if (`UNKNOWN({in_ready, out_valid, mem_req_valid, pwr_cc_req, mbist_done, mbist_fail}))
        report_error($sformatf("unknown control output: in_ready %b out_valid %b mem_req_valid %b pwr_cc_req %b mbist_done %b mbist_fail %b",
                               in_ready, out_valid, mem_req_valid, pwr_cc_req, mbist_done, mbist_fail));
      if (out_valid === 1'b1 && `UNKNOWN({out_pa, out_tag, out_key, out_status}))
        report_error("unknown result fields with out_valid");
    end
  endtask

  task automatic check_apb_outputs();
    if (apb_outputs_armed && `UNKNOWN({apb_pready, apb_pslverr, apb_irq}))
      report_error($sformatf("unknown APB output: pready %b pslverr %b irq %b", apb_pready, apb_pslverr, apb_irq));
  endtask

  // POWER PHASES
  // The phase follows the supply, the handshake and the sequencer's own registers, so every
  // cycle of the power sequence, the tag clear and the clamp release among them, is counted in
  // exactly one phase.
  localparam int PHASE_COUNT = 8;
  localparam int PHASE_OFF = 0;
  localparam int PHASE_REQUEST = 1;
  localparam int PHASE_REGION_RESET = 2;
  localparam int PHASE_TAG_CLEAR = 3;
  localparam int PHASE_CLAMP_RELEASE = 4;
  localparam int PHASE_ON = 5;
  localparam int PHASE_POWER_DOWN = 6;
  localparam int PHASE_OFF_AGAIN = 7;
  localparam int CLAMP_RELEASE_CYCLES = 16;  // twice the pipeline depth
  string phase_name [PHASE_COUNT] = '{"off", "power request", "region reset", "tag clear",
                                      "clamp release", "on", "power-down", "off again"};
  string phase_region [PHASE_COUNT] = '{"off", "off", "on, in reset", "on, clamped",
                                        "on", "on", "clamped, then off", "off"};
  int phase = -1;
  longint phase_start [PHASE_COUNT];
  int phase_cycles [PHASE_COUNT];
  int phase_register_unknowns [PHASE_COUNT];
  int phase_shared_unknowns [PHASE_COUNT];
  int phase_port_unknowns [PHASE_COUNT];
  int phase_hits [PHASE_COUNT];
  int phase_latency_min [PHASE_COUNT];
  int phase_latency_max [PHASE_COUNT];
  int phase_throughput [PHASE_COUNT];
  bit power_down_started;

  always @(posedge clk)
    if (phase >= 0)
      phase_cycles[phase]++;

  task automatic enter_phase(int next);
    phase = next;
    phase_start[next] = cycle;
  endtask

  // PORTS
  // In the power run every output is checked in every cycle, data included.
  bit port_check_armed;
  int port_unknown_cycles;

  task automatic port_unknown(string message);
    if (phase >= 0)
      phase_port_unknowns[phase]++;
    if (port_unknown_cycles++ < 3)
      report_error(message);
  endtask

  task automatic check_ports();
    string names;
    if (!port_check_armed)
      return;
    if (!`UNKNOWN({in_ready, out_valid, out_pa, out_tag, out_key, out_status, mem_req_valid, mem_req_addr,
                   mem_req_id, pwr_cc_req, scan_out, mbist_done, mbist_fail}))
      return;
    names = "";
    if (`UNKNOWN({in_ready, out_valid, mem_req_valid, pwr_cc_req, mbist_done, mbist_fail}))
      names = {names, $sformatf(" in_ready %b out_valid %b mem_req_valid %b pwr_cc_req %b mbist_done %b mbist_fail %b",
                                in_ready, out_valid, mem_req_valid, pwr_cc_req, mbist_done, mbist_fail)};
    if (`UNKNOWN({out_pa, out_tag, out_key, out_status}))
      names = {names, $sformatf(" out_pa %h out_tag %h out_key %h out_status %b", out_pa, out_tag, out_key, out_status)};
    if (`UNKNOWN({mem_req_addr, mem_req_id}))
      names = {names, $sformatf(" mem_req_addr %h mem_req_id %h", mem_req_addr, mem_req_id)};
`ifdef NETLIST_HOOKS
    for (int index = 0; index < CHAIN_COUNT; index++)
      if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1)
        names = {names, $sformatf(" scan_out[%0d] (chain %0d ends in %s)", index, index, chain_last[index])};
`endif
    port_unknown({"unknown at a port:", names});
  endtask

  task automatic check_apb_ports();
    if (port_check_armed && `UNKNOWN({apb_prdata, apb_pready, apb_pslverr, apb_irq}))
      port_unknown($sformatf("unknown at an APB port: prdata %h pready %b pslverr %b irq %b",
                             apb_prdata, apb_pready, apb_pslverr, apb_irq));
  endtask

  // ALWAYS-ON STATE
  bit aon_check_armed;
  int aon_unknown_cycles;

`ifdef NETLIST_HOOKS
  // Registers that are also unknown in the reference took the unknown from elsewhere (the
  // macro model reads X while its enable is low), not from the region. The power run fails on
  // those too, and counts them apart.
  task automatic check_aon_registers();
    int count;
    if (!aon_check_armed || !aon_registers_unknown())
      return;
`ifdef REFERENCE_DUT
    count = region_unknowns(aon_unknown_cycles < 3 ? 10 : 0);
`else
    count = 1;
    if (aon_unknown_cycles < 3)
      report_aon_unknown(10);
`endif
    if (count > 0) begin
      if (aon_unknown_cycles < 3)
        report_error($sformatf("%0d always-on registers unknown", count));
      aon_unknown_cycles++;
      if (phase >= 0)
        phase_register_unknowns[phase]++;
    end else if (phase >= 0) begin
      phase_shared_unknowns[phase]++;
    end
  endtask
`endif

  // REQUESTS
  // A request's tag is its index in these tables.
  localparam int TAG_SLOTS = 4096;
  bit [43:0] expect_pa [TAG_SLOTS];
  bit [2:0] expect_status [TAG_SLOTS];
  bit [7:0] expect_key [TAG_SLOTS];
  bit expect_hit [TAG_SLOTS];
  bit answered [TAG_SLOTS];
  bit accepted [TAG_SLOTS];
  longint accept_cycle [TAG_SLOTS];
  longint result_cycle [TAG_SLOTS];
  int accept_phase [TAG_SLOTS];
  int latency [TAG_SLOTS];
  int tag_count;
  bit cc_expected;
  int send_queue [$];
  int hit_count;
  int hits_expected;

  task automatic queue_request(int page, bit hit);
    int tag;
    if (tag_count == TAG_SLOTS) begin
      report_error("more requests than the bench has tags");
      return;
    end
    tag = tag_count++;
    expect_pa[tag] = {page_ppn[page], page_va[page][15:0]};
    expect_status[tag] = cc_expected ? STATUS_PASS : STATUS_BYPASS;
    expect_key[tag] = cc_expected ? page_key[page] : 8'd0;
    expect_hit[tag] = hit;
    hits_expected += hit;
    answered[tag] = 1'b0;
    accepted[tag] = 1'b0;
    send_queue.push_back(tag);
  endtask

  function automatic int page_of(int tag);
    for (int page = 0; page < PAGE_COUNT; page++)
      if (expect_pa[tag][43:16] == page_ppn[page])
        return page;
    return 0;
  endfunction

  task automatic drive_ingress();
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      accept_cycle[in_tag] = cycle;
      accept_phase[in_tag] = phase;
      accepted[in_tag] = 1'b1;
      void'(send_queue.pop_front());
    end
    if (send_queue.size() > 0) begin
      int tag;
      tag = send_queue[0];
      in_valid <= 1'b1;
      in_va <= page_va[page_of(tag)] | 48'(tag);
      in_tag <= 36'(tag);
      in_td <= 8'(REQUEST_TD);
      in_access <= 4'b0001;
    end else begin
      in_valid <= 1'b0;
    end
  endtask

  // The va's low bits carry the tag, so the expected address takes them too.
  task automatic take_results();
    if (test_mode !== 1'b0 || !core_outputs_armed)
      return;
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      int tag;
      tag = out_tag;
      if (tag >= tag_count || answered[tag]) begin
        report_error($sformatf("result for tag %0d that is not pending", tag));
      end else begin
        answered[tag] = 1'b1;
        result_cycle[tag] = cycle;
        latency[tag] = cycle - 1 - accept_cycle[tag];
        if (out_pa !== (expect_pa[tag] | 44'(tag)) || out_status !== expect_status[tag] || out_key !== expect_key[tag])
          report_error($sformatf("tag %0d: pa %h status %0d key %h, expected pa %h status %0d key %h", tag,
                                 out_pa, out_status, out_key, expect_pa[tag] | 44'(tag), expect_status[tag], expect_key[tag]));
        if (expect_hit[tag]) begin
          hit_count++;
          if (accept_phase[tag] >= 0) begin
            int hit_phase;
            hit_phase = accept_phase[tag];
            if (phase_hits[hit_phase] == 0 || latency[tag] < phase_latency_min[hit_phase])
              phase_latency_min[hit_phase] = latency[tag];
            if (phase_hits[hit_phase] == 0 || latency[tag] > phase_latency_max[hit_phase])
              phase_latency_max[hit_phase] = latency[tag];
            phase_hits[hit_phase]++;
          end
          if (latency[tag] != hit_latency) begin
            report_error($sformatf("tag %0d: hit latency %0d cycles, expected %0d", tag, latency[tag], hit_latency));
          end
        end
      end
    end
  endtask

  task automatic wait_answers(int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    forever begin
      bit all;
      all = send_queue.size() == 0;
      for (int tag = 0; tag < tag_count; tag++)
        all = all && answered[tag];
      if (all)
        return;
      if (cycle > deadline) begin
        report_error($sformatf("%s: requests not answered within %0d cycles", what, limit));
        return;
      end
      wait_cycles(1);
    end
  endtask

  // One request per page that walks, then one hit per page.
  task automatic traffic(string what, bit first_misses);
    int first_tag;
    int latency_seen;
    for (int page = 0; page < PAGE_COUNT; page++)
      queue_request(page, !first_misses);
    wait_answers(3000, what);
    first_tag = tag_count;
    for (int page = 0; page < PAGE_COUNT; page++)
      queue_request(page, 1'b1);
    wait_answers(200, what);
    latency_seen = latency[first_tag];
    $display("%s: %0d requests answered, hit latency %0d cycles", what, tag_count, latency_seen);
  endtask

  // SUSTAINED HITS
  // Back-to-back hits over the mapped pages. The figure is the number of results taken in a
  // window of 1000 cycles that opens after the first 100 results.
  localparam int STREAM_HITS = 1200;
  localparam int WINDOW_SKIP = 100;
  localparam int WINDOW_CYCLES = 1000;

  task automatic sustained_hits(string what, int figure_phase);
    int first_tag;
    longint window_start;
    int per_kcycle;
    first_tag = tag_count;
    for (int index = 0; index < STREAM_HITS; index++)
      queue_request(index % PAGE_COUNT, 1'b1);
    wait_answers(STREAM_HITS + 1000, what);
    per_kcycle = 0;
    window_start = result_cycle[first_tag + WINDOW_SKIP];
    for (int tag = first_tag; tag < tag_count; tag++)
      if (answered[tag] && result_cycle[tag] >= window_start && result_cycle[tag] < window_start + WINDOW_CYCLES)
        per_kcycle++;
    phase_throughput[figure_phase] = per_kcycle;
    $display("%s: %0d hits sent back to back, %0d results in %0d cycles", what, STREAM_HITS, per_kcycle, WINDOW_CYCLES);
    if (per_kcycle != hits_per_kcycle)
      report_error($sformatf("%s: %0d hits per %0d cycles, the specification gives %0d", what, per_kcycle, WINDOW_CYCLES, hits_per_kcycle));
  endtask

  // RESETS
  longint core_release_cycle;

  // Both reset pins are held for the specification's minimum and change between edges.
  task automatic reset_both();
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk);
        core_outputs_armed = 1'b1;
        repeat (core_reset_cycles - 4) @(posedge clk);
        #0.3 rst_n = 1'b1;
        core_release_cycle = cycle;
      end
      begin
        repeat (apb_reset_cycles) @(posedge pclk);
        #2 presetn = 1'b1;
        apb_outputs_armed = 1'b1;
      end
    join
  endtask

  // SEQUENCER POLARITY
  // Synthesis may keep a register inverted behind its QN output, so the clamp-enable and
  // region-reset registers are read against the values that the core reset gives them.
  bit clamp_inverted;
  bit region_reset_inverted;

  task automatic learn_sequencer_polarity();
`ifdef NETLIST_HOOKS
    if (`UNKNOWN({sequencer_clamp, sequencer_region_reset}))
      report_error("the clamp-enable or region-reset register is unknown in the core reset");
    clamp_inverted = sequencer_clamp === 1'b0;
    region_reset_inverted = sequencer_region_reset === 1'b0;
`endif
  endtask

  function automatic bit clamps_closed();
`ifdef NETLIST_HOOKS
    return (sequencer_clamp ^ clamp_inverted) === 1'b1;
`else
    return 1'b1;
`endif
  endfunction

  function automatic bit region_held_in_reset();
`ifdef NETLIST_HOOKS
    return (sequencer_region_reset ^ region_reset_inverted) === 1'b1;
`else
    return 1'b1;
`endif
  endfunction

  // The core reset has acted once the synchronizer and one more edge have passed.
  task automatic region_off_after_reset();
    wait_cycles(6);
    learn_sequencer_polarity();
`ifdef NETLIST_HOOKS
    region_off();
`endif
    aon_check_armed = test_name == "power";
  endtask

  task automatic power_up();
    apb_write(CTRL_ADDRESS, 32'h1);
    apb_poll(STATUS_ADDRESS, 32'h3, 32'h1, 6000, "power-up");
  endtask

  task automatic power_down();
    apb_write(CTRL_ADDRESS, 32'h0);
    apb_poll(STATUS_ADDRESS, 32'h3, 32'h0, 2000, "power-down");
  endtask

  // TESTS
  // reset: four-state start, both resets at their minimum, then the first request after the clear.
  task automatic test_reset();
    longint opened;
    bit [31:0] data;

    fork
      reset_both();
      region_off_after_reset();
    join

    // The request waits at the port from the release on, so it is taken in the first cycle
    // that in_ready is high. Ingress must stay shut for the clear and the quiet period.
    queue_request(0, 1'b0);
    wait (accepted[0]);
    opened = accept_cycle[0] - core_release_cycle;
    $display("reset: ingress opened at the %0dth edge after the core reset was released", opened);
    if (opened < ingress_open_cycles)
      report_error($sformatf("ingress opened %0d cycles after release, before the %0d of the clear", opened, ingress_open_cycles));
    wait_answers(2000, "first request after the clear");
    queue_request(0, 1'b1);
    wait_answers(200, "hit after the clear");
    $display("reset: first request answered, hit latency %0d cycles", latency[1]);

    apb_read(ID_ADDRESS, data);
    if (data !== ID_VALUE)
      report_error($sformatf("ID reads %h", data));
  endtask

  // power: VDD_CC off, on, off, with the region unknown while off.
  // While the supply is off, the hooks force every output net of the region's cells and every
  // macro read port to X, and set its registers and words to X. At power-up the forces are
  // released with registers and words still X, so the region starts unknown and only its own
  // reset and the tag clear can make it known again. The reference netlist runs beside it on
  // the same inputs with its region never switched off.
  localparam int BURST_HITS = 16;

  task automatic track_phases();
`ifdef NETLIST_HOOKS
    enter_phase(PHASE_OFF);
    wait (pwr_cc_req === 1'b1);
    enter_phase(PHASE_REQUEST);
    wait (power_ups == 1);
    enter_phase(PHASE_REGION_RESET);
    while (region_held_in_reset())
      @(posedge clk);
    enter_phase(PHASE_TAG_CLEAR);
    while (clamps_closed())
      @(posedge clk);
    enter_phase(PHASE_CLAMP_RELEASE);
    wait_cycles(CLAMP_RELEASE_CYCLES);
    enter_phase(PHASE_ON);
    wait (power_down_started);
    enter_phase(PHASE_POWER_DOWN);
    wait (power_downs == 1 && pwr_cc_ack === 1'b0);
    enter_phase(PHASE_OFF_AGAIN);
`endif
  endtask

  task automatic power_phase_table();
    int file;
    string line;
    string latency_text;
    string throughput_text;
    if (figure_file == "") begin
      report_error("no +figure_file for the phase table");
      return;
    end
    file = $fopen(figure_file, "w");
    if (file == 0) begin
      report_error($sformatf("cannot write %s", figure_file));
      return;
    end
    line = $sformatf("%-14s %-18s %7s %6s %12s %20s %18s %14s", "phase", "region", "cycles", "hits",
                     "hit latency", "hits per 1000 cycles", "unknown registers", "unknown ports");
    $display("power: %s", line);
    $fdisplay(file, "%s", line);
    for (int index = 0; index < PHASE_COUNT; index++) begin
      if (phase_hits[index] == 0)
        latency_text = "-";
      else if (phase_latency_min[index] == phase_latency_max[index])
        latency_text = $sformatf("%0d", phase_latency_min[index]);
      else
        latency_text = $sformatf("%0d to %0d", phase_latency_min[index], phase_latency_max[index]);
      if (phase_throughput[index] < 0)
        throughput_text = "-";
      else
        throughput_text = $sformatf("%0d", phase_throughput[index]);
      line = $sformatf("%-14s %-18s %7d %6d %12s %20s %18d %14d", phase_name[index], phase_region[index],
                       phase_cycles[index], phase_hits[index], latency_text, throughput_text,
                       phase_register_unknowns[index] + phase_shared_unknowns[index], phase_port_unknowns[index]);
      $display("power: %s", line);
      $fdisplay(file, "%s", line);
    end
    $fclose(file);
  endtask

  task automatic test_power();
`ifdef NETLIST_HOOKS
    for (int index = 0; index < PHASE_COUNT; index++)
      phase_throughput[index] = -1;
    fork
      reset_both();
      region_off_after_reset();
    join
    port_check_armed = 1'b1;
    fork
      track_phases();
    join_none

    traffic("off", 1'b1);
    sustained_hits("off", PHASE_OFF);
    apb_write(OWN_BASE_ADDRESS, 32'(OWN_TABLE_BASE >> 12));

    // Bypass hits go on while the region comes up unknown behind its clamps.
    fork
      power_up();
      begin
        wait (power_ups == 1);
        for (int index = 0; index < BURST_HITS; index++)
          queue_request(index % PAGE_COUNT, 1'b1);
      end
    join
    wait_answers(200, "region reset");
    for (int tag = 0; tag < tag_count; tag++)
      if (accept_phase[tag] == PHASE_TAG_CLEAR || accept_phase[tag] == PHASE_CLAMP_RELEASE)
        report_error($sformatf("tag %0d was taken in phase %s, while ingress must be stopped", tag, phase_name[accept_phase[tag]]));
    if (phase_hits[PHASE_REGION_RESET] != BURST_HITS)
      report_error($sformatf("%0d of the %0d hits sent during the region reset were taken in it",
                             phase_hits[PHASE_REGION_RESET], BURST_HITS));
    cc_expected = 1'b1;
    $display("on: CC on at cycle %0d", cycle);
    traffic("on", 1'b1);
    sustained_hits("on", PHASE_ON);

    power_down_started = 1'b1;
    power_down();
    cc_expected = 1'b0;
    wait (power_downs == 1 && pwr_cc_ack === 1'b0);
    $display("off: region off again at cycle %0d", cycle);
    traffic("off again", 1'b0);
    sustained_hits("off again", PHASE_OFF_AGAIN);

    if (power_ups != 1 || power_downs != 1)
      report_error($sformatf("%0d power-ups and %0d power-downs, expected one each", power_ups, power_downs));
    if (aon_macro_unknown_words() != 0)
      report_error($sformatf("%0d unknown words in the always-on macros", aon_macro_unknown_words()));
    if (phase != PHASE_OFF_AGAIN)
      report_error($sformatf("the power sequence ended in phase %0d, not in off again", phase));
    for (int index = 0; index < PHASE_COUNT; index++) begin
      if (phase_cycles[index] == 0)
        report_error($sformatf("phase %s never ran", phase_name[index]));
      if (phase_shared_unknowns[index] != 0)
        report_error($sformatf("phase %s had %0d cycles with an always-on register unknown in both netlists",
                               phase_name[index], phase_shared_unknowns[index]));
    end
    if (phase_cycles[PHASE_REGION_RESET] < region_reset_cycles)
      report_error($sformatf("the region reset phase lasted %0d cycles, less than the specification's %0d",
                             phase_cycles[PHASE_REGION_RESET], region_reset_cycles));
    for (int index = 0; index < PHASE_COUNT; index++)
      if ((index == PHASE_OFF || index == PHASE_ON || index == PHASE_OFF_AGAIN) && phase_throughput[index] != hits_per_kcycle)
        report_error($sformatf("phase %s: no throughput figure equal to the specification's", phase_name[index]));
    $display("power: %0d region outputs forced unknown while off, %0d cycles with an unknown from the region in the %0d always-on registers, %0d cycles with an unknown port",
             REGION_OUTPUT_COUNT, aon_unknown_cycles, AON_REGISTER_COUNT, port_unknown_cycles);
    power_phase_table();
`ifdef REFERENCE_DUT
    report_reference_unknown(20);
`endif
`else
    report_error("the power test needs the netlist hooks");
`endif
  endtask

  // scan: shift a pattern with a single marker through every chain.
  localparam int PATTERN_BITS = 32;
  localparam bit [PATTERN_BITS-1:0] PATTERN = 32'b0000_0000_0000_0001_0000_0000_1100_1100;


  task automatic test_scan();
`ifdef NETLIST_HOOKS
    bit request;
    bit clamp;
    bit region_reset;
    bit request_port;
    int changes;
    int net_changes;
    logic last_net;

    fork
      reset_both();
      region_off_after_reset();
    join
    power_up();

    // R10: the request, clamp-enable and region-reset registers hold while test_mode is high.
    // The region's reset net also takes the core reset, whose synchronizer shifts, so its
    // changes are counted and shown.
    wait_cycles(1);
    request = sequencer_request;
    clamp = sequencer_clamp;
    region_reset = sequencer_region_reset;
    request_port = pwr_cc_req;
    if (request_port !== 1'b1)
      report_error("pwr_cc_req is not high before test_mode rises");
    test_mode <= 1'b1;
    core_outputs_armed = 1'b0;
    apb_outputs_armed = 1'b0;
    changes = 0;
    net_changes = 0;
    fork
      begin
        wait_cycles(4);
        scan_en <= 1'b1;
        wait_cycles(1);
        fork
          shift_chain(0);
          shift_chain(1);
          shift_chain(2);
          shift_chain(3);
          shift_chain(4);
          shift_chain(5);
          shift_chain(6);
          shift_chain(7);
        join
        scan_en <= 1'b0;
        wait_cycles(4);
        test_mode <= 1'b0;
        wait_cycles(1);
      end
      begin
        wait (test_mode === 1'b1);
        while (test_mode === 1'b1) begin
          @(posedge clk);
          if (sequencer_request !== request || sequencer_clamp !== clamp || sequencer_region_reset !== region_reset
              || pwr_cc_req !== request_port) begin
            changes++;
            if (changes == 1)
              report_error($sformatf("sequencer register moved in test mode: request %b clamp %b region reset %b pwr_cc_req %b",
                                     sequencer_request, sequencer_clamp, sequencer_region_reset, pwr_cc_req));
          end
          net_changes += region_reset_net !== last_net;
          last_net = region_reset_net;
        end
      end
    join
    if (REGION_RESET_NET)
      $display("scan: the region reset net changed %0d times in test mode", net_changes);
    $display("scan: request, clamp-enable and region-reset registers and pwr_cc_req held in test mode");
`else
    report_error("the scan test needs the netlist hooks");
`endif
  endtask

  // The pattern bit driven before edge e shows at scan_out before edge e + length. The
  // measured length is the offset at which the whole pattern, marker included, is seen.
  localparam int MAX_SHIFT_EDGES = 4096;

  task automatic shift_chain(int index);
`ifdef NETLIST_HOOKS
    int length;
    int edges;
    int measured;
    logic seen [MAX_SHIFT_EDGES];
    length = chain_length[index];
    edges = length + PATTERN_BITS;
    if (edges >= MAX_SHIFT_EDGES) begin
      report_error($sformatf("chain %0d is longer than the bench allows", index));
      edges = MAX_SHIFT_EDGES - 1;
    end

    scan_in[index] <= PATTERN[0];
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      if (chain_on_pclk[index])
        @(posedge pclk);
      else
        @(posedge clk);
      seen[edge_index] = scan_out[index] ^ chain_inverts[index];
      scan_in[index] <= edge_index < PATTERN_BITS ? PATTERN[edge_index] : 1'b0;
    end

    measured = -1;
    for (int offset = 0; offset + PATTERN_BITS <= edges && measured < 0; offset++) begin
      bit match;
      match = 1'b1;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
        if (seen[offset + 1 + bit_index] !== PATTERN[bit_index])
          match = 1'b0;
      if (match)
        measured = offset;
    end

    if (measured != length)
      report_error($sformatf("chain %0d: pattern seen after %0d edges, expected after %0d (the chain's length)", index, measured, length));
    else
      $display("scan: chain %0d shifted the pattern through %0d registers", index, measured);

`endif
  endtask

  // bist: March C- on all eight macros with CC on, then a request through the cleared caches.
  // Every access at each macro's own pins is counted while BIST runs, which shows that the
  // test reached all eight through their BIST multiplexers.
  localparam int MARCH_READS = 10;                // March C- on both backgrounds
  localparam int MARCH_WRITES = 10;
  bit macro_sampling;
  int macro_reads [8][256];
  int macro_writes [8][256];
  int macro_unknown_access [8];

  task automatic sample_macros();
`ifdef NETLIST_HOOKS
    logic [9:0] access;
    if (!macro_sampling)
      return;
    for (int index = 0; index < MACRO_COUNT; index++) begin
      access = macro_access(index);
      if (access[9] === 1'b1 && !`UNKNOWN(access[8:0])) begin
        if (access[8])
          macro_writes[index][access[7:0]]++;
        else
          macro_reads[index][access[7:0]]++;
      end else if (access[9] !== 1'b0) begin
        macro_unknown_access[index]++;
      end
    end
`endif
  endtask

  task automatic bist_macro_table(bit [31:0] status);
`ifdef NETLIST_HOOKS
    int file;
    string line;
    int fewest_reads;
    int fewest_writes;
    bit macro_failed;
    if (figure_file == "") begin
      report_error("no +figure_file for the macro table");
      return;
    end
    file = $fopen(figure_file, "w");
    if (file == 0) begin
      report_error($sformatf("cannot write %s", figure_file));
      return;
    end
    line = $sformatf("%-4s %-32s %-6s %11s %12s %4s %7s %7s", "bit", "macro", "domain", "reads/word", "writes/word", "run", "failed", "result");
    $display("bist: %s", line);
    $fdisplay(file, "%s", line);
    for (int index = 0; index < MACRO_COUNT; index++) begin
      fewest_reads = macro_reads[index][0];
      fewest_writes = macro_writes[index][0];
      for (int word = 1; word < 256; word++) begin
        if (macro_reads[index][word] < fewest_reads)
          fewest_reads = macro_reads[index][word];
        if (macro_writes[index][word] < fewest_writes)
          fewest_writes = macro_writes[index][word];
      end
      macro_failed = status[index] !== 1'b0 || status[8 + index] !== 1'b1 || fewest_reads < MARCH_READS
                     || fewest_writes < MARCH_WRITES || macro_unknown_access[index] != 0;
      line = $sformatf("%-4d %-32s %-6s %11d %12d %4b %7b %7s", index, macro_name[index],
                       macro_in_region[index] ? "PD_CC" : "AON", fewest_reads, fewest_writes,
                       status[8 + index], status[index], macro_failed ? "FAIL" : "pass");
      $display("bist: %s", line);
      $fdisplay(file, "%s", line);
      if (status[index] !== 1'b0)
        report_error($sformatf("BIST failed on %s", macro_name[index]));
      if (status[8 + index] !== 1'b1)
        report_error($sformatf("BIST did not run on %s", macro_name[index]));
      if (fewest_reads < MARCH_READS || fewest_writes < MARCH_WRITES)
        report_error($sformatf("%s: a word was read %0d and written %0d times by BIST, March C- needs %0d and %0d",
                               macro_name[index], fewest_reads, fewest_writes, MARCH_READS, MARCH_WRITES));
      if (macro_unknown_access[index] != 0)
        report_error($sformatf("%s: %0d cycles with an unknown enable, write enable or address during BIST",
                               macro_name[index], macro_unknown_access[index]));
    end
    $fclose(file);
`else
    report_error("the BIST test needs the netlist hooks");
`endif
  endtask

  task automatic test_bist();
    bit [31:0] status;
    longint start_cycle;
    longint deadline;

    fork
      reset_both();
      region_off_after_reset();
    join
    apb_write(OWN_BASE_ADDRESS, 32'(OWN_TABLE_BASE >> 12));
    power_up();
    cc_expected = 1'b1;

    start_cycle = cycle;
    macro_sampling = 1'b1;
    mbist_start <= 1'b1;
    wait_cycles(10);
    mbist_start <= 1'b0;
    // Both pins are read at a clock edge, where they have settled.
    deadline = cycle + 40000;
    do
      @(posedge clk);
    while (mbist_done !== 1'b1 && cycle < deadline);
    macro_sampling = 1'b0;
    if (mbist_done !== 1'b1)
      report_error("mbist_done never rose");
    $display("bist: done after %0d cycles, mbist_fail %b", cycle - start_cycle, mbist_fail);
    if (mbist_fail !== 1'b0)
      report_error($sformatf("mbist_fail is %b", mbist_fail));

    apb_read(BIST_STATUS_ADDRESS, status);
    $display("bist: BIST_STATUS %h (failed %b, run %b, done %b)", status, status[7:0], status[15:8], status[16]);
    if (status[7:0] !== 8'h00 || status[15:8] !== 8'hFF || status[16] !== 1'b1)
      report_error($sformatf("BIST_STATUS reads %h, expected failed 00, run FF, done 1", status));
    bist_macro_table(status);

    apb_poll(STATUS_ADDRESS, 32'h18, 32'h0, 3000, "BIST and clear");
    traffic("after BIST", 1'b1);
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 0);
    cycle = 0;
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

    if (!$value$plusargs("test=%s", test_name)
        || !$value$plusargs("hit_latency=%d", hit_latency)
        || !$value$plusargs("core_reset_cycles=%d", core_reset_cycles)
        || !$value$plusargs("apb_reset_cycles=%d", apb_reset_cycles)
        || !$value$plusargs("ingress_open_cycles=%d", ingress_open_cycles)
        || !$value$plusargs("region_reset_cycles=%d", region_reset_cycles)
        || !$value$plusargs("hits_per_kcycle=%d", hits_per_kcycle)) begin
      $display("SIM FAIL: +test and the specification's figures are needed");
      $finish;
    end
    if (!$value$plusargs("figure_file=%s", figure_file))
      figure_file = "";
    random_start = $test$plusargs("random_start");
    verbose = $test$plusargs("verbose");
`ifdef NETLIST_HOOKS
    if (random_start)
      randomize_registers();
`ifdef REFERENCE_DUT
    copy_registers_to_reference();
`endif
`endif
    map_pages();

    fork
      power_manager();
    join_none

    if (test_name == "reset")
      test_reset();
    else if (test_name == "power")
      test_power();
    else if (test_name == "scan")
      test_scan();
    else if (test_name == "bist")
      test_bist();
    else
      report_error($sformatf("no test %s", test_name));
    wait_cycles(20);
    if (hit_count != hits_expected)
      report_error($sformatf("%0d hits timed, expected %0d", hit_count, hits_expected));
    $display("%s: %0d cycles, %0d sector reads, %0d hits timed", test_name, cycle, read_total, hit_count);
    finish();
  end

  // WATCHDOG
  localparam int WATCHDOG_CYCLES = 40000;

  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    report_error($sformatf("watchdog: the test did not end within %0d cycles", WATCHDOG_CYCLES));
    finish();
  end

endmodule
