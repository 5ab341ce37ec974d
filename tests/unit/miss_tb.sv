// Unit testbench of the miss queue, both walkers, the page-walk cache and the sector port.
`timescale 1ps / 1ps

module miss_tb;
  import otc_pkg::*;

  parameter int MQ_DEPTH = 16;

  localparam logic [PA_BITS-1:12] ROOT_BASE = 32'h0000_0100;
  localparam logic [PA_BITS-1:12] OWN_TABLE_BASE = 32'h0004_0000;

  // CLOCK AND CHECKS
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic cc_on = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // DESIGN UNDER TEST
  logic alloc_request;
  logic alloc_valid;
  alloc_t alloc;
  logic lookup_valid;
  lookup_result_t lookup;
  logic release_retire_valid;
  logic [4:0] release_retire_entry;
  logic mq_slot_valid;
  mq_slot_t mq_slot;
  logic mq_slot_grant;
  logic [4:0] mq_free_count;
  logic mq_empty;
  logic walk_start_valid;
  logic [4:0] walk_start_entry;
  logic [TD_BITS-1:0] walk_start_td;
  logic [VA_BITS-1:16] walk_start_vpn;
  logic walk_start_ready;
  logic page_done_valid;
  logic [4:0] page_done_entry;
  page_result_t page_done;
  logic own_start_valid;
  logic [4:0] own_start_entry;
  logic [PA_BITS-1:16] own_start_granule;
  logic own_start_ready;
  logic own_done_valid;
  logic [4:0] own_done_entry;
  own_result_t own_done;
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
  logic walk_cache_inval_valid = 1'b0;
  logic [TD_BITS-1:0] walk_cache_inval_td = '0;
  logic page_req_valid;
  logic [PA_BITS-1:5] page_req_addr;
  logic [1:0] page_req_id;
  logic page_req_ready;
  logic own_req_valid;
  logic [PA_BITS-1:5] own_req_addr;
  logic [1:0] own_req_id;
  logic own_req_ready;
  logic mem_req_valid;
  logic [PA_BITS-1:5] mem_req_addr;
  logic [3:0] mem_req_id;
  logic mem_req_ready = 1'b0;
  logic mem_rsp_valid = 1'b0;
  logic [3:0] mem_rsp_id = '0;
  logic [255:0] mem_rsp_data = '0;
  logic mem_rsp_err = 1'b0;
  logic rsp_valid;
  logic [3:0] rsp_id;
  logic [255:0] rsp_data;
  logic rsp_err;
  logic page_outstanding;
  logic own_outstanding;
  logic [31:0] drop_count;

  otc_miss_queue #(.MQ_DEPTH(MQ_DEPTH)) u_miss_queue (.*);

  otc_page_walker u_page_walker (.*, .pt_root_base(ROOT_BASE));

  otc_walk_cache u_walk_cache (.*);

  otc_own_walker u_own_walker (.*, .own_base(OWN_TABLE_BASE));

  otc_sector_port u_sector_port (.*);

  // MEMORY IMAGE
  logic [63:0] memory [logic [PA_BITS-1:3]];
  bit error_sector [logic [PA_BITS-1:5]];
  logic [PA_BITS-1:12] next_table = 32'h0000_1000;

  function automatic logic [63:0] read_word(logic [PA_BITS-1:3] address);
    return memory.exists(address) ? memory[address] : 64'd0;
  endfunction

  function automatic logic [PA_BITS-1:12] child_table(logic [PA_BITS-1:3] address);
    if (!read_word(address)[0]) begin
      next_table = next_table + 1;
      memory[address] = {20'd0, next_table, 12'h001};
    end
    return read_word(address)[43:12];
  endfunction

  function automatic logic [PA_BITS-1:12] level3_table(logic [TD_BITS-1:0] td, logic [VA_BITS-1:0] va);
    logic [PA_BITS-1:12] table_address;
    table_address = child_table({ROOT_BASE, 1'b0, td});
    table_address = child_table({table_address, va[47:39]});
    table_address = child_table({table_address, va[38:30]});
    return child_table({table_address, va[29:21]});
  endfunction

  task automatic map_small(logic [TD_BITS-1:0] td, logic [VA_BITS-1:0] va, logic [PA_BITS-1:16] ppn,
                           logic write, logic atomic);
    memory[{level3_table(td, va), 4'd0, va[20:16]}] = {20'd0, ppn, 16'd0} | {60'd0, atomic, write, 2'b11};
  endtask

  task automatic map_large(logic [TD_BITS-1:0] td, logic [VA_BITS-1:0] va, logic [PA_BITS-1:21] base,
                           logic write, logic atomic);
    logic [PA_BITS-1:12] table_address;
    table_address = child_table({ROOT_BASE, 1'b0, td});
    table_address = child_table({table_address, va[47:39]});
    table_address = child_table({table_address, va[38:30]});
    memory[{table_address, va[29:21]}] = {20'd0, base, 21'd0} | {60'd0, atomic, write, 2'b11};
  endtask

  // REFERENCE
  typedef struct {
    logic [2:0] status;
    logic [PA_BITS-1:0] pa;
    logic [KEY_BITS-1:0] key;
  } outcome_t;

  function automatic page_result_t reference_walk(request_t request);
    page_result_t result;
    logic [63:0] entry;
    logic [PA_BITS-1:3] address;
    logic [8:0] index [4];
    result = '0;
    index = '{request.va[47:39], request.va[38:30], request.va[29:21], {4'd0, request.va[20:16]}};
    entry = read_word({ROOT_BASE, 1'b0, request.td});
    if (!entry[0] || entry[1]) begin
      result.fault = 1'b1;
      return result;
    end
    for (int level = 0; level < 4; level++) begin
      address = {entry[43:12], index[level]};
      entry = read_word(address);
      if (error_sector.exists(address[PA_BITS-1:5])) begin
        result.bus_error = 1'b1;
        return result;
      end
      if (!entry[0] || (level < 2 && entry[1])) begin
        result.fault = 1'b1;
        return result;
      end
      if (level == 3 || entry[1]) begin
        result.large_page = level == 2;
        result.ppn = level == 2 ? {entry[43:21], request.va[20:16]} : entry[43:16];
        result.write = entry[2];
        result.atomic = entry[3];
        return result;
      end
    end
    return result;
  endfunction

  // Sector of the level-2 entry for a VA, or zero where the walk stops above it.
  function automatic logic [PA_BITS-1:5] level2_sector(logic [TD_BITS-1:0] td, logic [VA_BITS-1:0] va);
    logic [63:0] entry;
    entry = read_word({ROOT_BASE, 1'b0, td});
    entry = entry[0] ? read_word({entry[43:12], va[47:39]}) : '0;
    entry = entry[0] ? read_word({entry[43:12], va[38:30]}) : '0;
    return entry[0] ? {entry[43:12], va[29:23]} : '0;
  endfunction

  function automatic own_result_t reference_own(logic [PA_BITS-1:16] granule);
    own_result_t result;
    logic [PA_BITS-1:3] address;
    logic [63:0] entry;
    address = {OWN_TABLE_BASE, 9'd0} + {13'd0, granule};
    entry = read_word(address);
    result = '0;
    result.bus_error = error_sector.exists(address[PA_BITS-1:5]);
    if (!result.bus_error) begin
      result.owner = entry[7:0];
      result.key = entry[15:8];
      result.state = granule_state_t'(entry[17:16]);
    end
    return result;
  endfunction

  function automatic logic permitted(page_result_t page, logic [3:0] access);
    return !(access[ACCESS_WRITE] && !page.write) && !(access[ACCESS_ATOMIC] && !page.atomic);
  endfunction

  // Verdict of the check stage for a page result and an ownership result.
  function automatic outcome_t judge(request_t request, page_result_t page, logic own_valid, own_result_t own,
                                     logic mode_cc);
    outcome_t outcome;
    logic owner_ok;
    outcome = '{status: 3'd0, pa: '0, key: '0};
    owner_ok = own.state == GRANULE_SHARED
            || (own.state == GRANULE_PRIVATE && own.owner == request.td)
            || (own.state == GRANULE_PRIVATE_RO && own.owner == request.td && request.access[2:1] == 2'b00);
    if (page.bus_error) begin
      outcome.status = STATUS_BUS_ERROR;
    end else if (page.fault) begin
      outcome.status = STATUS_PAGE_FAULT;
    end else if (!permitted(page, request.access)) begin
      outcome.status = STATUS_PERM_FAULT;
    end else if (!mode_cc) begin
      outcome.status = STATUS_BYPASS;
    end else if (!own_valid) begin
      outcome.status = 3'd7;
    end else if (own.bus_error) begin
      outcome.status = STATUS_BUS_ERROR;
    end else if (!owner_ok) begin
      outcome.status = STATUS_OWNER_FAULT;
    end else begin
      outcome.status = STATUS_PASS;
      outcome.key = own.key;
    end
    if (outcome.status == STATUS_PASS || outcome.status == STATUS_BYPASS) begin
      outcome.pa = page.large_page ? {page.ppn[43:21], request.va[20:0]} : {page.ppn, request.va[15:0]};
    end
    return outcome;
  endfunction

  // SLOT PIPELINE MODEL
  typedef struct {
    slot_kind_t kind;
    logic [4:0] entry;
    request_t request;
    page_result_t page;
    logic own_valid;
    own_result_t own;
    logic [PA_BITS-1:16] granule;
    logic tlb_hit;
    logic own_hit;
    logic allocate;
  } slot_model_t;

  slot_model_t stage [6];
  slot_model_t idle_slot;
  page_result_t tlb_small [logic [39:0]];
  page_result_t tlb_large [logic [34:0]];
  own_result_t own_cache [logic [PA_BITS-1:16]];
  bit walked [logic [39:0]];
  outcome_t expected [logic [TAG_BITS-1:0]];
  request_t pending [$];
  logic [TAG_BITS-1:0] next_tag = '0;
  logic last_request = 1'b0;
  logic coin = 1'b0;
  logic hold = 1'b1;
  int in_flight;
  logic request_ready;

  initial begin
    idle_slot = '{kind: SLOT_IDLE, entry: '0, request: '0, page: '0, own_valid: 1'b0, own: '0,
                  granule: '0, tlb_hit: 1'b0, own_hit: 1'b0, allocate: 1'b0};
  end

  always_comb begin
    in_flight = 0;
    for (int s = 0; s < 6; s++) begin
      in_flight += int'(stage[s].kind == SLOT_REQUEST);
    end
  end

  assign request_ready = !hold && pending.size() != 0 && in_flight + 1 <= int'(mq_free_count);
  assign mq_slot_grant = mq_slot_valid && (!request_ready || last_request || coin);

  assign alloc_request = stage[5].kind == SLOT_REQUEST;
  assign alloc_valid = stage[5].kind == SLOT_REQUEST && stage[5].allocate;
  assign alloc = '{request: stage[5].request, tlb_hit: stage[5].tlb_hit, page: stage[5].page, own_needed: cc_on};
  assign lookup_valid = stage[5].kind == SLOT_OWN_LOOKUP;
  assign lookup = '{entry: stage[5].entry, granule: stage[5].granule, hit: stage[5].own_hit, own: stage[5].own};
  assign release_retire_valid = stage[5].kind == SLOT_RELEASE;
  assign release_retire_entry = stage[5].entry;

  // Result of a translation that leaves stage 5.
  task automatic finish(slot_model_t slot);
    outcome_t outcome;
    outcome = judge(slot.request, slot.page, slot.own_valid, slot.own, cc_on);
    if (!expected.exists(slot.request.tag)) begin
      check(1'b0, $sformatf("result for unknown tag %0d", slot.request.tag));
    end else begin
      check(outcome == expected[slot.request.tag],
            $sformatf("tag %0d va %h td %0d access %b: status %0d pa %h key %h, expected %0d %h %h",
                      slot.request.tag, slot.request.va, slot.request.td, slot.request.access,
                      outcome.status, outcome.pa, outcome.key, expected[slot.request.tag].status,
                      expected[slot.request.tag].pa, expected[slot.request.tag].key));
      expected.delete(slot.request.tag);
    end
  endtask

  always @(posedge clk) begin
    slot_model_t slot;
    coin <= $urandom_range(0, 3) == 0;
    if (reset) begin
      for (int s = 0; s < 6; s++) begin
        stage[s] <= idle_slot;
      end
      last_request <= 1'b0;
    end else begin
      // stage 5
      slot = stage[5];
      if (slot.kind == SLOT_REQUEST && !slot.allocate) begin
        finish(slot);
      end
      if (slot.kind == SLOT_RELEASE) begin
        finish(slot);
        for (int w = 0; w < 4; w++) begin
          check(!(u_page_walker.walk_state[w] != 0 && u_page_walker.walk_entry[w] == slot.entry),
                "entry released while its page walk runs");
          check(!(u_own_walker.walk_state[w] != 0 && u_own_walker.walk_entry[w] == slot.entry),
                "entry released while its ownership walk runs");
        end
      end

      // stage 4 to 5: allocation decision
      slot = stage[4];
      slot.allocate = !slot.tlb_hit || (cc_on && permitted(slot.page, slot.request.access) && !slot.own_hit);
      stage[5] <= slot;

      // stage 2 to 3: ownership cache
      slot = stage[2];
      if (slot.kind == SLOT_OWN_INSTALL) begin
        check(!own_cache.exists(slot.granule), $sformatf("granule %h installed twice", slot.granule));
        own_cache[slot.granule] = slot.own;
        // a small cache, so that granules are walked again
        if (own_cache.size() > 12) begin
          logic [PA_BITS-1:16] victim;
          void'(own_cache.first(victim));
          repeat ($urandom_range(0, 11)) void'(own_cache.next(victim));
          if (victim != slot.granule) begin
            own_cache.delete(victim);
          end
        end
      end
      if (slot.kind == SLOT_REQUEST && slot.tlb_hit) begin
        slot.granule = slot.page.large_page ? {slot.page.ppn[43:21], slot.request.va[20:16]} : slot.page.ppn;
      end
      if ((slot.kind == SLOT_REQUEST && slot.tlb_hit && cc_on) || slot.kind == SLOT_OWN_LOOKUP) begin
        slot.own_hit = own_cache.exists(slot.granule);
        slot.own = slot.own_hit ? own_cache[slot.granule] : '0;
        slot.own_valid = slot.own_hit;
      end
      stage[3] <= slot;
      stage[4] <= stage[3];

      // stage 0 to 1: page TLBs
      slot = stage[0];
      if (slot.kind == SLOT_PAGE_INSTALL) begin
        check(!walked.exists({slot.request.td, slot.request.va[47:16]}),
              $sformatf("page td %0d va %h walked twice", slot.request.td, slot.request.va));
        walked[{slot.request.td, slot.request.va[47:16]}] = 1'b1;
        if (slot.page.large_page) begin
          tlb_large[{slot.request.td, slot.request.va[47:21]}] = slot.page;
        end else begin
          tlb_small[{slot.request.td, slot.request.va[47:16]}] = slot.page;
        end
      end
      if (slot.kind == SLOT_REQUEST) begin
        if (tlb_small.exists({slot.request.td, slot.request.va[47:16]})) begin
          slot.tlb_hit = 1'b1;
          slot.page = tlb_small[{slot.request.td, slot.request.va[47:16]}];
        end else if (tlb_large.exists({slot.request.td, slot.request.va[47:21]})) begin
          slot.tlb_hit = 1'b1;
          slot.page = tlb_large[{slot.request.td, slot.request.va[47:21]}];
        end
      end
      stage[1] <= slot;
      stage[2] <= stage[1];

      // stage 0: slot arbiter
      slot = idle_slot;
      if (mq_slot_grant) begin
        slot.kind = mq_slot.kind;
        slot.entry = mq_slot.entry;
        slot.request = mq_slot.request;
        slot.page = mq_slot.page;
        slot.own_valid = mq_slot.own_valid;
        slot.own = mq_slot.own;
        slot.granule = mq_slot.granule;
      end else if (request_ready && $urandom_range(0, 9) < 8) begin
        slot.kind = SLOT_REQUEST;
        slot.request = pending.pop_front();
      end
      stage[0] <= slot;
      last_request <= slot.kind == SLOT_REQUEST;
    end
  end

  // MEMORY RESPONDER
  typedef struct {
    logic [3:0] id;
    logic [PA_BITS-1:5] address;
    longint due;
    logic stale;
  } read_t;

  read_t reads [$];
  int max_latency = 40;
  int own_latency = 2;
  int stale_expected = 0;
  logic mem_rsp_stale = 1'b0;

  always @(posedge clk) begin
    int ready_reads [$];
    int pick;
    // a stale response is counted as a drop once the reset has ended
    if (mem_rsp_valid && mem_rsp_stale && !reset) begin
      stale_expected++;
    end
    if (reset) begin
      foreach (reads[r]) begin
        if (!reads[r].stale) begin
          reads[r].stale = 1'b1;
          reads[r].due = cycle + longint'($urandom_range(1, 200));
        end
      end
    end
    mem_req_ready <= $urandom_range(0, 4) != 0;
    mem_rsp_valid <= 1'b0;
    if (mem_req_valid && mem_req_ready && !reset) begin
      foreach (reads[r]) begin
        check(reads[r].stale || reads[r].id != mem_req_id, $sformatf("read ID %0d issued twice", mem_req_id));
      end
      reads.push_back('{id: mem_req_id, address: mem_req_addr,
                        due: cycle + longint'(mem_req_id[3] ? $urandom_range(own_latency, own_latency + 2 * max_latency)
                                                            : $urandom_range(2, max_latency)),
                        stale: 1'b0});
    end
    ready_reads = reads.find_index(read) with (read.due <= cycle);
    // Half of the time a level-2 read or an ownership read is answered so that its broadcast
    // meets the allocation of a request of that region or granule that is now entering stage 3.
    if (stage[2].kind == SLOT_REQUEST && !stage[2].tlb_hit && $urandom_range(0, 1) == 0) begin
      logic [PA_BITS-1:5] sector;
      int matching [$];
      sector = level2_sector(stage[2].request.td, stage[2].request.va);
      matching = reads.find_index(read) with (!read.stale && !read.id[3] && read.address == sector);
      if (sector != '0 && matching.size() != 0) begin
        ready_reads = matching;
      end
    end
    if (((stage[2].kind == SLOT_REQUEST && stage[2].tlb_hit) || stage[2].kind == SLOT_OWN_LOOKUP)
        && cc_on && $urandom_range(0, 1) == 0) begin
      logic [PA_BITS-1:16] granule;
      logic [PA_BITS-1:3] address;
      int matching [$];
      granule = stage[2].kind == SLOT_OWN_LOOKUP ? stage[2].granule
              : stage[2].page.large_page ? {stage[2].page.ppn[43:21], stage[2].request.va[20:16]}
              : stage[2].page.ppn;
      address = {OWN_TABLE_BASE, 9'd0} + {13'd0, granule};
      matching = reads.find_index(read) with (!read.stale && read.id[3] && read.address == address[PA_BITS-1:5]
                                              && read.due <= cycle + 60);
      if (matching.size() != 0) begin
        ready_reads = matching;
      end
    end
    if (ready_reads.size() != 0) begin
      pick = ready_reads[$urandom_range(0, ready_reads.size() - 1)];
      mem_rsp_valid <= 1'b1;
      mem_rsp_stale <= reads[pick].stale;
      mem_rsp_id <= reads[pick].id;
      mem_rsp_err <= error_sector.exists(reads[pick].address);
      for (int k = 0; k < 4; k++) begin
        mem_rsp_data[64*k +: 64] <= read_word({reads[pick].address, 2'(k)});
      end
      reads.delete(pick);
    end
  end

  // TRAFFIC
  typedef struct {
    logic [TD_BITS-1:0] td;
    logic [VA_BITS-1:0] base;
  } region_t;

  region_t regions [$];

  task automatic build_memory();
    logic [VA_BITS-1:0] va;
    // td 1: 64 KB pages, a 2 MB read-only page, a writable 2 MB page, an error table, a hole
    va = 48'h0000_1000_0000;
    for (int p = 0; p < 8; p++) begin
      map_small(8'd1, va + 48'(p) * 48'h1_0000, 28'h0_0100 + 28'(p), p[0], p[1]);
    end
    regions.push_back('{td: 8'd1, base: va});
    map_large(8'd1, 48'h0000_1020_0000, 23'h00_0010, 1'b0, 1'b0);
    regions.push_back('{td: 8'd1, base: 48'h0000_1020_0000});
    map_large(8'd1, 48'h0040_0000_0000, 23'h00_0020, 1'b1, 1'b1);
    regions.push_back('{td: 8'd1, base: 48'h0040_0000_0000});
    map_small(8'd1, 48'h0000_1040_0000, 28'h0_0300, 1'b1, 1'b1);
    error_sector[{level3_table(8'd1, 48'h0000_1040_0000), 2'd0}] = 1'b1;
    regions.push_back('{td: 8'd1, base: 48'h0000_1040_0000});
    regions.push_back('{td: 8'd1, base: 48'h0000_2000_0000});
    // td 2 shares granules with td 1 through other VAs
    for (int p = 0; p < 4; p++) begin
      map_small(8'd2, 48'h0000_1000_0000 + 48'(p) * 48'h1_0000, 28'h0_0102 + 28'(p), 1'b1, 1'b0);
    end
    regions.push_back('{td: 8'd2, base: 48'h0000_1000_0000});
    map_large(8'd2, 48'h0000_1020_0000, 23'h00_0010, 1'b1, 1'b0);
    regions.push_back('{td: 8'd2, base: 48'h0000_1020_0000});
    // td 3 has no root entry
    regions.push_back('{td: 8'd3, base: 48'h0000_1000_0000});
    // ownership entries: owners, keys and states in a fixed pattern, one sector with errors
    for (int g = 0; g < 'h40; g++) begin
      memory[{OWN_TABLE_BASE, 9'd0} + {13'd0, 28'h0_0100 + 28'(g)}] =
        {46'd0, 2'(g % 4), 8'(8'h40 + g), 8'(1 + g % 3)};
    end
    for (int g = 0; g < 'h20; g++) begin
      memory[{OWN_TABLE_BASE, 9'd0} + {13'd0, 28'h0_0200 + 28'(g)}] = {46'd0, 2'd1, 8'h77, 8'd1};
      memory[{OWN_TABLE_BASE, 9'd0} + {13'd0, 28'h0_0400 + 28'(g)}] = {46'd0, 2'd2, 8'h66, 8'd1};
    end
    error_sector[({OWN_TABLE_BASE, 9'd0} + {13'd0, 28'h0_0104}) >> 2] = 1'b1;
  endtask

  task automatic add_requests(int count);
    request_t request;
    region_t region;
    // most requests repeat the page before them, so that misses meet
    region = regions[0];
    request = '0;
    for (int n = 0; n < count; n++) begin
      if (n == 0 || $urandom_range(0, 7) == 0) begin
        region = regions[$urandom_range(0, regions.size() - 1)];
        request.td = region.td;
        request.va = region.base + 48'($urandom_range(0, 15)) * 48'h1_0000;
      end else if ($urandom_range(0, 2) == 0) begin
        request.va = region.base + 48'($urandom_range(0, 15)) * 48'h1_0000;
      end
      request.va[15:0] = 16'($urandom_range(0, 'hffff));
      request.access = 4'($urandom_range(1, 7));
      request.tag = next_tag;
      next_tag = next_tag + 1;
      expected[request.tag] = judge(request, reference_walk(request), 1'b1,
                                    reference_own(reference_walk(request).large_page
                                                  ? {reference_walk(request).ppn[43:21], request.va[20:16]}
                                                  : reference_walk(request).ppn),
                                    cc_on);
      pending.push_back(request);
    end
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((pending.size() != 0 || expected.size() != 0 || !mq_empty) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("not drained: %0d pending, %0d open, free %0d",
                                    pending.size(), expected.size(), mq_free_count));
    repeat (8) @(negedge clk);
  endtask

  // EVENT COUNTS
  int alloc_from_bus = 0;
  int alloc_join = 0;
  int alloc_walk = 0;
  int own_from_bus = 0;
  int lookup_start = 0;
  int lookup_hits = 0;
  int tlb_hit_allocs = 0;
  int tlb_hit_own_joins = 0;
  int own_broadcasts = 0;
  int region_copies = 0;
  int join_at_end = 0;
  int lookup_joins = 0;                     // joined a walk whose result was being registered

  always @(posedge clk) begin
    if (!reset && u_miss_queue.alloc_valid_q) begin
      alloc_from_bus += int'(|(u_miss_queue.page_taker & u_miss_queue.page_copy));
      alloc_join += int'(u_miss_queue.page_join_any && !u_miss_queue.page_source_valid && !u_miss_queue.alloc_q.tlb_hit);
      alloc_walk += int'(u_miss_queue.alloc_walk_start);
      tlb_hit_allocs += int'(u_miss_queue.alloc_q.tlb_hit);
      region_copies += int'(!u_miss_queue.alloc_q.tlb_hit && u_miss_queue.page_source_valid && !u_miss_queue.page_source.same_page);
      tlb_hit_own_joins += int'(u_miss_queue.alloc_q.tlb_hit && u_miss_queue.own_join_any);
      join_at_end += int'(|(u_miss_queue.alloc_write & u_miss_queue.page_taker_next) && page_done_valid);
    end
    if (!reset) begin
      own_broadcasts += int'(own_done_valid);
    end
    if (!reset && (u_miss_queue.alloc_valid_q && u_miss_queue.alloc_q.tlb_hit || u_miss_queue.lookup_valid_q)) begin
      own_from_bus += int'(|(u_miss_queue.own_taker & u_miss_queue.own_copy));
    end
    if (!reset && u_miss_queue.alloc_valid_q && !u_miss_queue.alloc_q.tlb_hit) begin
      own_from_bus += int'(|(u_miss_queue.own_taker & u_miss_queue.page_copy & u_miss_queue.vpn_match));
    end
    if (!reset && u_miss_queue.lookup_valid_q) begin
      lookup_start += int'(u_miss_queue.own_walk_start);
      lookup_hits += int'(u_miss_queue.lookup_hit_q);
      lookup_joins += int'(!u_miss_queue.lookup_done && u_miss_queue.own_join_any && |u_miss_queue.own_target);
    end
  end

  // ORDER AND SHARING WATCH
  // An install never follows its entry's release, and an allocation never walks a page that a
  // live 2 MB leaf already covers.
  bit release_granted [MQ_DEPTH];

  always @(posedge clk) begin
    if (reset) begin
      release_granted = '{default: 1'b0};
    end else begin
      if (mq_slot_grant && mq_slot.kind == SLOT_RELEASE) begin
        release_granted[mq_slot.entry] = 1'b1;
      end
      if (mq_slot_grant && (mq_slot.kind == SLOT_PAGE_INSTALL || mq_slot.kind == SLOT_OWN_INSTALL)) begin
        check(!release_granted[mq_slot.entry], $sformatf("install of entry %0d after its release", mq_slot.entry));
      end
      if (u_miss_queue.alloc_valid_q) begin
        release_granted[u_miss_queue.alloc_entry] = 1'b0;
        for (int i = 0; i < MQ_DEPTH; i++) begin
          check(!(u_miss_queue.alloc_walk_start
                  && u_miss_queue.page_state[i] == 3
                  && u_miss_queue.page_result[i].large_page
                  && !u_miss_queue.page_result[i].fault
                  && !u_miss_queue.page_result[i].bus_error
                  && u_miss_queue.request[i].td == u_miss_queue.alloc_q.request.td
                  && u_miss_queue.request[i].va[47:21] == u_miss_queue.alloc_q.request.va[47:21]),
                "walk started under a live 2 MB leaf");
        end
      end
    end
  end

  // QUIET PERIOD WATCH
  longint reset_end = 0;

  always @(posedge clk) begin
    if (reset) begin
      reset_end <= cycle;
    end else if (cycle - reset_end <= longint'(QUIET_CYCLES)) begin
      check(!mem_req_valid, "read issued in the quiet period");
      check(!rsp_valid, "response passed in the quiet period");
    end
  end

  // SEQUENCE
  initial begin
    build_memory();
    repeat (10) @(negedge clk);
    reset = 1'b0;
    hold = 1'b0;

    // bypass mode
    $display("cycle %0d: bypass mode", cycle);
    add_requests(300);
    drain(20000);

    // checked mode
    $display("cycle %0d: checked mode", cycle);
    cc_on = 1'b1;
    @(negedge clk);
    add_requests(5000);
    drain(200000);

    // walk cache cleared for td 1
    $display("cycle %0d: walk cache cleared for td 1", cycle);
    walk_cache_inval_valid = 1'b1;
    walk_cache_inval_td = 8'd1;
    @(negedge clk);
    walk_cache_inval_valid = 1'b0;
    add_requests(300);
    drain(20000);

    // two TDs on one granule, the second after the first has started its ownership walk
    $display("cycle %0d: shared granule", cycle);
    tlb_small.delete();
    own_cache.delete();
    walked.delete();
    own_latency = 400;
    for (int n = 0; n < 16; n++) begin
      request_t request;
      request = '0;
      request.td = n < 6 ? 8'd1 : 8'd2;
      request.va = n < 6 ? 48'h0000_1002_0000 : 48'h0000_1000_0000;
      request.va[15:0] = 16'(n);
      request.access = 4'b0001;
      request.tag = next_tag;
      next_tag = next_tag + 1;
      expected[request.tag] = judge(request, reference_walk(request), 1'b1, reference_own(28'h0_0102), cc_on);
      pending.push_back(request);
      repeat (n == 5 ? 100 : $urandom_range(0, 6)) @(negedge clk);
    end
    drain(20000);
    own_latency = 2;

    // reset with reads in flight
    $display("cycle %0d: reset with reads in flight", cycle);
    tlb_small.delete();
    tlb_large.delete();
    own_cache.delete();
    walked.delete();
    add_requests(200);
    repeat (3000) begin
      if (reads.size() < 3) begin
        @(negedge clk);
      end
    end
    check(reads.size() != 0, "no read in flight at the reset");
    reset = 1'b1;
    repeat (12) @(negedge clk);
    expected.delete();
    pending.delete();
    tlb_small.delete();
    tlb_large.delete();
    own_cache.delete();
    walked.delete();
    reset = 1'b0;
    add_requests(400);
    drain(40000);

    $display("allocations: %0d copied from the bus, %0d joined, %0d walked; ownership from the bus %0d",
             alloc_from_bus, alloc_join, alloc_walk, own_from_bus);
    $display("2 MB region copies %0d, TLB-hit allocations %0d, of which joined %0d, ownership broadcasts %0d",
             region_copies, tlb_hit_allocs, tlb_hit_own_joins, own_broadcasts);
    $display("joins as the walk ended %0d, lookups that joined a walk %0d", join_at_end, lookup_joins);
    $display("lookups: %0d started a walk, %0d hits; drops %0d", lookup_start, lookup_hits, drop_count);
    check(alloc_from_bus != 0 && own_from_bus != 0 && alloc_join != 0 && lookup_start != 0
          && join_at_end != 0 && lookup_joins != 0,
          "a broadcast-cycle case was not reached");
    check(drop_count != 0 && drop_count == 32'(stale_expected),
          $sformatf("drop count %0d, expected %0d", drop_count, stale_expected));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
