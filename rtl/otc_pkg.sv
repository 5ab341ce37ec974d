// Shared widths, encodings and slot formats of Pastoral-OTC.
package otc_pkg;

  // SIZES
  localparam int VA_BITS = 48;
  localparam int PA_BITS = 44;
  localparam int TAG_BITS = 36;
  localparam int TD_BITS = 8;
  localparam int KEY_BITS = 8;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int LARGE_ENTRIES = 24;
  localparam int WALK_CACHE_ENTRIES = 16;
  localparam int EGRESS_DEPTH = 8;
  localparam int FAULT_LOG_DEPTH = 8;
  localparam int QUIET_CYCLES = 256;
  localparam int POWER_QUIET_CYCLES = 2048;
  localparam int REGION_RESET_CYCLES = 16;

  // ACCESS BITS
  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_ATOMIC = 2;

  // RESULT STATUS
  typedef enum logic [2:0] {
    STATUS_PASS = 3'd0,
    STATUS_BYPASS = 3'd1,
    STATUS_OWNER_FAULT = 3'd2,
    STATUS_PAGE_FAULT = 3'd3,
    STATUS_PERM_FAULT = 3'd4,
    STATUS_BUS_ERROR = 3'd5,
    STATUS_GRANULE_BLOCKED = 3'd6
  } status_t;

  // GRANULE STATE
  typedef enum logic [1:0] {
    GRANULE_SHARED = 2'd0,
    GRANULE_PRIVATE = 2'd1,
    GRANULE_PRIVATE_RO = 2'd2,
    GRANULE_BLOCKED = 2'd3
  } granule_state_t;

  // SLOT KINDS
  typedef enum logic [3:0] {
    SLOT_IDLE = 4'd0,
    SLOT_REQUEST = 4'd1,
    SLOT_RELEASE = 4'd2,
    SLOT_PAGE_INSTALL = 4'd3,
    SLOT_OWN_LOOKUP = 4'd4,
    SLOT_OWN_INSTALL = 4'd5,
    SLOT_TLB_CLEAR = 4'd6,
    SLOT_OWN_CLEAR = 4'd7,
    SLOT_SCAN_READ = 4'd8,
    SLOT_SCAN_WRITE = 4'd9
  } slot_kind_t;

  // SWEEPS
  typedef enum logic [1:0] {
    SWEEP_TLB_CLEAR = 2'd0,
    SWEEP_OWN_CLEAR = 2'd1,
    SWEEP_INVAL = 2'd2
  } sweep_kind_t;

  // LEAF AND OWNERSHIP RESULTS
  typedef struct packed {
    logic fault;                 // page fault
    logic bus_error;
    logic large_page;            // 2 MB leaf
    logic [PA_BITS-1:16] ppn;    // for a 2 MB leaf only [43:21] count
    logic write;
    logic atomic;
  } page_result_t;

  typedef struct packed {
    logic bus_error;
    logic [TD_BITS-1:0] owner;
    logic [KEY_BITS-1:0] key;
    granule_state_t state;
  } own_result_t;

  // REQUEST PAYLOAD
  typedef struct packed {
    logic [VA_BITS-1:0] va;
    logic [TAG_BITS-1:0] tag;
    logic [TD_BITS-1:0] td;
    logic [3:0] access;
  } request_t;

  // SLOT OFFERED BY THE MISS QUEUE
  typedef struct packed {
    slot_kind_t kind;            // release, page install, ownership lookup or install
    logic [4:0] entry;
    request_t request;           // release: the request; page install: va and td
    page_result_t page;          // release and page install
    logic own_valid;             // release: ownership result present (CC on)
    own_result_t own;            // release and ownership install
    logic [PA_BITS-1:16] granule; // ownership lookup and install
  } mq_slot_t;

  // ALLOCATION AT STAGE 5
  typedef struct packed {
    request_t request;
    logic tlb_hit;               // page part already known
    page_result_t page;          // valid when tlb_hit
    logic own_needed;            // CC on: ownership part needed
  } alloc_t;

  // OWNERSHIP LOOKUP RESULT AT STAGE 5
  typedef struct packed {
    logic [4:0] entry;
    logic [PA_BITS-1:16] granule;
    logic hit;
    own_result_t own;
  } lookup_result_t;

  // ENTRY FORMATS
  typedef struct packed {
    logic parity;
    logic atomic;
    logic write;
    logic [PA_BITS-1:16] ppn;
    logic [TD_BITS-1:0] td;
    logic [VA_BITS-1:24] tag;
    logic valid;
  } tlb_word_t;

  typedef struct packed {
    logic parity;
    logic [62:39] zero;
    granule_state_t state;
    logic [KEY_BITS-1:0] key;
    logic [TD_BITS-1:0] owner;
    logic [PA_BITS-1:24] tag;
    logic valid;
  } own_word_t;

  // SLOT AT STAGES 0 AND 1
  typedef struct packed {
    slot_kind_t kind;
    logic [4:0] entry;
    request_t request;           // sweeps: va[23:16] holds the set
    page_result_t page;          // release and page install
    logic own_valid;             // release: ownership result present
    own_result_t own;            // release and ownership install
    logic [PA_BITS-1:16] granule; // ownership lookup and install; sweeps: [23:16] holds the set
    logic [TD_BITS-1:0] sweep_id;
    logic sweep_by_key;
    logic sweep_own;             // sweep slot also reaches the ownership cache
  } slot_t;

  // SLOT AT STAGES 2 TO 5
  typedef struct packed {
    slot_kind_t kind;
    logic [4:0] entry;
    request_t request;
    logic tlb_hit;               // request: page or large-page TLB hit
    page_result_t page;          // request: the TLB entry found; release: carried
    logic perm_fault;            // request or release: access not permitted by the leaf
    logic own_valid;
    own_result_t own;
    logic [PA_BITS-1:16] granule; // request and release: PA[43:16]
    logic [TD_BITS-1:0] sweep_id;
    logic sweep_by_key;
    logic sweep_own;
  } resolved_slot_t;

endpackage
