diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-27 02:02:35.350536714 +0000
+++ b/design.json	2026-12-27 02:04:27.150513027 +0000
@@ -76,7 +76,8 @@
       "+test=reset_sweep",
       "+test=bist",
       "+test=backpressure",
-      "+test=parity +fakeram_flip=8000:40:0:15:u_ram"
+      "+test=parity +fakeram_flip=8000:40:0:15:u_ram",
+      "+test=blocked"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/model/otc_ref_model.sv b/model/otc_ref_model.sv
--- a/model/otc_ref_model.sv	2026-12-27 02:02:35.351264096 +0000
+++ b/model/otc_ref_model.sv	2026-12-27 02:02:39.050980779 +0000
@@ -8,6 +8,7 @@
   localparam bit [2:0] STATUS_PAGE_FAULT = 3'd3;
   localparam bit [2:0] STATUS_PERMISSION_FAULT = 3'd4;
   localparam bit [2:0] STATUS_BUS_ERROR = 3'd5;
+  localparam bit [2:0] STATUS_GRANULE_BLOCKED = 3'd6;
 
   // GRANULE STATES
   localparam bit [1:0] STATE_SHARED = 2'd0;
@@ -340,7 +341,7 @@
       return {walk.base[43:16], va[15:0]};
     endfunction
 
-    // Precedence: bus error, page fault, permission fault, ownership fault.
+    // Precedence: bus error, page fault, permission fault, granule blocked, ownership fault.
     function prediction_t predict(bit [7:0] td, bit [47:0] va, bit [3:0] access, bit cc_on);
       prediction_t prediction;
       address_t pa;
@@ -373,6 +374,10 @@
         prediction.result.status = STATUS_BUS_ERROR;
         return prediction;
       end
+      if (prediction.owner.state == STATE_BLOCKED) begin
+        prediction.result.status = STATUS_GRANULE_BLOCKED;
+        return prediction;
+      end
       if (!owner_permits(prediction.owner, td, access)) begin
         prediction.result.status = STATUS_OWNER_FAULT;
         return prediction;
@@ -456,7 +461,7 @@
         large_present[{td, va[47:21]}] = 1'b1;
       else
         page_present[{td, va[47:16]}] = 1'b1;
-      if (status == STATUS_PASS || status == STATUS_OWNER_FAULT)
+      if (status == STATUS_PASS || status == STATUS_OWNER_FAULT || status == STATUS_GRANULE_BLOCKED)
         owner_present[prediction.granule] = 1'b1;
     endfunction
 
diff -ruN a/tb/pastoral_otc_tb.sv b/tb/pastoral_otc_tb.sv
--- a/tb/pastoral_otc_tb.sv	2026-12-27 02:02:35.351455751 +0000
+++ b/tb/pastoral_otc_tb.sv	2026-12-27 02:15:48.031650400 +0000
@@ -17,7 +17,7 @@
   localparam bit [11:0] REG_PARITY_COUNT = 12'h02C;
   localparam bit [11:0] REG_BIST_CTRL = 12'h030;
   localparam bit [11:0] REG_BIST_STATUS = 12'h034;
-  localparam bit [31:0] ID_VALUE = 32'h4F54_4301;
+  localparam bit [31:0] ID_VALUE = 32'h4F54_4302;
 
   // TIMING RULES
   localparam int HIT_LATENCY = 6;
@@ -240,6 +240,13 @@
 
   fault_record_t fault_records [$];
 
+  // Directed requests carry the status that the specification gives them, by TD and VA, and it
+  // is checked beside the model's prediction.
+  bit [2:0] directed_status [bit [55:0]];
+  int directed_count;
+  int status_counts [8];
+  int logged_statuses [8];
+
   // EGRESS
   int out_ready_percent;
   int out_ready_stall_left;
@@ -505,6 +512,15 @@
       report_error($sformatf("tag %h got status %0d pa %h key %h; %s", tag, status, pa, key, describe(entry)));
     else if (entry.accept_cycle > presence_epoch)
       tracker.note_result(entry.td, entry.va, entry.options[match], status);
+    if (status == STATUS_GRANULE_BLOCKED && !entry.owner_possible)
+      report_error($sformatf("tag %h accepted with CC off left with status granule blocked; %s", tag, describe(entry)));
+    if (directed_status.exists({entry.td, entry.va})) begin
+      if (status != directed_status[{entry.td, entry.va}])
+        report_error($sformatf("tag %h got status %0d where the specification gives %0d; %s", tag, status,
+                               directed_status[{entry.td, entry.va}], describe(entry)));
+      directed_status.delete({entry.td, entry.va});
+    end
+    status_counts[status]++;
     if (status >= STATUS_OWNER_FAULT) begin
       fault_record_t record;
       record.va = entry.va;
@@ -837,7 +853,7 @@
       head_tag = out_tag;
       head_since = cycle;
     end
-    if (out_status > STATUS_BUS_ERROR)
+    if (out_status > STATUS_GRANULE_BLOCKED)
       report_error($sformatf("status code %0d is never sent", out_status));
     if (out_ready === 1'b1) begin
       check_result(out_tag, out_status, out_pa, out_key, head_since);
@@ -1673,6 +1689,8 @@
             && record.access == info[27:24] && record.status == info[30:28])
           found = 1'b1;
       end
+      if (found)
+        logged_statuses[info[30:28]]++;
       if (!found)
         report_error($sformatf("%s: fault log entry %0d (va %h%h info %h) matches no fault in order", what, i,
                                info[15:0], va_low, info));
@@ -3432,6 +3450,270 @@
     final_checks();
   endtask
 
+  // GRANULE BLOCKED
+  // With CC on a request whose granule is blocked leaves with status 6, after bus error, page
+  // fault and permission fault and before an owner mismatch. Each page has a granule of its own,
+  // so its first request walks both tables and the next one hits both caches.
+  localparam int BLOCKED_ACCESSES = 8;
+  localparam bit [3:0] BLOCKED_ACCESS [BLOCKED_ACCESSES] = '{4'b0000, 4'b0001, 4'b0010, 4'b0011, 4'b0100,
+                                                             4'b0101, 4'b0111, 4'b1011};
+
+  // Index 0 is owned by the requester, index 1 by another TD.
+  int blocked_pages [2][BLOCKED_ACCESSES];
+
+  function automatic int add_granule_page(bit [7:0] td, bit [7:0] owner, bit [1:0] state, bit write, bit atomic);
+    int index;
+    index = add_page(td, 1'b0, write, atomic);
+    write_owner(pages[index].pa[43:16], owner, 8'($urandom), state);
+    return index;
+  endfunction
+
+  // Sends a request whose status the specification gives, with a VA of its own.
+  function automatic bit [47:0] send_directed(int index, int granule, bit [3:0] access, bit [2:0] status);
+    bit [47:0] va;
+    va = page_address(index, granule);
+    va[15:0] = 16'(directed_count);
+    directed_count++;
+    directed_status[{pages[index].td, va}] = status;
+    send(pages[index].td, va, access);
+    return va;
+  endfunction
+
+  function automatic int latency_of_request(int index, bit [47:0] va);
+    return latency_of.exists({pages[index].td, va}) ? latency_of[{pages[index].td, va}] : -1;
+  endfunction
+
+  function automatic int owner_reads(int index, int granule);
+    return count_reads(model.owner_of(pages[index].pa[43:16] + 28'(granule)).sector);
+  endfunction
+
+  // One request of every blocked page with its access type. A walk round must miss and read
+  // each ownership entry, a hit round must hit both caches and read nothing.
+  task automatic blocked_round(bit cc_on, bit hit, string what);
+    bit [47:0] va [2][BLOCKED_ACCESSES];
+    int reads [2][BLOCKED_ACCESSES];
+    longint reads_before;
+    reads_before = total_reads;
+    for (int owner = 0; owner < 2; owner++)
+      for (int a = 0; a < BLOCKED_ACCESSES; a++) begin
+        reads[owner][a] = owner_reads(blocked_pages[owner][a], 0);
+        va[owner][a] = send_directed(blocked_pages[owner][a], 0, BLOCKED_ACCESS[a],
+                                     cc_on ? STATUS_GRANULE_BLOCKED : STATUS_BYPASS);
+      end
+    wait_idle(20000, what);
+    for (int owner = 0; owner < 2; owner++)
+      for (int a = 0; a < BLOCKED_ACCESSES; a++) begin
+        int latency;
+        latency = latency_of_request(blocked_pages[owner][a], va[owner][a]);
+        if (hit && latency != HIT_LATENCY)
+          report_error($sformatf("%s: access %b (owner %0d) took %0d cycles, not a hit", what, BLOCKED_ACCESS[a], owner, latency));
+        if (!hit && latency <= HIT_LATENCY)
+          report_error($sformatf("%s: access %b (owner %0d) took %0d cycles where it must walk", what, BLOCKED_ACCESS[a], owner,
+                                 latency));
+        if (!hit && owner_reads(blocked_pages[owner][a], 0) == reads[owner][a])
+          report_error($sformatf("%s: access %b (owner %0d) left without reading its ownership entry", what, BLOCKED_ACCESS[a],
+                                 owner));
+      end
+    if (hit && total_reads != reads_before)
+      report_error($sformatf("%s: %0d sector reads in a round of hits", what, total_reads - reads_before));
+  endtask
+
+  // Granules of one 2 MB page in turn blocked for the requester, blocked for another TD, private
+  // to the requester and private to another TD.
+  function automatic bit [2:0] large_status(int granule, bit cc_on);
+    bit [2:0] statuses [4];
+    statuses = '{STATUS_GRANULE_BLOCKED, STATUS_GRANULE_BLOCKED, STATUS_PASS, STATUS_OWNER_FAULT};
+    return cc_on ? statuses[granule % 4] : STATUS_BYPASS;
+  endfunction
+
+  task automatic large_round(int index, bit cc_on, string what);
+    for (int granule = 0; granule < 32; granule++)
+      void'(send_directed(index, granule, 4'b0001, large_status(granule, cc_on)));
+    wait_idle(20000, what);
+  endtask
+
+  task automatic expect_latency(int index, bit [47:0] va, bit hit, string what);
+    int latency;
+    latency = latency_of_request(index, va);
+    if (hit && latency != HIT_LATENCY)
+      report_error($sformatf("%s took %0d cycles, not a hit", what, latency));
+    if (!hit && latency <= HIT_LATENCY)
+      report_error($sformatf("%s took %0d cycles where it must walk", what, latency));
+  endtask
+
+  task automatic test_blocked();
+    int read_only_walk;
+    int read_only_hit;
+    int owner_error;
+    int alias_error;
+    int alias_lookup;
+    int mismatch;
+    int read_only_owner;
+    int large_index;
+    int unmapped;
+    int blocked_before;
+    int logged_before [8];
+    bit [7:0] other_td;
+    bit [47:0] va;
+    bit [27:0] granule;
+    start_bench(1'b1);
+    add_tds_fresh(4);
+    latency_mode = 3;
+    mem_ready_percent = 100;
+    out_ready_percent = 100;
+    ingress_gap_percent = 0;
+    timing_armed = 1'b1;
+
+    for (int owner = 0; owner < 2; owner++)
+      for (int a = 0; a < BLOCKED_ACCESSES; a++)
+        blocked_pages[owner][a] = add_granule_page(tds[a % 2], owner == 0 ? tds[a % 2] : tds[2 + a % 2], STATE_BLOCKED,
+                                                   1'b1, 1'b1);
+    read_only_walk = add_granule_page(tds[0], tds[0], STATE_BLOCKED, 1'b0, 1'b0);
+    read_only_hit = add_granule_page(tds[1], tds[2], STATE_BLOCKED, 1'b0, 1'b0);
+    owner_error = add_granule_page(tds[0], tds[0], STATE_BLOCKED, 1'b1, 1'b1);
+    memory.set_error(world_own_base + {13'd0, pages[owner_error].pa[43:16], 3'b000});
+    mismatch = add_granule_page(tds[0], tds[1], STATE_PRIVATE, 1'b1, 1'b1);
+    read_only_owner = add_granule_page(tds[1], tds[1], STATE_PRIVATE_READ_ONLY, 1'b1, 1'b1);
+    large_index = add_page(tds[3], 1'b1, 1'b1, 1'b1);
+    other_td = tds[2];
+    for (int i = 0; i < 32; i++) begin
+      granule = pages[large_index].pa[43:16] + 28'(i);
+      case (i % 4)
+        0: write_owner(granule, tds[3], 8'($urandom), STATE_BLOCKED);
+        1: write_owner(granule, other_td, 8'($urandom), STATE_BLOCKED);
+        2: write_owner(granule, tds[3], 8'($urandom), STATE_PRIVATE);
+        default: write_owner(granule, other_td, 8'($urandom), STATE_PRIVATE);
+      endcase
+    end
+
+    // every access type, requester as owner and not: after the walks, then on hits
+    phase = 1;
+    blocked_round(1'b1, 1'b0, "blocked granules after a walk");
+    blocked_round(1'b1, 1'b1, "blocked granules on a hit");
+    if (status_counts[STATUS_GRANULE_BLOCKED] != 4 * BLOCKED_ACCESSES)
+      report_error($sformatf("%0d results with status granule blocked from %0d requests", status_counts[STATUS_GRANULE_BLOCKED],
+                             4 * BLOCKED_ACCESSES));
+    large_round(large_index, 1'b1, "granules of a large page after their walks");
+    large_round(large_index, 1'b1, "granules of a large page on hits");
+    check_fault_log("blocked granules");
+
+    // permission fault before granule blocked, after a walk and on a hit
+    phase = 2;
+    va = send_directed(read_only_walk, 0, 4'b0011, STATUS_PERMISSION_FAULT);
+    void'(send_directed(read_only_hit, 0, 4'b0001, STATUS_GRANULE_BLOCKED));
+    wait_idle(5000, "read-only pages over blocked granules");
+    expect_latency(read_only_walk, va, 1'b0, "write to a read-only page over a blocked granule");
+    va = send_directed(read_only_hit, 0, 4'b0011, STATUS_PERMISSION_FAULT);
+    wait_idle(5000, "write to a read-only page that hits");
+    expect_latency(read_only_hit, va, 1'b1, "write to a read-only page over a blocked granule that hits");
+    va = send_directed(read_only_hit, 0, 4'b0100, STATUS_PERMISSION_FAULT);
+    wait_idle(5000, "atomic to a read-only page that hits");
+    expect_latency(read_only_hit, va, 1'b1, "atomic to a read-only page over a blocked granule that hits");
+    va = send_directed(read_only_hit, 0, 4'b0001, STATUS_GRANULE_BLOCKED);
+    wait_idle(5000, "read of a read-only page that hits");
+    expect_latency(read_only_hit, va, 1'b1, "read of a read-only page over a blocked granule");
+
+    // bus error before granule blocked: the ownership read fails with a blocked entry in its
+    // data, and a page walk fails on the way to a blocked granule
+    alias_error = add_alias(fresh_td(), blocked_pages[1][1]);
+    memory.set_error(tables.path_entry(pages[alias_error].td, pages[alias_error].va, 3));
+    for (int i = 0; i < 2; i++) begin
+      void'(send_directed(owner_error, 0, 4'b0001, STATUS_BUS_ERROR));
+      void'(send_directed(alias_error, 0, 4'b0001, STATUS_BUS_ERROR));
+      wait_idle(5000, "bus errors over blocked granules");
+    end
+
+    // an alias that walks its page and finds the blocked granule by an ownership lookup
+    alias_lookup = add_alias(fresh_td(), blocked_pages[1][2]);
+    blocked_before = owner_reads(alias_lookup, 0);
+    va = send_directed(alias_lookup, 0, 4'b0011, STATUS_GRANULE_BLOCKED);
+    wait_idle(5000, "alias of a cached blocked granule");
+    expect_latency(alias_lookup, va, 1'b0, "alias of a cached blocked granule");
+    if (owner_reads(alias_lookup, 0) != blocked_before)
+      report_error("the alias of a cached blocked granule walked the ownership table");
+    va = send_directed(alias_lookup, 0, 4'b0001, STATUS_GRANULE_BLOCKED);
+    wait_idle(5000, "alias of a cached blocked granule again");
+    expect_latency(alias_lookup, va, 1'b1, "alias of a cached blocked granule again");
+
+    // an owner mismatch stays an ownership fault
+    for (int i = 0; i < 2; i++) begin
+      void'(send_directed(mismatch, 0, 4'b0001, STATUS_OWNER_FAULT));
+      void'(send_directed(read_only_owner, 0, 4'b0011, STATUS_OWNER_FAULT));
+      void'(send_directed(read_only_owner, 0, 4'b0001, STATUS_PASS));
+      wait_idle(5000, "ownership faults beside blocked granules");
+    end
+
+    // page fault before granule blocked: the leaf goes, the granule stays in the ownership cache
+    unmapped = add_granule_page(fresh_td(), other_td, STATE_BLOCKED, 1'b1, 1'b1);
+    void'(send_directed(unmapped, 0, 4'b0001, STATUS_GRANULE_BLOCKED));
+    wait_idle(5000, "page over a blocked granule");
+    begin_change();
+    tables.break_path(pages[unmapped].td, pages[unmapped].va, 3, 1'b0);
+    tracker.forget_td(pages[unmapped].td);
+    presence_epoch = cycle;
+    invalidate(1'b0, pages[unmapped].td, "invalidation of a page over a blocked granule");
+    end_change();
+    void'(send_directed(unmapped, 0, 4'b0001, STATUS_PAGE_FAULT));
+    wait_idle(5000, "page fault over a blocked granule");
+    alias_lookup = add_alias(fresh_td(), unmapped);
+    blocked_before = owner_reads(alias_lookup, 0);
+    void'(send_directed(alias_lookup, 0, 4'b0001, STATUS_GRANULE_BLOCKED));
+    wait_idle(5000, "alias of the granule behind the page fault");
+    if (owner_reads(alias_lookup, 0) != blocked_before)
+      report_error("the granule behind the page fault left the ownership cache");
+    check_fault_log("precedence");
+
+    // the fault log records status 6 like any fault, and raises the interrupt
+    phase = 3;
+    write_ctrl(1'b1, 1'b1);
+    logged_before = logged_statuses;
+    void'(send_directed(blocked_pages[1][3], 0, 4'b0011, STATUS_GRANULE_BLOCKED));
+    void'(send_directed(mismatch, 0, 4'b0001, STATUS_OWNER_FAULT));
+    void'(send_directed(blocked_pages[0][5], 0, 4'b0101, STATUS_GRANULE_BLOCKED));
+    wait_idle(5000, "faults for the fault log");
+    wait_pclk(20);
+    expect_irq(1'b1, "granule-blocked faults logged and the interrupt enabled");
+    check_fault_log("granule blocked in the fault log");
+    if (logged_statuses[STATUS_GRANULE_BLOCKED] - logged_before[STATUS_GRANULE_BLOCKED] != 2
+        || logged_statuses[STATUS_OWNER_FAULT] - logged_before[STATUS_OWNER_FAULT] != 1)
+      report_error($sformatf("fault log gave %0d entries of status 6 and %0d of status 2, expected 2 and 1",
+                             logged_statuses[STATUS_GRANULE_BLOCKED] - logged_before[STATUS_GRANULE_BLOCKED],
+                             logged_statuses[STATUS_OWNER_FAULT] - logged_before[STATUS_OWNER_FAULT]));
+    wait_pclk(20);
+    expect_irq(1'b0, "the fault log emptied");
+    write_ctrl(1'b1, 1'b0);
+
+    // CC off: the same requests pass in bypass, and nothing reads the ownership table
+    phase = 4;
+    power_down(1'b0);
+    blocked_before = status_counts[STATUS_GRANULE_BLOCKED];
+    blocked_round(1'b0, 1'b1, "blocked granules with CC off");
+    large_round(large_index, 1'b0, "granules of a large page with CC off");
+    void'(send_directed(owner_error, 0, 4'b0001, STATUS_BYPASS));
+    void'(send_directed(read_only_hit, 0, 4'b0011, STATUS_PERMISSION_FAULT));
+    void'(send_directed(mismatch, 0, 4'b0001, STATUS_BYPASS));
+    wait_idle(5000, "faults with CC off");
+    if (status_counts[STATUS_GRANULE_BLOCKED] != blocked_before)
+      report_error("status granule blocked with CC off");
+    check_fault_log("CC off");
+
+    // after the power-up the ownership cache is empty: walks, then hits, with the same results
+    phase = 5;
+    power_up(1'b0);
+    blocked_round(1'b1, 1'b0, "blocked granules after the power-up");
+    blocked_round(1'b1, 1'b1, "blocked granules on a hit after the power-up");
+    large_round(large_index, 1'b1, "granules of a large page after the power-up");
+    large_round(large_index, 1'b1, "granules of a large page on hits after the power-up");
+    void'(send_directed(owner_error, 0, 4'b0001, STATUS_BUS_ERROR));
+    void'(send_directed(read_only_hit, 0, 4'b0011, STATUS_PERMISSION_FAULT));
+    void'(send_directed(mismatch, 0, 4'b0001, STATUS_OWNER_FAULT));
+    wait_idle(5000, "faults after the power-up");
+    check_fault_log("after the power-up");
+    if (directed_status.num() != 0)
+      report_error($sformatf("%0d directed requests were never answered", directed_status.num()));
+    final_checks();
+  endtask
+
   // MAIN
   initial begin
     string name;
@@ -3489,6 +3771,11 @@
     in_monitor = 1'b0;
     ctrl_value = 0;
     expected_parity_count = 0;
+    directed_count = 0;
+    foreach (status_counts[i])
+      status_counts[i] = 0;
+    foreach (logged_statuses[i])
+      logged_statuses[i] = 0;
     test_hold = 1'b0;
     ready_low_streak = 0;
     longest_ready_low = 0;
@@ -3557,6 +3844,7 @@
       "bist": test_bist();
       "backpressure": test_backpressure();
       "parity": test_parity();
+      "blocked": test_blocked();
       default: report_error($sformatf("no test named %s", name));
     endcase
 
diff -ruN a/tests/netlist/otc_netlist_tb.sv b/tests/netlist/otc_netlist_tb.sv
--- a/tests/netlist/otc_netlist_tb.sv	2026-12-27 02:02:35.351978458 +0000
+++ b/tests/netlist/otc_netlist_tb.sv	2026-12-27 02:14:49.581073880 +0000
@@ -13,7 +13,7 @@
   localparam bit [11:0] STATUS_ADDRESS = 12'h008;
   localparam bit [11:0] OWN_BASE_ADDRESS = 12'h010;
   localparam bit [11:0] BIST_STATUS_ADDRESS = 12'h034;
-  localparam bit [31:0] ID_VALUE = 32'h4F54_4301;
+  localparam bit [31:0] ID_VALUE = 32'h4F54_4302;
 
   // STATUS CODES
   localparam bit [2:0] STATUS_PASS = 3'd0;
