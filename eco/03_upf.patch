diff -ruN a/constraints/pastoral_otc.upf b/constraints/pastoral_otc.upf
--- a/constraints/pastoral_otc.upf	2026-12-27 02:02:35.352205737 +0000
+++ b/constraints/pastoral_otc.upf	2026-12-27 02:14:49.708513908 +0000
@@ -44,6 +44,7 @@
     {u_clamp_lookup u_cc/own}
     {u_clamp_verdict u_cc/verdict_pass}
     {u_clamp_verdict u_cc/verdict_key}
+    {u_clamp_verdict u_cc/verdict_blocked}
     {u_clamp_parity u_cc/parity_errors}
     {u_clamp_walker u_cc/own_start_ready}
     {u_clamp_walker u_cc/own_done_valid}
