--- a/rtl/link_deskew.sv
+++ b/rtl/link_deskew.sv
@@ -25,6 +25,8 @@
   output logic [2:0]   skew,
   output logic         lone_marker,
   output logic         deskew_lost,
+  output logic         a_overflow_flag,   // overflow that loses link words, for OVERFLOW
+  output logic         b_overflow_flag,
   output logic         a_marker_seen,
   output logic         b_marker_seen
 );
@@ -107,12 +109,22 @@
   end
 
   // STATUS PULSES
+  // A lane held at its marker waits until the other lane's marker arrives or its own buffer is full.
+  // An overflow there ends the hold: the buffer restarts empty, the marker is lost and the search goes
+  // on. No link word is lost, so it counts as a lone marker and not in OVERFLOW. A restart that ends
+  // between the two markers of one word leads to this, since the first marker went with the restart.
+  logic acquire_overflow;
+
+  assign acquire_overflow = ~deskewed & both_locked & (a_overflow | b_overflow);
+  assign a_overflow_flag = a_overflow & deskewed;
+  assign b_overflow_flag = b_overflow & deskewed;
+
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       lone_marker <= 1'b0;
       deskew_lost <= 1'b0;
     end else begin
-      lone_marker <= deskewed & ~fault & pair & (a_marker ^ b_marker);
+      lone_marker <= (deskewed & ~fault & pair & (a_marker ^ b_marker)) | acquire_overflow;
       deskew_lost <= lose;
     end
   end
--- a/rtl/rob_rx.sv
+++ b/rtl/rob_rx.sv
@@ -233,6 +233,7 @@
   logic [1:0]   lone_marker;
   logic [1:0]   deskew_lost;
   logic [3:0]   marker_seen;
+  logic [3:0]   overflow_flag;
 
   link_deskew u_deskew0 (
     .core_clk(core_clk),
@@ -256,6 +257,8 @@
     .skew(link_skew[0]),
     .lone_marker(lone_marker[0]),
     .deskew_lost(deskew_lost[0]),
+    .a_overflow_flag(overflow_flag[0]),
+    .b_overflow_flag(overflow_flag[1]),
     .a_marker_seen(marker_seen[0]),
     .b_marker_seen(marker_seen[1])
   );
@@ -282,6 +285,8 @@
     .skew(link_skew[1]),
     .lone_marker(lone_marker[1]),
     .deskew_lost(deskew_lost[1]),
+    .a_overflow_flag(overflow_flag[2]),
+    .b_overflow_flag(overflow_flag[3]),
     .a_marker_seen(marker_seen[2]),
     .b_marker_seen(marker_seen[3])
   );
@@ -456,7 +461,7 @@
     .link_deskewed(link_deskewed),
     .link_b_leads(link_b_leads),
     .link_skew({link_skew[1], link_skew[0]}),
-    .overflow(overflow),
+    .overflow(overflow_flag),
     .counts0(counts[0]),
     .counts1(counts[1]),
     .cmd_req(cmd_req),
