--- a/rtl/rob_rx.sv
+++ b/rtl/rob_rx.sv
@@ -257,8 +257,8 @@
     .skew(link_skew[0]),
     .lone_marker(lone_marker[0]),
     .deskew_lost(deskew_lost[0]),
-    .a_overflow_flag(overflow_flag[0]),
-    .b_overflow_flag(overflow_flag[1]),
+    .a_overflow_flag(overflow_flag[1]),
+    .b_overflow_flag(overflow_flag[0]),
     .a_marker_seen(marker_seen[0]),
     .b_marker_seen(marker_seen[1])
   );
