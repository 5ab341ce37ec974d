diff -ru a/rtl/otc_cc_region.sv b/rtl/otc_cc_region.sv
--- a/rtl/otc_cc_region.sv	2026-12-27 01:59:11.462235986 +0000
+++ b/rtl/otc_cc_region.sv	2026-12-27 01:59:11.602308456 +0000
@@ -17,6 +17,7 @@
   output own_result_t own,
   output logic verdict_pass,
   output logic [KEY_BITS-1:0] verdict_key,
+  output logic verdict_blocked,
   output logic [2:0] parity_errors,
 
   // OWNERSHIP WALKER
@@ -108,7 +109,8 @@
     .own_hit      (own_hit),
     .own          (own),
     .verdict_pass (verdict_pass),
-    .verdict_key  (verdict_key)
+    .verdict_key  (verdict_key),
+    .verdict_blocked (verdict_blocked)
   );
 
   // OWNERSHIP WALKER
diff -ru a/rtl/otc_check.sv b/rtl/otc_check.sv
--- a/rtl/otc_check.sv	2026-12-27 01:59:11.462270147 +0000
+++ b/rtl/otc_check.sv	2026-12-27 01:59:11.601919998 +0000
@@ -12,13 +12,15 @@
   input  own_result_t own,
 
   output logic verdict_pass,
-  output logic [KEY_BITS-1:0] verdict_key
+  output logic [KEY_BITS-1:0] verdict_key,
+  output logic verdict_blocked
 );
 
   logic owner_match;
   logic read_only;
   logic state_pass;
   logic pass;
+  logic blocked;
 
   assign owner_match = own.owner == stage4.request.td;
   assign read_only = !stage4.request.access[ACCESS_WRITE] && !stage4.request.access[ACCESS_ATOMIC];
@@ -34,13 +36,19 @@
 
   assign pass = (stage4.kind == SLOT_REQUEST || stage4.kind == SLOT_RELEASE) && own_hit && !own.bus_error && state_pass;
 
+  // A lookup that missed also reads as blocked, so the flag needs a hit.
+  assign blocked = (stage4.kind == SLOT_REQUEST || stage4.kind == SLOT_RELEASE) && own_hit && !own.bus_error
+    && own.state == GRANULE_BLOCKED;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       verdict_pass <= 1'b0;
       verdict_key <= '0;
+      verdict_blocked <= 1'b0;
     end else begin
       verdict_pass <= pass;
       verdict_key <= pass ? own.key : '0;
+      verdict_blocked <= blocked;
     end
   end
 
diff -ru a/rtl/otc_egress.sv b/rtl/otc_egress.sv
--- a/rtl/otc_egress.sv	2026-12-27 01:59:11.462326540 +0000
+++ b/rtl/otc_egress.sv	2026-12-27 01:59:11.605198856 +0000
@@ -14,6 +14,7 @@
   // CLAMPED VERDICT
   input  logic verdict_pass,
   input  logic [KEY_BITS-1:0] verdict_key,
+  input  logic verdict_blocked,
 
   // EGRESS LINK
   output logic out_valid,
@@ -44,7 +45,8 @@
   } result_t;
 
   // STATUS SELECT
-  // Precedence: bus error, page fault, permission fault, then the ownership verdict.
+  // Precedence: bus error, page fault, permission fault, then the ownership verdict, in which
+  // a blocked granule comes before an owner mismatch.
   logic bus_error;
   status_t status;
   logic passed;
@@ -63,6 +65,8 @@
       status = STATUS_BYPASS;
     end else if (verdict_pass) begin
       status = STATUS_PASS;
+    end else if (verdict_blocked) begin
+      status = STATUS_GRANULE_BLOCKED;
     end else begin
       status = STATUS_OWNER_FAULT;
     end
diff -ru a/rtl/otc_pkg.sv b/rtl/otc_pkg.sv
--- a/rtl/otc_pkg.sv	2026-12-27 01:59:11.462852413 +0000
+++ b/rtl/otc_pkg.sv	2026-12-27 01:59:11.600579664 +0000
@@ -29,7 +29,8 @@
     STATUS_OWNER_FAULT = 3'd2,
     STATUS_PAGE_FAULT = 3'd3,
     STATUS_PERM_FAULT = 3'd4,
-    STATUS_BUS_ERROR = 3'd5
+    STATUS_BUS_ERROR = 3'd5,
+    STATUS_GRANULE_BLOCKED = 3'd6
   } status_t;
 
   // GRANULE STATE
diff -ru a/rtl/otc_regbank.sv b/rtl/otc_regbank.sv
--- a/rtl/otc_regbank.sv	2026-12-27 01:59:11.462918691 +0000
+++ b/rtl/otc_regbank.sv	2026-12-27 01:59:11.605326075 +0000
@@ -103,7 +103,7 @@
   localparam logic [11:2] ADDRESS_BIST_CTRL = 10'h00C;
   localparam logic [11:2] ADDRESS_BIST_STATUS = 10'h00D;
 
-  localparam logic [31:0] ID_VALUE = 32'h4F54_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4F54_4302;
 
   // REQUEST SYNCHRONIZER
   logic request_sync;
diff -ru a/rtl/pastoral_otc.sv b/rtl/pastoral_otc.sv
--- a/rtl/pastoral_otc.sv	2026-12-27 01:59:11.463129074 +0000
+++ b/rtl/pastoral_otc.sv	2026-12-27 01:59:11.604695407 +0000
@@ -510,6 +510,7 @@
   own_result_t cc_own;
   logic cc_verdict_pass;
   logic [KEY_BITS-1:0] cc_verdict_key;
+  logic cc_verdict_blocked;
   logic [2:0] cc_parity_errors;
   logic own_start_valid;
   logic [4:0] own_start_entry;
@@ -541,6 +542,7 @@
     .own               (cc_own),
     .verdict_pass      (cc_verdict_pass),
     .verdict_key       (cc_verdict_key),
+    .verdict_blocked   (cc_verdict_blocked),
     .parity_errors     (cc_parity_errors),
     .own_base          (own_base),
     .own_start_valid   (own_start_valid),
@@ -574,7 +576,7 @@
   // A lookup clamps to a miss with state blocked, the verdict to deny, the walker to idle and
   // the BIST comparators to not run.
   localparam int LOOKUP_BITS = 1 + $bits(own_result_t);
-  localparam int VERDICT_BITS = 1 + KEY_BITS;
+  localparam int VERDICT_BITS = 2 + KEY_BITS;
   localparam int WALKER_BITS = 2 + 5 + $bits(own_result_t) + 1 + (PA_BITS - 5) + 2;
 
   logic own_start_ready;
@@ -586,6 +588,7 @@
   logic [1:0] own_req_id;
   logic verdict_pass;
   logic [KEY_BITS-1:0] verdict_key;
+  logic verdict_blocked;
   logic [2:0] own_parity_errors;
 
   otc_iso_clamp #(
@@ -601,9 +604,9 @@
     .WIDTH       (VERDICT_BITS),
     .CLAMP_VALUE ('0)
   ) u_clamp_verdict (
-    .data_in  ({cc_verdict_pass, cc_verdict_key}),
+    .data_in  ({cc_verdict_blocked, cc_verdict_pass, cc_verdict_key}),
     .clamp    (clamp),
-    .data_out ({verdict_pass, verdict_key})
+    .data_out ({verdict_blocked, verdict_pass, verdict_key})
   );
 
   otc_iso_clamp #(
@@ -650,6 +653,7 @@
     .stage5_to_egress (stage5_to_egress),
     .verdict_pass     (verdict_pass),
     .verdict_key      (verdict_key),
+    .verdict_blocked  (verdict_blocked),
     .out_valid        (out_valid),
     .out_ready        (out_ready),
     .out_pa           (out_pa),
