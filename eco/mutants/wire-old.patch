--- a/rtl/rob_rx.sv
+++ b/rtl/rob_rx.sv
@@ -461,7 +461,7 @@
     .link_deskewed(link_deskewed),
     .link_b_leads(link_b_leads),
     .link_skew({link_skew[1], link_skew[0]}),
-    .overflow(overflow_flag),
+    .overflow(overflow),
     .counts0(counts[0]),
     .counts1(counts[1]),
     .cmd_req(cmd_req),
