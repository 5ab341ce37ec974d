`timescale 1ns/1ps
package otc_ref_model_pkg;

  // RESULT STATUS
  localparam bit [2:0] STATUS_PASS = 3'd0;
  localparam bit [2:0] STATUS_BYPASS = 3'd1;
  localparam bit [2:0] STATUS_OWNER_FAULT = 3'd2;
  localparam bit [2:0] STATUS_PAGE_FAULT = 3'd3;
  localparam bit [2:0] STATUS_PERMISSION_FAULT = 3'd4;
  localparam bit [2:0] STATUS_BUS_ERROR = 3'd5;
  localparam bit [2:0] STATUS_GRANULE_BLOCKED = 3'd6;

  // GRANULE STATES
  localparam bit [1:0] STATE_SHARED = 2'd0;
  localparam bit [1:0] STATE_PRIVATE = 2'd1;
  localparam bit [1:0] STATE_PRIVATE_READ_ONLY = 2'd2;
  localparam bit [1:0] STATE_BLOCKED = 2'd3;

  // ACCESS BITS
  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_ATOMIC = 2;

  // PAGE-TABLE ENTRY BITS
  localparam int PTE_PRESENT = 0;
  localparam int PTE_LEAF = 1;
  localparam int PTE_WRITE = 2;
  localparam int PTE_ATOMIC = 3;

  // CACHE GEOMETRY
  localparam int SETS = 256;
  localparam int LARGE_ENTRIES = 24;

  // A set is trusted to keep its entries only up to this many distinct tags, which holds for a
  // tree pseudo-LRU whether or not it prefers an invalid way.
  localparam int SAFE_TAGS_PER_SET = 3;

  typedef bit [43:0] address_t;
  typedef bit [38:0] sector_t;

  typedef struct {
    bit [2:0] status;
    bit [43:0] pa;
    bit [7:0] key;
  } result_t;

  typedef struct {
    bit bus_error;
    bit fault;
    bit large_page;
    bit [43:0] base;
    bit write;
    bit atomic;
    sector_t reads [5];
    int read_count;
  } walk_t;

  typedef struct {
    bit bus_error;
    bit [7:0] owner;
    bit [7:0] key;
    bit [1:0] state;
    sector_t sector;
  } owner_t;

  typedef struct {
    result_t result;
    walk_t walk;
    bit owner_read;
    owner_t owner;
    bit [27:0] granule;
  } prediction_t;

  // SPARSE MEMORY IMAGE
  class otc_memory;
    bit [63:0] words [bit [40:0]];
    bit error_sectors [sector_t];

    function void write_word(address_t address, bit [63:0] value);
      words[address[43:3]] = value;
    endfunction

    function bit [63:0] read_word(address_t address);
      if (words.exists(address[43:3]))
        return words[address[43:3]];
      return 64'd0;
    endfunction

    function bit [255:0] read_sector(sector_t sector);
      bit [255:0] data;
      for (int i = 0; i < 4; i++) begin
        address_t address;
        address = {sector, i[1:0], 3'b000};
        data[64*i +: 64] = read_word(address);
      end
      return data;
    endfunction

    function void set_error(address_t address);
      error_sectors[address[43:5]] = 1'b1;
    endfunction

    function bit has_error(sector_t sector);
      return error_sectors.exists(sector);
    endfunction

    function otc_memory copy();
      otc_memory image;
      image = new();
      image.words = words;
      image.error_sectors = error_sectors;
      return image;
    endfunction
  endclass

  // PAGE-TABLE BUILDER
  class otc_page_tables;
    otc_memory memory;
    address_t root_base;

    function new(otc_memory memory, address_t root_base);
      this.memory = memory;
      this.root_base = root_base;
    endfunction

    static function bit [8:0] level_index(int level, bit [47:0] va);
      case (level)
        0: return va[47:39];
        1: return va[38:30];
        2: return va[29:21];
        default: return {4'd0, va[20:16]};
      endcase
    endfunction

    // Tables land at random 4 KB frames over the whole physical space, so every address bit of
    // a table pointer is exercised, and never on a frame that holds other data.
    function address_t allocate_table();
      address_t table_address;
      for (int attempt = 0; attempt < 100; attempt++) begin
        bit clash;
        table_address = {$urandom, 12'd0};
        clash = table_address == '0;
        for (int i = 0; i < 512 && !clash; i++)
          if (memory.words.exists({table_address[43:12], 9'(i)}))
            clash = 1'b1;
        if (!clash)
          break;
      end
      return table_address;
    endfunction

    // Ignored bits of every entry carry noise, so that a design that reads them is caught.
    function bit [63:0] pointer_entry(address_t table_address);
      bit [63:0] entry;
      entry = {$urandom, $urandom};
      entry[43:12] = table_address[43:12];
      entry[PTE_PRESENT] = 1'b1;
      entry[PTE_LEAF] = 1'b0;
      return entry;
    endfunction

    function bit [63:0] leaf_entry(bit large_page, address_t pa, bit write, bit atomic);
      bit [63:0] entry;
      entry = {$urandom, $urandom};
      if (large_page)
        entry[43:21] = pa[43:21];
      else
        entry[43:16] = pa[43:16];
      entry[PTE_PRESENT] = 1'b1;
      if (large_page)
        entry[PTE_LEAF] = 1'b1;
      entry[PTE_WRITE] = write;
      entry[PTE_ATOMIC] = atomic;
      return entry;
    endfunction

    function address_t root_address(bit [7:0] td);
      return root_base + {33'd0, td, 3'b000};
    endfunction

    static function address_t entry_address(address_t table_address, int level, bit [47:0] va);
      return table_address + {32'd0, level_index(level, va), 3'b000};
    endfunction

    // Table address of LEVEL on the path of VA, building missing tables on the way. Returns 0
    // when a leaf or a deliberately broken entry sits above it.
    function address_t table_at(bit [7:0] td, bit [47:0] va, int level);
      address_t address;
      bit [63:0] entry;
      address = root_address(td);
      entry = memory.read_word(address);
      if (entry == 64'd0) begin
        entry = pointer_entry(allocate_table());
        memory.write_word(address, entry);
      end
      if (!entry[PTE_PRESENT] || entry[PTE_LEAF])
        return '0;
      for (int i = 0; i < level; i++) begin
        address = entry_address({entry[43:12], 12'd0}, i, va);
        entry = memory.read_word(address);
        if (entry == 64'd0) begin
          entry = pointer_entry(allocate_table());
          memory.write_word(address, entry);
        end
        if (!entry[PTE_PRESENT] || entry[PTE_LEAF])
          return '0;
      end
      return {entry[43:12], 12'd0};
    endfunction

    // True when VA can get a new leaf of that size without changing any entry that a walk may
    // already have read: every entry on the way is empty or a plain pointer.
    function bit can_map(bit [7:0] td, bit [47:0] va, bit large_page);
      address_t address;
      bit [63:0] entry;
      int leaf_level;
      leaf_level = large_page ? 2 : 3;
      address = root_address(td);
      for (int level = -1; level <= leaf_level; level++) begin
        if (level >= 0)
          address = entry_address({entry[43:12], 12'd0}, level, va);
        entry = memory.read_word(address);
        if (entry == 64'd0)
          return 1'b1;
        if (level == leaf_level)
          return 1'b0;
        if (!entry[PTE_PRESENT] || entry[PTE_LEAF])
          return 1'b0;
      end
      return 1'b0;
    endfunction

    function bit map_page(bit [7:0] td, bit [47:0] va, address_t pa, bit large_page, bit write, bit atomic);
      address_t table_address;
      address_t address;
      int level;
      level = large_page ? 2 : 3;
      table_address = table_at(td, va, level);
      if (table_address == '0)
        return 1'b0;
      address = entry_address(table_address, level, va);
      memory.write_word(address, leaf_entry(large_page, pa, write, atomic));
      return 1'b1;
    endfunction

    // Address of the entry of LEVEL on the path of VA (level -1 is the root entry).
    function address_t path_entry(bit [7:0] td, bit [47:0] va, int level);
      if (level < 0)
        return root_address(td);
      return entry_address(table_at(td, va, level), level, va);
    endfunction

    // Breaks the path of VA at LEVEL: a non-present entry, or a present leaf where none is allowed.
    function void break_path(bit [7:0] td, bit [47:0] va, int level, bit leaf_above);
      address_t address;
      bit [63:0] entry;
      address = path_entry(td, va, level);
      entry = {$urandom, $urandom};
      if (leaf_above) begin
        entry[PTE_PRESENT] = 1'b1;
        entry[PTE_LEAF] = 1'b1;
      end
      else begin
        entry[PTE_PRESENT] = 1'b0;
      end
      memory.write_word(address, entry);
    endfunction
  endclass

  // TRANSLATION MODEL
  class otc_model;
    otc_memory memory;
    address_t root_base;
    address_t own_base;

    function new(otc_memory memory);
      this.memory = memory;
    endfunction

    function walk_t walk(bit [7:0] td, bit [47:0] va);
      walk_t result;
      address_t address;
      bit [63:0] entry;
      result = '{default: '0};
      address = root_base + {33'd0, td, 3'b000};
      for (int level = -1; level <= 3; level++) begin
        if (level >= 0)
          address = otc_page_tables::entry_address({entry[43:12], 12'd0}, level, va);
        result.reads[result.read_count] = address[43:5];
        result.read_count++;
        if (memory.has_error(address[43:5])) begin
          result.bus_error = 1'b1;
          return result;
        end
        entry = memory.read_word(address);
        if (!entry[PTE_PRESENT]) begin
          result.fault = 1'b1;
          return result;
        end
        if (level == 3 || (level == 2 && entry[PTE_LEAF])) begin
          result.large_page = (level == 2);
          result.base = result.large_page ? {entry[43:21], 21'd0} : {entry[43:16], 16'd0};
          result.write = entry[PTE_WRITE];
          result.atomic = entry[PTE_ATOMIC];
          return result;
        end
        if (entry[PTE_LEAF]) begin
          result.fault = 1'b1;
          return result;
        end
      end
      return result;
    endfunction

    function owner_t owner_of(bit [27:0] granule);
      owner_t result;
      address_t address;
      bit [63:0] entry;
      address = own_base + {13'd0, granule, 3'b000};
      result.sector = address[43:5];
      result.bus_error = memory.has_error(address[43:5]);
      entry = memory.read_word(address);
      result.owner = entry[7:0];
      result.key = entry[15:8];
      result.state = entry[17:16];
      return result;
    endfunction

    static function bit owner_permits(owner_t owner, bit [7:0] td, bit [3:0] access);
      case (owner.state)
        STATE_SHARED: return 1'b1;
        STATE_PRIVATE: return owner.owner == td;
        STATE_PRIVATE_READ_ONLY: return owner.owner == td && !access[ACCESS_WRITE] && !access[ACCESS_ATOMIC];
        default: return 1'b0;
      endcase
    endfunction

    static function address_t compose_pa(walk_t walk, bit [47:0] va);
      if (walk.large_page)
        return {walk.base[43:21], va[20:0]};
      return {walk.base[43:16], va[15:0]};
    endfunction

    // Precedence: bus error, page fault, permission fault, granule blocked, ownership fault.
    function prediction_t predict(bit [7:0] td, bit [47:0] va, bit [3:0] access, bit cc_on);
      prediction_t prediction;
      address_t pa;
      prediction = '{default: '0};
      prediction.walk = walk(td, va);
      if (prediction.walk.bus_error) begin
        prediction.result.status = STATUS_BUS_ERROR;
        return prediction;
      end
      if (prediction.walk.fault) begin
        prediction.result.status = STATUS_PAGE_FAULT;
        return prediction;
      end
      pa = compose_pa(prediction.walk, va);
      prediction.granule = pa[43:16];
      if (cc_on) begin
        prediction.owner_read = 1'b1;
        prediction.owner = owner_of(pa[43:16]);
      end
      if ((access[ACCESS_WRITE] && !prediction.walk.write) || (access[ACCESS_ATOMIC] && !prediction.walk.atomic)) begin
        prediction.result.status = STATUS_PERMISSION_FAULT;
        return prediction;
      end
      if (!cc_on) begin
        prediction.result.status = STATUS_BYPASS;
        prediction.result.pa = pa;
        return prediction;
      end
      if (prediction.owner.bus_error) begin
        prediction.result.status = STATUS_BUS_ERROR;
        return prediction;
      end
      if (prediction.owner.state == STATE_BLOCKED) begin
        prediction.result.status = STATUS_GRANULE_BLOCKED;
        return prediction;
      end
      if (!owner_permits(prediction.owner, td, access)) begin
        prediction.result.status = STATUS_OWNER_FAULT;
        return prediction;
      end
      prediction.result.status = STATUS_PASS;
      prediction.result.pa = pa;
      prediction.result.key = prediction.owner.key;
      return prediction;
    endfunction
  endclass

  // CACHE CONTENT TRACKER
  // Tells which requests must hit both caches. Presence is under-approximated (an entry counts
  // only once a result has shown it installed), occupancy is over-approximated (a tag counts from
  // the acceptance of a request that may install it until a clear of the whole structure).
  class otc_cache_tracker;
    bit page_present [bit [39:0]];
    bit large_present [bit [34:0]];
    bit owner_present [bit [27:0]];
    int page_tags [int][bit [31:0]];
    int large_tags [bit [34:0]];
    int owner_tags [int][bit [19:0]];

    function void clear_page();
      page_present.delete();
      page_tags.delete();
    endfunction

    function void clear_owner();
      owner_present.delete();
      owner_tags.delete();
    endfunction

    function void clear_all();
      clear_page();
      clear_owner();
      large_present.delete();
      large_tags.delete();
    endfunction

    // Entries of other TDs stay, so only presence is dropped and occupancy is kept.
    function void forget_td(bit [7:0] td);
      bit [39:0] page_keys [$];
      bit [34:0] large_keys [$];
      foreach (page_present[key])
        if (key[39:32] == td)
          page_keys.push_back(key);
      foreach (large_present[key])
        if (key[34:27] == td)
          large_keys.push_back(key);
      foreach (page_keys[i])
        page_present.delete(page_keys[i]);
      foreach (large_keys[i])
        large_present.delete(large_keys[i]);
      owner_present.delete();
    endfunction

    function void forget_owner();
      owner_present.delete();
    endfunction

    function void forget_page();
      page_present.delete();
    endfunction

    function void note_accept(bit [7:0] td, bit [47:0] va, prediction_t prediction, bit owner_possible);
      if (prediction.walk.bus_error || prediction.walk.fault)
        return;
      if (prediction.walk.large_page)
        large_tags[{td, va[47:21]}] = 1;
      else
        page_tags[int'(va[23:16])][{td, va[47:24]}] = 1;
      if (owner_possible && !prediction.owner.bus_error)
        owner_tags[int'(prediction.granule[7:0])][prediction.granule[27:8]] = 1;
    endfunction

    function void note_result(bit [7:0] td, bit [47:0] va, prediction_t prediction, bit [2:0] status);
      if (prediction.walk.bus_error || prediction.walk.fault)
        return;
      if (prediction.walk.large_page)
        large_present[{td, va[47:21]}] = 1'b1;
      else
        page_present[{td, va[47:16]}] = 1'b1;
      if (status == STATUS_PASS || status == STATUS_OWNER_FAULT || status == STATUS_GRANULE_BLOCKED)
        owner_present[prediction.granule] = 1'b1;
    endfunction

    function bit page_hit(bit [7:0] td, bit [47:0] va, bit large_page);
      if (large_page)
        return large_present.exists({td, va[47:21]}) && large_tags.num() <= LARGE_ENTRIES;
      return page_present.exists({td, va[47:16]}) && page_tags.exists(int'(va[23:16]))
             && page_tags[int'(va[23:16])].num() <= SAFE_TAGS_PER_SET;
    endfunction

    function bit owner_hit(bit [27:0] granule);
      return owner_present.exists(granule) && owner_tags.exists(int'(granule[7:0]))
             && owner_tags[int'(granule[7:0])].num() <= SAFE_TAGS_PER_SET;
    endfunction

    // A permission fault on a TLB hit needs no ownership lookup.
    function bit must_hit(bit [7:0] td, bit [47:0] va, prediction_t prediction, bit cc_on);
      if (prediction.walk.bus_error || prediction.walk.fault)
        return 1'b0;
      if (!page_hit(td, va, prediction.walk.large_page))
        return 1'b0;
      if (!cc_on || prediction.result.status == STATUS_PERMISSION_FAULT)
        return 1'b1;
      return owner_hit(prediction.granule);
    endfunction
  endclass

endpackage
