// Miss queue with its allocation compare, walk broadcasts and slot offers.
module otc_miss_queue
  import otc_pkg::*;
#(
  parameter int MQ_DEPTH = 12
) (
  input  logic clk,
  input  logic reset,

  // STAGE 5
  input  logic alloc_request,              // stage-4 slot is a request
  input  logic alloc_valid,
  input  alloc_t alloc,
  input  logic lookup_valid,
  input  lookup_result_t lookup,
  input  logic release_retire_valid,
  input  logic [4:0] release_retire_entry,

  // SLOT OFFERS
  output logic mq_slot_valid,
  output mq_slot_t mq_slot,
  input  logic mq_slot_grant,
  output logic [4:0] mq_free_count,
  output logic mq_empty,

  // PAGE WALKER
  output logic walk_start_valid,
  output logic [4:0] walk_start_entry,
  output logic [TD_BITS-1:0] walk_start_td,
  output logic [VA_BITS-1:16] walk_start_vpn,
  input  logic walk_start_ready,
  input  logic page_done_valid,
  input  logic [4:0] page_done_entry,
  input  page_result_t page_done,

  // OWNERSHIP WALKER
  output logic own_start_valid,
  output logic [4:0] own_start_entry,
  output logic [PA_BITS-1:16] own_start_granule,
  input  logic own_start_ready,
  input  logic own_done_valid,
  input  logic [4:0] own_done_entry,
  input  own_result_t own_done
);

  localparam int INDEX_BITS = $clog2(MQ_DEPTH);
  localparam int TREE_SIZE = 1 << INDEX_BITS;

  typedef logic [4:0] entry_index_t;

  typedef enum logic [1:0] {
    PAGE_IDLE = 2'd0,
    PAGE_WALK = 2'd1,
    PAGE_WAIT = 2'd2,
    PAGE_DONE = 2'd3
  } page_state_t;

  typedef enum logic [2:0] {
    OWN_NONE = 3'd0,
    OWN_NEED_PAGE = 3'd1,
    OWN_LOOKUP = 3'd2,
    OWN_WALK = 3'd3,
    OWN_WAIT = 3'd4,
    OWN_DONE = 3'd5
  } own_state_t;

  // Live entry whose page an allocation can copy, with what the allocation's states need.
  typedef struct packed {
    logic [INDEX_BITS-1:0] entry;
    logic fault;
    logic bus_error;
    logic write;
    logic atomic;
    logic same_page;
    logic own_done;
    logic own_walking;
    entry_index_t own_walk_index;
    logic own_walk_ends;                   // its ownership walk is the one being registered
  } page_source_t;

  // A 2 MB leaf keeps the entry's own VA[20:16] in PPN[20:16], so PPN is always the granule.
  function automatic page_result_t with_granule(page_result_t page, logic [20:16] va);
    page_result_t result;
    result = page;
    if (page.large_page) begin
      result.ppn[20:16] = va;
    end
    return result;
  endfunction

  // Reads need no permission bit.
  function automatic logic leaf_permits(logic fault, logic bus_error, logic write, logic atomic,
                                        logic [ACCESS_ATOMIC:ACCESS_WRITE] access);
    return !fault
        && !bus_error
        && !(access[ACCESS_WRITE] && !write)
        && !(access[ACCESS_ATOMIC] && !atomic);
  endfunction

  function automatic entry_index_t lowest_index(logic [MQ_DEPTH-1:0] bits);
    entry_index_t index;
    index = '0;
    for (int i = MQ_DEPTH - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  // ENTRY STATE
  page_state_t page_state [MQ_DEPTH];
  own_state_t own_state [MQ_DEPTH];
  logic [MQ_DEPTH-1:0] page_install;       // owner still has to install its leaf
  logic [MQ_DEPTH-1:0] own_install;        // owner still has to install its ownership entry
  logic [MQ_DEPTH-1:0] served;             // a granted lookup slot covers this entry
  logic [MQ_DEPTH-1:0] released;           // release slot granted, waiting for retirement

  // ENTRY DATA
  request_t request [MQ_DEPTH];
  page_result_t page_result [MQ_DEPTH];
  own_result_t own_result [MQ_DEPTH];
  entry_index_t wait_index [MQ_DEPTH];     // walk owner of a page or ownership wait

  // STAGE-5 REGISTER
  // Allocations, lookup results and retirements act one cycle after stage 5. All three are
  // delayed alike and keep their order. Their compares run in the stage-5 cycle against the
  // entries as they will be after the edge, and only the match vectors are registered.
  logic alloc_valid_q;
  alloc_t alloc_q;
  logic lookup_valid_q;
  entry_index_t lookup_entry_q;
  logic lookup_hit_q;
  own_result_t lookup_own_q;
  logic retire_valid_q;
  entry_index_t retire_entry_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid_q <= 1'b0;
      lookup_valid_q <= 1'b0;
      retire_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= alloc_valid;
      lookup_valid_q <= lookup_valid;
      retire_valid_q <= release_retire_valid;
    end
  end

  // The allocation register loads on every request slot, so its clock gate does not wait for
  // the clamped ownership hit that decides the allocation.
  always_ff @(posedge clk) begin
    if (alloc_request) begin
      alloc_q <= alloc;
      alloc_q.page <= with_granule(alloc.page, alloc.request.va[20:16]);
    end
    if (lookup_valid) begin
      lookup_entry_q <= lookup.entry;
      lookup_hit_q <= lookup.hit;
      lookup_own_q <= lookup.own;
    end
    if (release_retire_valid) begin
      retire_entry_q <= release_retire_entry;
    end
  end

  // BROADCAST BUSES
  // The takers of each bus are found while the result is registered, so that every entry sees
  // a single flip-flop saying that the bus is its own.
  page_result_t page_bus;
  own_result_t own_bus;
  logic [MQ_DEPTH-1:0] page_taker;
  logic [MQ_DEPTH-1:0] own_taker;

  always_ff @(posedge clk) begin
    if (page_done_valid) begin
      page_bus <= page_done;
    end
    if (own_done_valid) begin
      own_bus <= own_done;
    end
  end

  // ENTRIES AFTER THIS CYCLE'S BROADCAST
  // The compares below see an entry as it will be after the broadcast of this cycle, so an
  // allocation or lookup in the broadcast cycle copies the result instead of joining a walk
  // that has just ended.
  logic [MQ_DEPTH-1:0] live;
  logic [MQ_DEPTH-1:0] page_done_now;
  logic [MQ_DEPTH-1:0] own_done_now;
  logic [MQ_DEPTH-1:0] page_walking;
  logic [MQ_DEPTH-1:0] own_walking;
  page_result_t page_now [MQ_DEPTH];
  entry_index_t page_walk_index [MQ_DEPTH];
  entry_index_t own_walk_index [MQ_DEPTH];
  logic [MQ_DEPTH-1:0] page_walk_ends;     // the walk it owns or waits for is being registered
  logic [MQ_DEPTH-1:0] own_walk_ends;

  always_comb begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      live[i] = page_state[i] != PAGE_IDLE;
      page_done_now[i] = page_state[i] == PAGE_DONE || page_taker[i];
      own_done_now[i] = own_state[i] == OWN_DONE || own_taker[i];
      page_walking[i] = (page_state[i] == PAGE_WALK || page_state[i] == PAGE_WAIT) && !page_taker[i];
      own_walking[i] = (own_state[i] == OWN_WALK || own_state[i] == OWN_WAIT) && !own_taker[i];
      page_now[i] = page_taker[i] ? page_bus : page_result[i];
      page_walk_index[i] = page_state[i] == PAGE_WALK ? 5'(i) : wait_index[i];
      own_walk_index[i] = own_state[i] == OWN_WALK ? 5'(i) : wait_index[i];
      page_walk_ends[i] = page_walk_index[i] == page_done_entry;
      own_walk_ends[i] = own_walk_index[i] == own_done_entry;
    end
  end

  // DATA FILL
  // A copied result is written one cycle after the allocation or lookup that chose its source,
  // from the source's registers, so that the wide data select stays off the compare path. An
  // entry whose page is still being filled is neither a page source nor a granule in that cycle;
  // the entry it copied from is still live and answers instead.
  logic [MQ_DEPTH-1:0] page_filling;
  logic [MQ_DEPTH-1:0] own_filling;
  logic [MQ_DEPTH-1:0] page_fill_source;  // one-hot, so the select fans out lightly
  logic [INDEX_BITS-1:0] own_fill_source;
  logic [20:16] page_fill_va;

  // PAGE COMPARE
  logic [MQ_DEPTH-1:0] region_match;       // same TD and VA[47:21], registered
  logic [MQ_DEPTH-1:0] vpn_match;          // same TD and VPN, registered
  logic [MQ_DEPTH-1:0] page_copy;
  logic [MQ_DEPTH-1:0] page_join;

  always_comb begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      page_copy[i] = page_done_now[i]
                  && !page_filling[i]
                  && (vpn_match[i]
                   || (region_match[i] && page_now[i].large_page && !page_now[i].fault && !page_now[i].bus_error));
      page_join[i] = page_walking[i] && vpn_match[i];
    end
  end

  // GRANULE COMPARE
  // Allocation and lookup results both arrive at stage 5, so they never meet and share one key.
  logic [MQ_DEPTH-1:0] granule_equal;      // registered
  logic [MQ_DEPTH-1:0] granule_match;
  logic [MQ_DEPTH-1:0] own_copy;
  logic [MQ_DEPTH-1:0] own_join;
  logic [MQ_DEPTH-1:0] own_target;


  always_comb begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      granule_match[i] = !page_filling[i] && granule_equal[i];
      own_copy[i] = own_done_now[i] && granule_match[i];
      own_join[i] = own_walking[i] && granule_match[i];
      own_target[i] = own_state[i] == OWN_LOOKUP && granule_match[i];
    end
  end

  // SOURCE SELECT
  // Live copies of one result normally agree. A balanced tree still takes exactly one of them,
  // the lowest index, so that no mix of two leaves is ever copied.
  logic [TREE_SIZE-1:0] page_copy_leaf;
  logic [TREE_SIZE-1:0] own_copy_leaf;
  page_source_t page_source_leaf [TREE_SIZE];

  for (genvar n = 0; n < TREE_SIZE; n++) begin : g_leaf
    if (n < MQ_DEPTH) begin : g_entry
      assign page_copy_leaf[n] = page_copy[n];
      assign own_copy_leaf[n] = own_copy[n];
      assign page_source_leaf[n] = '{
        entry: INDEX_BITS'(n),
        fault: page_now[n].fault,
        bus_error: page_now[n].bus_error,
        write: page_now[n].write,
        atomic: page_now[n].atomic,
        same_page: vpn_match[n],
        own_done: own_done_now[n],
        own_walking: own_walking[n],
        own_walk_index: own_walk_index[n],
        own_walk_ends: own_walk_ends[n]
      };
    end else begin : g_pad
      assign page_copy_leaf[n] = 1'b0;
      assign own_copy_leaf[n] = 1'b0;
      assign page_source_leaf[n] = '0;
    end
  end

  logic page_source_valid;
  page_source_t page_source;
  logic own_source_valid;
  logic [INDEX_BITS-1:0] own_source;

  always_comb begin
    logic [2*TREE_SIZE-1:1] node_valid;
    page_source_t node_data [1:2*TREE_SIZE-1];
    for (int n = 0; n < TREE_SIZE; n++) begin
      node_valid[TREE_SIZE + n] = page_copy_leaf[n];
      node_data[TREE_SIZE + n] = page_source_leaf[n];
    end
    for (int n = TREE_SIZE - 1; n >= 1; n--) begin
      node_valid[n] = node_valid[2*n] || node_valid[2*n+1];
      node_data[n] = node_valid[2*n] ? node_data[2*n] : node_data[2*n+1];
    end
    page_source_valid = node_valid[1];
    page_source = node_data[1];
  end

  always_comb begin
    logic [2*TREE_SIZE-1:1] node_valid;
    logic [INDEX_BITS-1:0] node_data [1:2*TREE_SIZE-1];
    for (int n = 0; n < TREE_SIZE; n++) begin
      node_valid[TREE_SIZE + n] = own_copy_leaf[n];
      node_data[TREE_SIZE + n] = INDEX_BITS'(n);
    end
    for (int n = TREE_SIZE - 1; n >= 1; n--) begin
      node_valid[n] = node_valid[2*n] || node_valid[2*n+1];
      node_data[n] = node_valid[2*n] ? node_data[2*n] : node_data[2*n+1];
    end
    own_source_valid = node_valid[1];
    own_source = node_data[1];
  end

  // JOIN INDEX
  // At most one walk is live for a VPN and TD, and one for a granule, so the matching owners agree.
  entry_index_t page_join_index;
  entry_index_t own_join_index;
  logic page_join_any;
  logic own_join_any;

  always_comb begin
    page_join_index = '0;
    own_join_index = '0;
    for (int i = 0; i < MQ_DEPTH; i++) begin
      page_join_index = page_join_index | (page_join[i] ? page_walk_index[i] : 5'd0);
      own_join_index = own_join_index | (own_join[i] ? own_walk_index[i] : 5'd0);
    end
  end

  assign page_join_any = |page_join;
  assign own_join_any = |own_join;

  logic page_join_ends;
  logic own_join_ends;

  assign page_join_ends = |(page_join & page_walk_ends);
  assign own_join_ends = |(own_join & own_walk_ends);

  // ALLOCATION OUTCOME
  logic [MQ_DEPTH-1:0] alloc_onehot;       // lowest free entry
  logic [MQ_DEPTH-1:0] alloc_write;        // alloc_onehot of a valid allocation, registered
  entry_index_t alloc_entry;
  page_state_t alloc_page_state;
  own_state_t alloc_own_state;
  entry_index_t alloc_wait_index;
  logic alloc_walk_start;

  logic alloc_permitted;

  assign alloc_permitted = alloc_q.tlb_hit
    ? leaf_permits(alloc_q.page.fault, alloc_q.page.bus_error, alloc_q.page.write, alloc_q.page.atomic,
                   alloc_q.request.access[ACCESS_ATOMIC:ACCESS_WRITE])
    : leaf_permits(page_source.fault, page_source.bus_error, page_source.write, page_source.atomic,
                   alloc_q.request.access[ACCESS_ATOMIC:ACCESS_WRITE]);
  assign alloc_walk_start = alloc_valid_q && !alloc_q.tlb_hit && !page_source_valid && !page_join_any;

  // The index waited on follows the source alone, not the final states, because it counts only
  // in the state that needs it.
  assign alloc_wait_index = alloc_q.tlb_hit ? own_join_index
                          : page_source_valid ? page_source.own_walk_index
                          : page_join_index;

  always_comb begin
    if (alloc_q.tlb_hit || page_source_valid) begin
      alloc_page_state = PAGE_DONE;
    end else if (page_join_any) begin
      alloc_page_state = PAGE_WAIT;
    end else begin
      alloc_page_state = PAGE_WALK;
    end

    if (!alloc_q.own_needed) begin
      alloc_own_state = OWN_NONE;
    end else if (alloc_page_state != PAGE_DONE) begin
      alloc_own_state = OWN_NEED_PAGE;
    end else if (!alloc_permitted) begin
      alloc_own_state = OWN_NONE;
    end else if (alloc_q.tlb_hit) begin
      if (own_source_valid) begin
        alloc_own_state = OWN_DONE;
      end else if (own_join_any) begin
        alloc_own_state = OWN_WAIT;
      end else begin
        alloc_own_state = OWN_LOOKUP;
      end
    end else if (page_source.same_page && page_source.own_done) begin
      alloc_own_state = OWN_DONE;
    end else if (page_source.same_page && page_source.own_walking) begin
      alloc_own_state = OWN_WAIT;
    end else begin
      alloc_own_state = OWN_LOOKUP;
    end
  end

  // LOOKUP OUTCOME
  // The slot's own entry stays live until its release, which follows the lookup. If an earlier
  // lookup has settled it, it now holds the result or waits on the walk, so a miss that finds
  // neither always finds the slot's entry still in lookup, and that entry starts the walk.
  logic [MQ_DEPTH-1:0] lookup_starter;
  logic lookup_done;
  entry_index_t lookup_wait_index;
  logic own_walk_start;

  always_comb begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      lookup_starter[i] = lookup_entry_q == 5'(i);
    end
  end

  assign lookup_done = lookup_hit_q || own_source_valid;
  assign lookup_wait_index = own_join_any ? own_join_index : lookup_entry_q;
  assign own_walk_start = lookup_valid_q && !lookup_done && !own_join_any;

  // SLOT OFFER
  logic offer_valid;
  slot_kind_t offer_kind;
  entry_index_t offer_entry;
  logic [MQ_DEPTH-1:0] offer_onehot;
  logic [MQ_DEPTH-1:0] offer_after;        // entries after the last offer, for round robin
  logic offer_grant;
  logic offer_load;
  logic [MQ_DEPTH-1:0] offer_mask;
  logic [MQ_DEPTH-1:0] install_ready;
  logic [MQ_DEPTH-1:0] lookup_ready;
  logic [MQ_DEPTH-1:0] release_ready;
  logic [MQ_DEPTH-1:0] offer_block;        // granted or served in the last cycle
  logic lookup_granted_q;                  // lookup slot granted in the last cycle
  logic [MQ_DEPTH-1:0] install_wanted;
  logic [MQ_DEPTH-1:0] lookup_wanted;
  logic [MQ_DEPTH-1:0] release_wanted;
  logic [MQ_DEPTH-1:0] candidates;
  logic [MQ_DEPTH-1:0] candidates_after;
  entry_index_t pick_entry;
  logic [MQ_DEPTH-1:0] pick_onehot;
  slot_kind_t pick_kind;

  assign offer_grant = offer_valid && mq_slot_grant;
  assign offer_mask = offer_valid ? offer_onehot : '0;

  // The offer is picked from the entries as they were one cycle earlier, so that the pick has a
  // cycle of its own. The entries granted or served in that cycle are held back, because their
  // own change is not seen yet.
  always_ff @(posedge clk) begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      install_ready[i] <= page_install[i] || own_install[i];
      lookup_ready[i] <= own_state[i] == OWN_LOOKUP && !served[i];
      release_ready[i] <= page_state[i] == PAGE_DONE
                       && (own_state[i] == OWN_NONE || own_state[i] == OWN_DONE)
                       && !released[i];
    end
  end

  assign install_wanted = install_ready & ~offer_mask & ~offer_block;
  assign lookup_wanted = lookup_granted_q ? '0 : lookup_ready & ~offer_mask & ~offer_block;
  assign release_wanted = release_ready & ~offer_mask & ~offer_block;

  // Installs first, then lookups, then releases. Releases are offered only while no install
  // waits, so an owner's release always follows the grant of its own install.
  always_comb begin
    if (|install_wanted) begin
      candidates = install_wanted;
    end else if (|lookup_wanted) begin
      candidates = lookup_wanted;
    end else begin
      candidates = release_wanted;
    end
    candidates_after = candidates & offer_after;
    pick_entry = |candidates_after ? lowest_index(candidates_after) : lowest_index(candidates);
    for (int i = 0; i < MQ_DEPTH; i++) begin
      pick_onehot[i] = pick_entry == 5'(i);
    end
    if (|install_wanted) begin
      pick_kind = |(page_install & pick_onehot) ? SLOT_PAGE_INSTALL : SLOT_OWN_INSTALL;
    end else if (|lookup_wanted) begin
      pick_kind = SLOT_OWN_LOOKUP;
    end else begin
      pick_kind = SLOT_RELEASE;
    end
  end

  assign offer_load = !offer_valid || offer_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
      offer_kind <= SLOT_IDLE;
      offer_entry <= '0;
      offer_onehot <= '0;
      offer_after <= '0;
    end else if (offer_load) begin
      offer_valid <= |candidates;
      offer_kind <= pick_kind;
      offer_entry <= pick_entry;
      offer_onehot <= pick_onehot;
      for (int i = 0; i < MQ_DEPTH; i++) begin
        offer_after[i] <= 5'(i) > pick_entry;
      end
    end else if (offer_grant) begin
      offer_valid <= 1'b0;
    end
  end

  assign mq_slot_valid = offer_valid;
  assign mq_slot.kind = offer_kind;
  assign mq_slot.entry = offer_entry;
  assign mq_slot.request = request[offer_entry[INDEX_BITS-1:0]];
  assign mq_slot.page = page_result[offer_entry[INDEX_BITS-1:0]];
  assign mq_slot.own_valid = own_state[offer_entry[INDEX_BITS-1:0]] == OWN_DONE;
  assign mq_slot.own = own_result[offer_entry[INDEX_BITS-1:0]];
  assign mq_slot.granule = page_result[offer_entry[INDEX_BITS-1:0]].ppn;

  // GRANT EFFECTS
  // The entries that a lookup grant serves are found in the next cycle, against a registered
  // copy of its granule, so the offer's wide read does not feed a compare in every entry. An
  // entry that enters lookup at the grant edge is served too, since the slot's result reaches
  // every entry of the granule still in lookup. No lookup is offered in that cycle, because
  // the served entries are not marked yet.
  logic [MQ_DEPTH-1:0] granted;
  logic [MQ_DEPTH-1:0] lookup_served;
  logic [PA_BITS-1:16] lookup_granule_q;

  assign granted = offer_grant ? offer_onehot : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_granted_q <= 1'b0;
    end else begin
      lookup_granted_q <= offer_grant && offer_kind == SLOT_OWN_LOOKUP;
    end
  end

  always_ff @(posedge clk) begin
    lookup_granule_q <= mq_slot.granule;
  end

  always_comb begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      lookup_served[i] = lookup_granted_q
                      && own_state[i] == OWN_LOOKUP
                      && !page_filling[i]
                      && page_result[i].ppn == lookup_granule_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_block <= '0;
    end else begin
      offer_block <= granted | lookup_served;
    end
  end

  // RETIREMENT
  logic [MQ_DEPTH-1:0] retire;

  always_comb begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      retire[i] = retire_valid_q && retire_entry_q == 5'(i);
    end
  end

  // BUS TAKERS
  // An entry takes the next result if it owns or waits for that walk after this edge. An entry
  // that joins a walk at this edge is included, and a walk that starts at this edge cannot end
  // in the next cycle.
  logic [MQ_DEPTH-1:0] page_taker_next;
  logic [MQ_DEPTH-1:0] own_taker_next;

  always_comb begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      if (alloc_write[i]) begin
        page_taker_next[i] = alloc_page_state == PAGE_WAIT && page_join_ends;
        own_taker_next[i] = alloc_own_state == OWN_WAIT
                         && (alloc_q.tlb_hit ? own_join_ends : page_source.own_walk_ends);
      end else begin
        page_taker_next[i] = page_walking[i] && page_walk_ends[i];
        own_taker_next[i] = (own_walking[i] && own_walk_ends[i])
                         || (lookup_valid_q && own_target[i] && !lookup_done && own_join_ends);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      page_taker <= '0;
      own_taker <= '0;
    end else begin
      page_taker <= page_done_valid ? page_taker_next : '0;
      own_taker <= own_done_valid ? own_taker_next : '0;
    end
  end

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      if (reset || retire[i]) begin
        page_state[i] <= PAGE_IDLE;
        own_state[i] <= OWN_NONE;
        page_install[i] <= 1'b0;
        own_install[i] <= 1'b0;
        served[i] <= 1'b0;
        released[i] <= 1'b0;
      end else if (alloc_write[i]) begin
        page_state[i] <= alloc_page_state;
        own_state[i] <= alloc_own_state;
        page_install[i] <= 1'b0;
        own_install[i] <= 1'b0;
        served[i] <= 1'b0;
        released[i] <= 1'b0;
      end else begin
        // page walk result
        if (page_taker[i]) begin
          page_state[i] <= PAGE_DONE;
          if (page_state[i] == PAGE_WALK) begin
            page_install[i] <= !page_bus.fault && !page_bus.bus_error;
          end
          if (own_state[i] == OWN_NEED_PAGE) begin
            own_state[i] <= leaf_permits(page_bus.fault, page_bus.bus_error, page_bus.write, page_bus.atomic,
                                         request[i].access[ACCESS_ATOMIC:ACCESS_WRITE])
                           ? OWN_LOOKUP : OWN_NONE;
          end
        end

        // ownership walk result
        if (own_taker[i]) begin
          own_state[i] <= OWN_DONE;
          if (own_state[i] == OWN_WALK) begin
            own_install[i] <= !own_bus.bus_error;
          end
        end

        // ownership lookup result
        if (lookup_valid_q && own_target[i]) begin
          if (lookup_done) begin
            own_state[i] <= OWN_DONE;
          end else if (lookup_starter[i] && !own_join_any) begin
            own_state[i] <= OWN_WALK;
          end else begin
            own_state[i] <= OWN_WAIT;
          end
        end

        // granted slots
        if (granted[i] && offer_kind == SLOT_PAGE_INSTALL) begin
          page_install[i] <= 1'b0;
        end
        if (granted[i] && offer_kind == SLOT_OWN_INSTALL) begin
          own_install[i] <= 1'b0;
        end
        if (granted[i] && offer_kind == SLOT_RELEASE) begin
          released[i] <= 1'b1;
        end
        if (lookup_served[i]) begin
          served[i] <= 1'b1;
        end
      end
    end
  end

  // ENTRY DATA
  request_t request_next [MQ_DEPTH];
  page_result_t page_result_next [MQ_DEPTH];
  page_result_t page_fill;
  page_result_t page_fill_read;

  always_comb begin
    page_fill_read = '0;
    for (int i = 0; i < MQ_DEPTH; i++) begin
      page_fill_read = page_fill_read | ({$bits(page_result_t){page_fill_source[i]}} & page_result[i]);
    end
  end

  assign page_fill = with_granule(page_fill_read, page_fill_va);

  always_comb begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      request_next[i] = alloc_write[i] ? alloc_q.request : request[i];
      if (alloc_write[i]) begin
        page_result_next[i] = alloc_q.page;
      end else if (page_taker[i]) begin
        page_result_next[i] = page_bus;
      end else if (page_filling[i]) begin
        page_result_next[i] = page_fill;
      end else begin
        page_result_next[i] = page_result[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      request[i] <= request_next[i];
      page_result[i] <= page_result_next[i];
      if (alloc_write[i]) begin
        wait_index[i] <= alloc_wait_index;
      end else if (lookup_valid_q && own_state[i] == OWN_LOOKUP) begin
        wait_index[i] <= lookup_wait_index;
      end

      // An entry being allocated was free, so none of these holds for it, and the allocation
      // stays out of the enable.
      if (own_taker[i]) begin
        own_result[i] <= own_bus;
      end
      // Every entry in lookup is written, targets or not, because neither field counts
      // before the ownership part leaves lookup. This keeps the granule compare out of the enable.
      if (lookup_valid_q && own_state[i] == OWN_LOOKUP) begin
        own_result[i] <= lookup_own_q;
      end
      if (own_filling[i]) begin
        own_result[i] <= own_result[own_fill_source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      page_filling <= '0;
      own_filling <= '0;
    end else begin
      page_filling <= alloc_valid_q && !alloc_q.tlb_hit && page_source_valid ? alloc_onehot : '0;
      if (alloc_valid_q && alloc_own_state == OWN_DONE) begin
        own_filling <= alloc_onehot;
      end else if (lookup_valid_q && !lookup_hit_q && own_source_valid) begin
        own_filling <= own_target;
      end else begin
        own_filling <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    page_fill_source <= page_copy & ~(page_copy - 1'b1);
    page_fill_va <= alloc_q.request.va[20:16];
    own_fill_source <= alloc_valid_q && !alloc_q.tlb_hit ? page_source.entry : own_source;
  end

  // STAGE-5 COMPARES
  logic [PA_BITS-1:16] granule_key;

  // The pipe carries the slot's granule for every slot kind, and a request's granule is its page
  // number with VA[20:16] for a 2 MB page, so the key is the stage-4 register without a select.
  assign granule_key = lookup.granule;

  // Each source of the next PPN is compared on its own and the entry then picks a result bit,
  // so the fill select fans out to single bits and never reaches the wide compare.
  logic [MQ_DEPTH-1:0] result_equal_high;
  logic [MQ_DEPTH-1:0] result_equal_low;
  logic [MQ_DEPTH-1:0] fill_hit;
  logic fill_va_equal;
  logic alloc_equal;
  logic bus_equal;
  logic fill_equal;

  assign fill_va_equal = page_fill_va == granule_key[20:16];

  always_comb begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      result_equal_high[i] = page_result[i].ppn[PA_BITS-1:21] == granule_key[PA_BITS-1:21];
      result_equal_low[i] = page_result[i].ppn[20:16] == granule_key[20:16];
      fill_hit[i] = page_fill_source[i]
                 && result_equal_high[i]
                 && (page_result[i].large_page ? fill_va_equal : result_equal_low[i]);
    end
  end

  assign alloc_equal = alloc_q.page.ppn == granule_key;
  assign bus_equal = page_bus.ppn == granule_key;
  assign fill_equal = |fill_hit;

  always_ff @(posedge clk) begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      region_match[i] <= request_next[i].td == alloc.request.td
                      && request_next[i].va[VA_BITS-1:21] == alloc.request.va[VA_BITS-1:21];
      vpn_match[i] <= request_next[i].td == alloc.request.td
                   && request_next[i].va[VA_BITS-1:16] == alloc.request.va[VA_BITS-1:16];
      if (alloc_write[i]) begin
        granule_equal[i] <= alloc_equal;
      end else if (page_taker[i]) begin
        granule_equal[i] <= bus_equal;
      end else if (page_filling[i]) begin
        granule_equal[i] <= fill_equal;
      end else begin
        granule_equal[i] <= result_equal_high[i] && result_equal_low[i];
      end
    end
  end

  // FREE ENTRIES
  logic [MQ_DEPTH-1:0] live_next;
  logic [MQ_DEPTH-1:0] free_next;
  logic [4:0] free_count;
  logic [4:0] free_keep;
  logic [4:0] free_take;
  logic empty_keep;
  logic empty_take;

  assign live_next = (live & ~retire) | alloc_write;
  assign free_next = ~live_next;

  // Both counts are formed from registers, and the late alloc_valid only selects.
  assign free_keep = free_count + 5'(retire_valid_q);
  assign free_take = free_keep - 5'd1;
  assign empty_keep = free_keep == 5'(MQ_DEPTH);
  assign empty_take = free_take == 5'(MQ_DEPTH);

  // The write vector is registered with the allocation, so that the enables of the entry
  // registers come from one flip-flop each.
  logic [MQ_DEPTH-1:0] free_lowest;

  assign free_lowest = free_next & ~(free_next - MQ_DEPTH'(1));

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_onehot <= MQ_DEPTH'(1);
      alloc_write <= '0;
      alloc_entry <= '0;
      free_count <= 5'(MQ_DEPTH);
      mq_empty <= 1'b1;
    end else begin
      alloc_onehot <= free_lowest;
      alloc_write <= alloc_valid ? free_lowest : '0;
      alloc_entry <= lowest_index(free_next);
      free_count <= alloc_valid ? free_take : free_keep;
      mq_empty <= alloc_valid ? empty_take : empty_keep;
    end
  end

  assign mq_free_count = free_count;

  // PAGE WALK STARTS
  // Only an allocation starts a page walk, so the starts queue up in allocation order. A start
  // enters the queue one cycle after its decision.
  logic page_push;
  entry_index_t page_push_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      page_push <= 1'b0;
    end else begin
      page_push <= alloc_walk_start;
    end
  end

  always_ff @(posedge clk) begin
    page_push_entry <= alloc_entry;
  end

  entry_index_t page_start_queue [MQ_DEPTH];
  logic [INDEX_BITS-1:0] page_start_head;
  logic [INDEX_BITS-1:0] page_start_tail;
  logic [4:0] page_start_count;
  logic page_start_pop;

  assign page_start_pop = walk_start_valid && walk_start_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      page_start_head <= '0;
      page_start_tail <= '0;
      page_start_count <= '0;
    end else begin
      if (page_push) begin
        page_start_tail <= page_start_tail == INDEX_BITS'(MQ_DEPTH - 1) ? '0 : page_start_tail + 1'b1;
      end
      if (page_start_pop) begin
        page_start_head <= page_start_head == INDEX_BITS'(MQ_DEPTH - 1) ? '0 : page_start_head + 1'b1;
      end
      page_start_count <= page_start_count + 5'(page_push) - 5'(page_start_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (page_push) begin
      page_start_queue[page_start_tail] <= page_push_entry;
    end
  end

  assign walk_start_valid = page_start_count != 5'd0;
  assign walk_start_entry = page_start_queue[page_start_head];
  assign walk_start_td = request[walk_start_entry[INDEX_BITS-1:0]].td;
  assign walk_start_vpn = request[walk_start_entry[INDEX_BITS-1:0]].va[VA_BITS-1:16];

  // OWNERSHIP WALK STARTS
  logic own_push;
  entry_index_t own_push_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      own_push <= 1'b0;
    end else begin
      own_push <= own_walk_start;
    end
  end

  always_ff @(posedge clk) begin
    own_push_entry <= lookup_entry_q;
  end

  entry_index_t own_start_queue [MQ_DEPTH];
  logic [INDEX_BITS-1:0] own_start_head;
  logic [INDEX_BITS-1:0] own_start_tail;
  logic [4:0] own_start_count;
  logic own_start_pop;

  assign own_start_pop = own_start_valid && own_start_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      own_start_head <= '0;
      own_start_tail <= '0;
      own_start_count <= '0;
    end else begin
      if (own_push) begin
        own_start_tail <= own_start_tail == INDEX_BITS'(MQ_DEPTH - 1) ? '0 : own_start_tail + 1'b1;
      end
      if (own_start_pop) begin
        own_start_head <= own_start_head == INDEX_BITS'(MQ_DEPTH - 1) ? '0 : own_start_head + 1'b1;
      end
      own_start_count <= own_start_count + 5'(own_push) - 5'(own_start_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (own_push) begin
      own_start_queue[own_start_tail] <= own_push_entry;
    end
  end

  // The head entry is also kept one-hot in a register, so the granule for the walker is read
  // without the queue read and a second binary select behind it. After a pop the head is the
  // next queue entry, or the one pushed at that edge if the queue held only one.
  logic [MQ_DEPTH-1:0] own_head_onehot;
  logic [INDEX_BITS-1:0] own_start_second;
  entry_index_t own_head_stay;
  entry_index_t own_head_popped;
  logic [MQ_DEPTH-1:0] own_head_stay_onehot;
  logic [MQ_DEPTH-1:0] own_head_popped_onehot;

  assign own_start_second = own_start_head == INDEX_BITS'(MQ_DEPTH - 1) ? '0 : own_start_head + 1'b1;
  assign own_head_stay = own_start_count == 5'd0 ? own_push_entry : own_start_queue[own_start_head];
  assign own_head_popped = own_start_count == 5'd1 ? own_push_entry : own_start_queue[own_start_second];

  always_comb begin
    for (int i = 0; i < MQ_DEPTH; i++) begin
      own_head_stay_onehot[i] = own_head_stay == 5'(i);
      own_head_popped_onehot[i] = own_head_popped == 5'(i);
    end
  end

  always_ff @(posedge clk) begin
    own_head_onehot <= own_start_pop ? own_head_popped_onehot : own_head_stay_onehot;
  end

  logic [PA_BITS-1:16] own_head_granule;

  always_comb begin
    own_head_granule = '0;
    for (int i = 0; i < MQ_DEPTH; i++) begin
      own_head_granule = own_head_granule | ({(PA_BITS-16){own_head_onehot[i]}} & page_result[i].ppn);
    end
  end

  assign own_start_valid = own_start_count != 5'd0;
  assign own_start_entry = own_start_queue[own_start_head];
  assign own_start_granule = own_head_granule;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset)
    !(alloc_valid && lookup_valid) && !(alloc_valid && release_retire_valid) && !(lookup_valid && release_retire_valid));
  assert property (@(posedge clk) disable iff (reset) !alloc_valid || free_count != 5'd0);
  assert property (@(posedge clk) disable iff (reset) !retire_valid_q || |(retire & released));
  assert property (@(posedge clk) disable iff (reset) !own_walk_start || |(own_target & lookup_starter));

endmodule
