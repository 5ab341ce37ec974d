const
  BAD_RULE: 0;              -- nonzero breaks one rule, for the check that the model can fail
  EGRESS_DEPTH: 8;
  REQUEST_LIMIT: 3;

type
  Td: enum {T1, T2};
  Va: enum {V1, V2};
  Granule: enum {G1, G2};
  Key: enum {KEY_ZERO, K1, K2};
  Access: enum {READ, WRITE};
  GranuleState: enum {SHARED, PRIVATE, PRIVATE_READ_ONLY, BLOCKED};
  Status: enum {PASS, BYPASS_PASS, OWNER_FAULT, PAGE_FAULT, PERMISSION_FAULT, BUS_ERROR};
  LeafKind: enum {LEAF_NOT_PRESENT, LEAF_SMALL, LEAF_LARGE, LEAF_BUS_ERROR};
  SlotKind: enum {SLOT_IDLE, SLOT_REQUEST, SLOT_RELEASE, SLOT_PAGE_INSTALL, SLOT_OWN_LOOKUP, SLOT_OWN_INSTALL};
  PagePart: enum {PAGE_WALK, PAGE_WAIT, PAGE_DONE};
  OwnPart: enum {OWN_NONE, OWN_NEED_PAGE, OWN_LOOKUP, OWN_WALK, OWN_WAIT, OWN_DONE};
  OfferKind: enum {OFFER_NONE, OFFER_PAGE_INSTALL, OFFER_OWN_INSTALL, OFFER_LOOKUP, OFFER_RELEASE};
  Entry: 0..1;
  Way: 0..1;
  Stage: 0..6;
  RequestChoice: 0..8;      -- 0 none, else TD, VA and access of the request
  ResponseChoice: 0..8;     -- 0 none, else page or ownership walk of an entry, with or without a bus error
  EgressCount: 0..EGRESS_DEPTH;

  PageResult: record
    kind: LeafKind;
    granule: Granule;       -- 64 KB leaf only, a 2 MB leaf maps V1 to G1 and V2 to G2
    write: boolean;
  endrecord;

  OwnResult: record
    bus_error: boolean;
    owner: Td;
    key: Key;
    state: GranuleState;
  endrecord;

  Slot: record
    kind: SlotKind;
    entry: Entry;
    td: Td;
    va: Va;
    access: Access;
    tlb_hit: boolean;
    page: PageResult;
    own_hit: boolean;
    own: OwnResult;
    granule: Granule;
  endrecord;

  PageWay: record
    valid: boolean;
    td: Td;
    va: Va;
    granule: Granule;
    write: boolean;
  endrecord;

  LargeEntry: record
    valid: boolean;
    td: Td;
    write: boolean;
  endrecord;

  OwnWay: record
    valid: boolean;
    granule: Granule;
    own: OwnResult;
  endrecord;

  MissEntry: record
    live: boolean;
    td: Td;
    va: Va;
    access: Access;
    page: PagePart;
    page_owner: Entry;
    page_result: PageResult;
    own: OwnPart;
    own_served: boolean;
    own_owner: Entry;
    own_result: OwnResult;
    page_install: boolean;
    own_install: boolean;
    released: boolean;
  endrecord;

  Queue: array[Entry] of MissEntry;

var
  -- MEMORY
  small_pages: array[Td] of boolean;
  large_write: array[Td] of boolean;
  leaf_present: array[Td] of array[Va] of boolean;
  leaf_granule: array[Td] of array[Va] of Granule;
  leaf_write: array[Td] of array[Va] of boolean;
  owner_of: array[Granule] of Td;
  key_of: array[Granule] of Key;
  state_of: array[Granule] of GranuleState;

  -- PIPELINE AND TABLES
  stage: array[Stage] of Slot;
  page_tlb: array[Way] of PageWay;
  page_victim: Way;
  large_tlb: array[Way] of LargeEntry;
  large_next: Way;
  own_cache: array[Way] of OwnWay;
  own_victim: Way;
  mq: Queue;
  before: Queue;            -- the queue at the start of the cycle, undefined between cycles

  -- ARBITER, CREDITS AND EGRESS
  offer: OfferKind;
  offer_entry: Entry;
  internal_turn: boolean;
  in_ready: boolean;
  egress_count: EgressCount;

  -- CONTROL
  cc_on: boolean;
  requests: 0..REQUEST_LIMIT;
  responses_owed: 0..7;     -- requests accepted and not yet answered

-- RESULT HELPERS
function present(page: PageResult): boolean;
begin
  return page.kind = LEAF_SMALL | page.kind = LEAF_LARGE;
end;

function permitted(access: Access; page: PageResult): boolean;
begin
  return present(page) & (access = READ | page.write);
end;

function granule_of(va: Va; page: PageResult): Granule;
begin
  if page.kind = LEAF_LARGE then
    if va = V1 then
      return G1;
    endif;
    return G2;
  endif;
  return page.granule;
end;

function owner_allows(td: Td; access: Access; own: OwnResult): boolean;
begin
  switch own.state
  case SHARED:
    return true;
  case PRIVATE:
    return own.owner = td;
  case PRIVATE_READ_ONLY:
    return own.owner = td & access = READ;
  else
    return false;
  endswitch;
end;

function judge(td: Td; access: Access; page: PageResult; own_known: boolean; own: OwnResult): Status;
begin
  if page.kind = LEAF_BUS_ERROR then
    return BUS_ERROR;
  endif;
  if page.kind = LEAF_NOT_PRESENT then
    return PAGE_FAULT;
  endif;
  if !permitted(access, page) then
    return PERMISSION_FAULT;
  endif;
  if !cc_on then
    return BYPASS_PASS;
  endif;
  if !own_known then
    error "result with CC on but without an ownership result";
  endif;
  if own.bus_error then
    return BUS_ERROR;
  endif;
  if owner_allows(td, access, own) then
    return PASS;
  endif;
  return OWNER_FAULT;
end;

-- TABLES IN MEMORY
function memory_page(td: Td; va: Va): PageResult;
var
  page: PageResult;
begin
  undefine page;
  page.write := false;
  if !small_pages[td] then
    page.kind := LEAF_LARGE;
    page.write := large_write[td];
  elsif leaf_present[td][va] then
    page.kind := LEAF_SMALL;
    page.granule := leaf_granule[td][va];
    page.write := leaf_write[td][va];
  else
    page.kind := LEAF_NOT_PRESENT;
  endif;
  return page;
end;

function memory_own(granule: Granule): OwnResult;
var
  own: OwnResult;
begin
  own.bus_error := false;
  own.owner := owner_of[granule];
  own.key := key_of[granule];
  own.state := state_of[granule];
  return own;
end;

-- OUTPUT CHECK
procedure check_output(slot: Slot; from_walk: boolean);
var
  status: Status;
  expected_page: PageResult;
  expected_granule: Granule;
  expected: Status;
begin
  status := judge(slot.td, slot.access, slot.page, slot.own_hit, slot.own);
  if status = BUS_ERROR then
    assert from_walk "bus error on a request that hit both caches";
  else
    expected_page := memory_page(slot.td, slot.va);
    if present(expected_page) then
      expected_granule := granule_of(slot.va, expected_page);
      expected := judge(slot.td, slot.access, expected_page, true, memory_own(expected_granule));
    else
      expected := PAGE_FAULT;
    endif;
    assert status = expected "result differs from the tables";
    if status = PASS | status = BYPASS_PASS then
      assert granule_of(slot.va, slot.page) = expected_granule "result carries another granule";
    endif;
    if status = PASS then
      assert slot.own.key = key_of[expected_granule] "result carries another key";
      assert state_of[expected_granule] = SHARED | owner_of[expected_granule] = slot.td "a TD reaches another TD's granule";
    endif;
  endif;
  assert responses_owed > 0 "a response without a request";
  responses_owed := responses_owed - 1;
end;

-- QUEUE HELPERS
function has_granule(e: Entry): boolean;
begin
  return mq[e].live & mq[e].page = PAGE_DONE & present(mq[e].page_result);
end;

function entry_granule(e: Entry): Granule;
begin
  return granule_of(mq[e].va, mq[e].page_result);
end;

function had_granule(e: Entry): boolean;
begin
  return before[e].live & before[e].page = PAGE_DONE & present(before[e].page_result);
end;

function granule_before(e: Entry): Granule;
begin
  return granule_of(before[e].va, before[e].page_result);
end;

function ready_to_release(e: Entry): boolean;
begin
  return mq[e].live & !mq[e].released & mq[e].page = PAGE_DONE
    & !mq[e].page_install & !mq[e].own_install
    & (mq[e].own = OWN_NONE | mq[e].own = OWN_DONE);
end;

function slots_in_flight(request_only: boolean): 0..7;
var
  count: 0..7;
begin
  count := 0;
  for s: Stage do
    if s <= 5 then
      if stage[s].kind = SLOT_REQUEST | (!request_only & stage[s].kind = SLOT_RELEASE) then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function free_entries(): 0..2;
var
  count: 0..2;
begin
  count := 0;
  for e: Entry do
    if !mq[e].live then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function pipeline_empty(): boolean;
begin
  return forall s: Stage do stage[s].kind = SLOT_IDLE endforall;
end;

function queue_empty(): boolean;
begin
  return forall e: Entry do !mq[e].live endforall;
end;

function egress_room(): boolean;
begin
  return egress_count + slots_in_flight(false) + 1 <= EGRESS_DEPTH;
end;

-- OWNERSHIP PART
-- Entries settle against the queue as it was at the start of the cycle and the ownership
-- bus of the cycle. Entries that settle in the same cycle do not see each other.
procedure settle_own(e: Entry; bus_valid: boolean; bus_entry: Entry; bus_own: OwnResult);
var
  granule: Granule;
begin
  granule := entry_granule(e);
  if bus_valid then
    if granule_before(bus_entry) = granule then
      mq[e].own := OWN_DONE;
      mq[e].own_result := bus_own;
      return;
    endif;
  endif;
  for f: Entry do
    if f != e & had_granule(f) & mq[e].own = OWN_NEED_PAGE then
      if before[f].own = OWN_DONE & granule_before(f) = granule then
        mq[e].own := OWN_DONE;
        mq[e].own_result := before[f].own_result;
      endif;
    endif;
  endfor;
  for f: Entry do
    if f != e & had_granule(f) & mq[e].own = OWN_NEED_PAGE then
      if (before[f].own = OWN_WALK | before[f].own = OWN_WAIT) & granule_before(f) = granule then
        mq[e].own := OWN_WAIT;
        if before[f].own = OWN_WALK then
          mq[e].own_owner := f;
        else
          mq[e].own_owner := before[f].own_owner;
        endif;
      endif;
    endif;
  endfor;
  if mq[e].own = OWN_NEED_PAGE then
    mq[e].own := OWN_LOOKUP;
    mq[e].own_served := false;
  endif;
end;

procedure set_page_done(e: Entry; page: PageResult; own_bus_valid: boolean; own_bus_entry: Entry; own_bus: OwnResult);
begin
  mq[e].page := PAGE_DONE;
  mq[e].page_result := page;
  undefine mq[e].page_owner;
  if permitted(mq[e].access, page) & cc_on then
    mq[e].own := OWN_NEED_PAGE;
    settle_own(e, own_bus_valid, own_bus_entry, own_bus);
  else
    mq[e].own := OWN_NONE;
  endif;
end;

-- PAGE PART AT ALLOCATION
procedure allocate(e: Entry; slot: Slot;
                   page_bus_valid: boolean; bus_entry: Entry; bus_page: PageResult;
                   own_bus_valid: boolean; bus_own: OwnResult);
var
  found: boolean;
begin
  undefine mq[e];
  mq[e].live := true;
  mq[e].td := slot.td;
  mq[e].va := slot.va;
  mq[e].access := slot.access;
  mq[e].page_install := false;
  mq[e].own_install := false;
  mq[e].released := false;
  if slot.tlb_hit then
    set_page_done(e, slot.page, own_bus_valid, bus_entry, bus_own);
    return;
  endif;
  -- bad rule 1 ignores the bus
  found := false;
  if page_bus_valid & BAD_RULE != 1 then
    if before[bus_entry].td = slot.td then
      if (present(bus_page) & (bus_page.kind = LEAF_LARGE | before[bus_entry].va = slot.va))
        | (!present(bus_page) & before[bus_entry].va = slot.va) then
        found := true;
        set_page_done(e, bus_page, false, bus_entry, bus_own);
      endif;
    endif;
  endif;
  for f: Entry do
    if f != e & before[f].live & !found then
      if before[f].td = slot.td & before[f].page = PAGE_DONE then
        if (present(before[f].page_result) & (before[f].page_result.kind = LEAF_LARGE | before[f].va = slot.va))
          | (!present(before[f].page_result) & before[f].va = slot.va) then
          found := true;
          set_page_done(e, before[f].page_result, false, bus_entry, bus_own);
        endif;
      endif;
    endif;
  endfor;
  for f: Entry do
    if f != e & before[f].live & !found then
      if before[f].td = slot.td & before[f].va = slot.va & before[f].page != PAGE_DONE then
        found := true;
        mq[e].page := PAGE_WAIT;
        if before[f].page = PAGE_WALK then
          mq[e].page_owner := f;
        else
          mq[e].page_owner := before[f].page_owner;
        endif;
      endif;
    endif;
  endfor;
  if !found then
    mq[e].page := PAGE_WALK;
  endif;
  if mq[e].page != PAGE_DONE then
    if cc_on then
      mq[e].own := OWN_NEED_PAGE;
    else
      mq[e].own := OWN_NONE;
    endif;
  endif;
end;

-- OWNERSHIP LOOKUP RESULT AT STAGE 5
procedure lookup_result(slot: Slot; own_bus_valid: boolean; bus_entry: Entry; bus_own: OwnResult);
var
  owner: Entry;
  settled: boolean;
  copied: boolean;
  slot_entry_walks: boolean;
  result: OwnResult;
begin
  assert before[slot.entry].live "ownership lookup for an entry that is not live";
  if slot.own_hit then
    for f: Entry do
      if before[f].live & before[f].own = OWN_LOOKUP then
        if granule_before(f) = slot.granule then
          mq[f].own := OWN_DONE;
          mq[f].own_result := slot.own;
          undefine mq[f].own_served;
        endif;
      endif;
    endfor;
    return;
  endif;

  -- Copy a result held by a live entry or on the bus before joining or starting a walk. A miss
  -- in the cycle in which the granule's walk result is broadcast would otherwise join a walk
  -- that has ended, and a miss just after it would start a second walk (bad rule 3).
  copied := false;
  if BAD_RULE != 3 then
    if own_bus_valid then
      if granule_before(bus_entry) = slot.granule then
        copied := true;
        result := bus_own;
      endif;
    endif;
    for f: Entry do
      if had_granule(f) & !copied then
        if before[f].own = OWN_DONE & granule_before(f) = slot.granule then
          copied := true;
          result := before[f].own_result;
        endif;
      endif;
    endfor;
  endif;

  -- else join a live walk, else the slot's entry walks
  settled := copied;
  slot_entry_walks := false;
  for f: Entry do
    if had_granule(f) & !settled then
      if before[f].own = OWN_WALK & granule_before(f) = slot.granule then
        settled := true;
        owner := f;
      endif;
    endif;
  endfor;
  if !settled & before[slot.entry].own = OWN_LOOKUP then
    settled := true;
    slot_entry_walks := true;
    owner := slot.entry;
    mq[owner].own := OWN_WALK;
    undefine mq[owner].own_served;
  endif;
  for f: Entry do
    if before[f].live & before[f].own = OWN_LOOKUP & !(f = slot.entry & slot_entry_walks) then
      if granule_before(f) = slot.granule then
        assert settled "ownership lookup miss with no entry to walk";
        undefine mq[f].own_served;
        if copied then
          mq[f].own := OWN_DONE;
          mq[f].own_result := result;
        else
          mq[f].own := OWN_WAIT;
          mq[f].own_owner := owner;
        endif;
      endif;
    endif;
  endfor;
end;

-- STAGE 1: PAGE TLB AND LARGE-PAGE TLB
procedure tlb_access(var slot: Slot);
var
  hits: 0..2;
begin
  switch slot.kind
  case SLOT_REQUEST:
    slot.tlb_hit := false;
    hits := 0;
    for w: Way do
      if page_tlb[w].valid then
        if page_tlb[w].td = slot.td & page_tlb[w].va = slot.va then
          hits := hits + 1;
          slot.tlb_hit := true;
          slot.page.kind := LEAF_SMALL;
          slot.page.granule := page_tlb[w].granule;
          slot.page.write := page_tlb[w].write;
          page_victim := 1 - w;
        endif;
      endif;
    endfor;
    assert hits <= 1 "page TLB multiple hit";
    hits := 0;
    for w: Way do
      if large_tlb[w].valid then
        if large_tlb[w].td = slot.td then
          hits := hits + 1;
          if !slot.tlb_hit then
            slot.tlb_hit := true;
            slot.page.kind := LEAF_LARGE;
            slot.page.write := large_tlb[w].write;
          endif;
        endif;
      endif;
    endfor;
    assert hits <= 1 "large-page TLB multiple hit";
  case SLOT_PAGE_INSTALL:
    if slot.page.kind = LEAF_LARGE then
      if !exists w: Way do large_tlb[w].valid & large_tlb[w].td = slot.td endexists then
        if !large_tlb[0].valid then
          large_tlb[0].valid := true;
          large_tlb[0].td := slot.td;
          large_tlb[0].write := slot.page.write;
        elsif !large_tlb[1].valid then
          large_tlb[1].valid := true;
          large_tlb[1].td := slot.td;
          large_tlb[1].write := slot.page.write;
        else
          large_tlb[large_next].td := slot.td;
          large_tlb[large_next].write := slot.page.write;
          large_next := 1 - large_next;
        endif;
      endif;
    else
      page_tlb[page_victim].valid := true;
      page_tlb[page_victim].td := slot.td;
      page_tlb[page_victim].va := slot.va;
      page_tlb[page_victim].granule := slot.page.granule;
      page_tlb[page_victim].write := slot.page.write;
      page_victim := 1 - page_victim;
    endif;
  else
  endswitch;
end;

-- STAGE 3: OWNERSHIP CACHE
procedure own_read(var slot: Slot; granule: Granule);
var
  hits: 0..2;
begin
  slot.own_hit := false;
  hits := 0;
  for w: Way do
    if own_cache[w].valid then
      if own_cache[w].granule = granule then
        hits := hits + 1;
        slot.own_hit := true;
        slot.own := own_cache[w].own;
        own_victim := 1 - w;
      endif;
    endif;
  endfor;
  assert hits <= 1 "ownership cache multiple hit";
end;

procedure own_access(var slot: Slot);
begin
  if !cc_on then
    return;
  endif;
  switch slot.kind
  case SLOT_REQUEST:
    if slot.tlb_hit then
      if permitted(slot.access, slot.page) then
        own_read(slot, granule_of(slot.va, slot.page));
      endif;
    endif;
  case SLOT_OWN_LOOKUP:
    own_read(slot, slot.granule);
  case SLOT_OWN_INSTALL:
    own_cache[own_victim].valid := true;
    own_cache[own_victim].granule := slot.granule;
    own_cache[own_victim].own := slot.own;
    own_victim := 1 - own_victim;
  else
  endswitch;
end;

-- SLOTS OFFERED BY THE MISS QUEUE
procedure choose_offer();
begin
  offer := OFFER_NONE;
  undefine offer_entry;
  for e: Entry do
    if offer = OFFER_NONE & mq[e].live & mq[e].page_install then
      offer := OFFER_PAGE_INSTALL;
      offer_entry := e;
    endif;
  endfor;
  for e: Entry do
    if offer = OFFER_NONE & mq[e].live & mq[e].own_install then
      offer := OFFER_OWN_INSTALL;
      offer_entry := e;
    endif;
  endfor;
  for e: Entry do
    if offer = OFFER_NONE & mq[e].live & mq[e].own = OWN_LOOKUP then
      if !mq[e].own_served then
        offer := OFFER_LOOKUP;
        offer_entry := e;
      endif;
    endif;
  endfor;
  for e: Entry do
    if offer = OFFER_NONE & ready_to_release(e) then
      offer := OFFER_RELEASE;
      offer_entry := e;
    endif;
  endfor;
end;

procedure grant_offer(var slot: Slot);
var
  e: Entry;
  granule: Granule;
begin
  undefine slot;
  e := offer_entry;
  slot.entry := e;
  switch offer
  case OFFER_PAGE_INSTALL:
    slot.kind := SLOT_PAGE_INSTALL;
    slot.td := mq[e].td;
    slot.va := mq[e].va;
    slot.page := mq[e].page_result;
    mq[e].page_install := false;
  case OFFER_OWN_INSTALL:
    slot.kind := SLOT_OWN_INSTALL;
    slot.granule := entry_granule(e);
    slot.own_hit := true;
    slot.own := mq[e].own_result;
    mq[e].own_install := false;
  case OFFER_LOOKUP:
    slot.kind := SLOT_OWN_LOOKUP;
    granule := entry_granule(e);
    slot.granule := granule;
    slot.own_hit := false;
    -- every entry in lookup at the end of the grant cycle
    for f: Entry do
      if mq[f].live & mq[f].own = OWN_LOOKUP then
        if entry_granule(f) = granule then
          mq[f].own_served := true;
        endif;
      endif;
    endfor;
  case OFFER_RELEASE:
    slot.kind := SLOT_RELEASE;
    slot.td := mq[e].td;
    slot.va := mq[e].va;
    slot.access := mq[e].access;
    slot.page := mq[e].page_result;
    slot.own_hit := mq[e].own = OWN_DONE;
    if slot.own_hit then
      slot.own := mq[e].own_result;
    endif;
    mq[e].released := true;

    -- bad rule 2 frees the entry at the grant
    if BAD_RULE = 2 then
      undefine mq[e];
      mq[e].live := false;
    endif;
  else
    error "grant without an offer";
  endswitch;
  offer := OFFER_NONE;
  undefine offer_entry;
end;

function idle_slot(): Slot;
var
  slot: Slot;
begin
  undefine slot;
  slot.kind := SLOT_IDLE;
  return slot;
end;

function request_slot(choice: RequestChoice): Slot;
var
  slot: Slot;
  code: 0..7;
begin
  undefine slot;
  code := choice - 1;
  slot.kind := SLOT_REQUEST;
  if code / 4 = 0 then
    slot.td := T1;
  else
    slot.td := T2;
  endif;
  if (code / 2) % 2 = 0 then
    slot.va := V1;
  else
    slot.va := V2;
  endif;
  if code % 2 = 0 then
    slot.access := READ;
  else
    slot.access := WRITE;
  endif;
  slot.tlb_hit := false;
  slot.own_hit := false;
  return slot;
end;

-- ONE CLOCK CYCLE
procedure clock(request: RequestChoice; response: ResponseChoice);
var
  slot: Slot;
  load: Slot;
  page_bus_valid: boolean;
  own_bus_valid: boolean;
  bus_entry: Entry;
  bus_page: PageResult;
  bus_own: OwnResult;
  code: 0..7;
  free: Entry;
  found: boolean;
  release_room: boolean;
begin
  before := mq;
  release_room := egress_room();

  -- WALK RESULT ON THE BUS
  page_bus_valid := false;
  own_bus_valid := false;
  undefine bus_entry;
  undefine bus_page;
  undefine bus_own;
  if response != 0 then
    code := response - 1;
    bus_entry := code % 2;
    if code / 4 = 0 then
      page_bus_valid := true;
      if (code / 2) % 2 = 1 then
        bus_page.kind := LEAF_BUS_ERROR;
        bus_page.write := false;
      else
        bus_page := memory_page(before[bus_entry].td, before[bus_entry].va);
      endif;
    else
      own_bus_valid := true;
      if (code / 2) % 2 = 1 then
        bus_own.bus_error := true;
      else
        bus_own := memory_own(granule_before(bus_entry));
      endif;
    endif;
  endif;

  -- STAGES 1 AND 3
  tlb_access(stage[1]);
  own_access(stage[3]);

  -- STAGE 5
  slot := stage[5];
  switch slot.kind
  case SLOT_REQUEST:
    if slot.tlb_hit & (!permitted(slot.access, slot.page) | !cc_on | slot.own_hit) then
      check_output(slot, false);
    else
      found := false;
      for e: Entry do
        if !before[e].live & !found then
          found := true;
          free := e;
        endif;
      endfor;
      assert found "allocation without a free entry";
      allocate(free, slot, page_bus_valid, bus_entry, bus_page, own_bus_valid, bus_own);
    endif;
  case SLOT_RELEASE:
    check_output(slot, true);
    if BAD_RULE != 2 then
      assert before[slot.entry].live & before[slot.entry].released "release of an entry that is not live";
      assert forall f: Entry do
               !(before[f].live & before[f].page = PAGE_WAIT & before[f].page_owner = slot.entry)
               & !(before[f].live & before[f].own = OWN_WAIT & before[f].own_owner = slot.entry)
             endforall "entry freed while another entry waits on it";
      undefine mq[slot.entry];
      mq[slot.entry].live := false;
    endif;
  case SLOT_OWN_LOOKUP:
    lookup_result(slot, own_bus_valid, bus_entry, bus_own);
  else
  endswitch;

  -- BUS TAKERS
  if page_bus_valid then
    assert before[bus_entry].live & before[bus_entry].page = PAGE_WALK "page walk result for an entry without a walk";
    for f: Entry do
      if before[f].live & before[f].page = PAGE_WAIT then
        if before[f].page_owner = bus_entry then
          set_page_done(f, bus_page, false, bus_entry, bus_own);
        endif;
      endif;
    endfor;
    set_page_done(bus_entry, bus_page, false, bus_entry, bus_own);
    mq[bus_entry].page_install := present(bus_page);
  endif;
  if own_bus_valid then
    assert before[bus_entry].live & before[bus_entry].own = OWN_WALK "ownership walk result for an entry without a walk";
    for f: Entry do
      if before[f].live & before[f].own = OWN_WAIT then
        if before[f].own_owner = bus_entry then
          mq[f].own := OWN_DONE;
          mq[f].own_result := bus_own;
          undefine mq[f].own_owner;
        endif;
      endif;
    endfor;
    mq[bus_entry].own := OWN_DONE;
    mq[bus_entry].own_result := bus_own;
    mq[bus_entry].own_install := !bus_own.bus_error;
  endif;

  -- STAGE 0 LOAD
  if internal_turn & offer != OFFER_NONE & (offer != OFFER_RELEASE | release_room) then
    grant_offer(load);
  elsif request != 0 then
    load := request_slot(request);
    requests := requests + 1;
    responses_owed := responses_owed + 1;
  elsif offer != OFFER_NONE & (offer != OFFER_RELEASE | release_room) then
    grant_offer(load);
  else
    load := idle_slot();
  endif;

  -- EGRESS WITH OUT_READY HIGH
  if egress_count > 0 then
    egress_count := egress_count - 1;
  endif;
  if stage[5].kind = SLOT_RELEASE | (stage[5].kind = SLOT_REQUEST & stage[5].tlb_hit
     & (!permitted(stage[5].access, stage[5].page) | !cc_on | stage[5].own_hit)) then
    assert egress_count < EGRESS_DEPTH "egress FIFO overflow";
    egress_count := egress_count + 1;
  endif;

  -- SHIFT
  for s: Stage do
    if s < 6 then
      stage[6 - s] := stage[5 - s];
    endif;
  endfor;
  stage[0] := load;

  -- OFFER AND CREDITS FOR THE NEXT CYCLE
  if offer = OFFER_NONE then
    choose_offer();
  endif;
  internal_turn := offer != OFFER_NONE & load.kind = SLOT_REQUEST;
  in_ready := !internal_turn & egress_room()
    & free_entries() >= slots_in_flight(true) + 1;

  undefine before;

  -- A NEW EPISODE OF REQUESTS AT REST
  if pipeline_empty() & queue_empty() then
    assert responses_owed = 0 "a request was never answered";
    requests := 0;
  endif;
end;

-- START STATES
-- Configuration 0: T1 maps the 2 MB page read-only, T2 maps V1 to G2 and not V2, both granules
-- private. Configuration 1: T1 maps it writable, T2 also maps V2 read-only to G1, G1 shared.
-- Configuration 2: both TDs use 64 KB pages, so four tags compete for the two ways.
ruleset config: 0..2; start_cc: boolean do
startstate "memory configuration"
begin
  small_pages[T1] := config = 2;
  small_pages[T2] := true;
  if config = 2 then
    undefine large_write[T1];
    leaf_present[T1][V1] := true;
    leaf_granule[T1][V1] := G1;
    leaf_write[T1][V1] := true;
    leaf_present[T1][V2] := true;
    leaf_granule[T1][V2] := G2;
    leaf_write[T1][V2] := false;
  else
    large_write[T1] := config = 1;
    undefine leaf_present[T1];
    undefine leaf_granule[T1];
    undefine leaf_write[T1];
  endif;
  undefine large_write[T2];
  leaf_present[T2][V1] := true;
  leaf_granule[T2][V1] := G2;
  leaf_write[T2][V1] := true;
  leaf_present[T2][V2] := config != 0;
  if config != 0 then
    leaf_granule[T2][V2] := G1;
    leaf_write[T2][V2] := false;
  else
    undefine leaf_granule[T2][V2];
    undefine leaf_write[T2][V2];
  endif;
  owner_of[G1] := T1;
  key_of[G1] := K1;
  if config = 1 then
    state_of[G1] := SHARED;
  else
    state_of[G1] := PRIVATE;
  endif;
  owner_of[G2] := T2;
  key_of[G2] := K2;
  state_of[G2] := PRIVATE;

  for s: Stage do
    stage[s] := idle_slot();
  endfor;
  for w: Way do
    undefine page_tlb[w];
    page_tlb[w].valid := false;
    undefine large_tlb[w];
    large_tlb[w].valid := false;
    undefine own_cache[w];
    own_cache[w].valid := false;
  endfor;
  page_victim := 0;
  large_next := 0;
  own_victim := 0;
  for e: Entry do
    undefine mq[e];
    mq[e].live := false;
  endfor;
  undefine before;
  offer := OFFER_NONE;
  undefine offer_entry;
  internal_turn := false;
  in_ready := true;
  egress_count := 0;
  cc_on := start_cc;
  requests := 0;
  responses_owed := 0;
endstartstate;
endruleset;

-- CLOCK
function response_possible(response: ResponseChoice): boolean;
var
  code: 0..7;
  e: Entry;
begin
  if response = 0 then
    return true;
  endif;
  code := response - 1;
  e := code % 2;
  if code / 4 = 0 then
    return mq[e].live & mq[e].page = PAGE_WALK;
  endif;
  return mq[e].live & mq[e].own = OWN_WALK;
end;

ruleset request: RequestChoice; response: ResponseChoice do
rule "clock cycle"
  (request = 0 | (in_ready & requests < REQUEST_LIMIT))
  & response_possible(response)
==>
begin
  clock(request, response);
endrule;
endruleset;

-- INVARIANTS
invariant "page TLB holds a tag once"
  !(page_tlb[0].valid & page_tlb[1].valid
    & page_tlb[0].td = page_tlb[1].td & page_tlb[0].va = page_tlb[1].va);

invariant "large-page TLB holds a page once"
  !(large_tlb[0].valid & large_tlb[1].valid & large_tlb[0].td = large_tlb[1].td);

invariant "ownership cache holds a granule once"
  !(own_cache[0].valid & own_cache[1].valid & own_cache[0].granule = own_cache[1].granule);

invariant "one page walk per page and TD"
  !(mq[0].live & mq[1].live & mq[0].page = PAGE_WALK & mq[1].page = PAGE_WALK
    & mq[0].td = mq[1].td & mq[0].va = mq[1].va);

invariant "one ownership walk per granule"
  !(mq[0].live & mq[1].live & mq[0].own = OWN_WALK & mq[1].own = OWN_WALK
    & entry_granule(0) = entry_granule(1));

invariant "page waiters wait on a live walk"
  forall e: Entry do
    (mq[e].live & mq[e].page = PAGE_WAIT)
      -> (mq[mq[e].page_owner].live & mq[mq[e].page_owner].page = PAGE_WALK
          & mq[mq[e].page_owner].td = mq[e].td & mq[mq[e].page_owner].va = mq[e].va)
  endforall;

invariant "ownership waiters wait on a live walk"
  forall e: Entry do
    (mq[e].live & mq[e].own = OWN_WAIT)
      -> (mq[mq[e].own_owner].live & mq[mq[e].own_owner].own = OWN_WALK
          & entry_granule(mq[e].own_owner) = entry_granule(e))
  endforall;

invariant "ownership parts only with CC on"
  forall e: Entry do
    mq[e].live -> (cc_on | mq[e].own = OWN_NONE)
  endforall;

-- SCENARIOS THAT MUST BE REACHED
cover "allocation meets the page walk result on the bus"
  stage[5].kind = SLOT_REQUEST & !stage[5].tlb_hit
  & exists e: Entry do mq[e].live & mq[e].page = PAGE_WALK & mq[e].td = stage[5].td & mq[e].va = stage[5].va endexists;

cover "a request that read the TLB before the install allocates after it"
  stage[5].kind = SLOT_REQUEST & !stage[5].tlb_hit
  & exists s: Stage do s < 5 & stage[s].kind = SLOT_PAGE_INSTALL endexists;

cover "a release waits in the pipeline behind an install"
  exists s: Stage do exists t: Stage do
    s < t & t <= 5 & stage[s].kind = SLOT_RELEASE & stage[t].kind = SLOT_PAGE_INSTALL
  endexists endexists;

cover "two entries of one 2 MB page hold different granules"
  has_granule(0) & has_granule(1) & mq[0].page_result.kind = LEAF_LARGE
  & mq[1].page_result.kind = LEAF_LARGE & entry_granule(0) != entry_granule(1);

cover "one page walk serves a read and a write with different verdicts"
  mq[0].live & mq[1].live & mq[0].page = PAGE_DONE & mq[1].page = PAGE_DONE
  & mq[0].td = mq[1].td & mq[0].va = mq[1].va & mq[0].access != mq[1].access
  & permitted(READ, mq[0].page_result) & !permitted(WRITE, mq[0].page_result);

cover "one ownership lookup serves two entries"
  mq[0].live & mq[1].live & mq[0].own = OWN_LOOKUP & mq[1].own = OWN_LOOKUP
  & mq[0].own_served & mq[1].own_served;

cover "a page TLB way is replaced"
  page_tlb[0].valid & page_tlb[1].valid & stage[1].kind = SLOT_PAGE_INSTALL;
