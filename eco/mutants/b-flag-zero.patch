--- a/rtl/link_deskew.sv
+++ b/rtl/link_deskew.sv
@@ -117,7 +117,7 @@
 
   assign acquire_overflow = ~deskewed & both_locked & (a_overflow | b_overflow);
   assign a_overflow_flag = a_overflow & deskewed;
-  assign b_overflow_flag = b_overflow & deskewed;
+  assign b_overflow_flag = 1'b0;
 
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
