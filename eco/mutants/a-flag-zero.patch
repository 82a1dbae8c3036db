--- a/rtl/link_deskew.sv
+++ b/rtl/link_deskew.sv
@@ -116,7 +116,7 @@
   logic acquire_overflow;
 
   assign acquire_overflow = ~deskewed & both_locked & (a_overflow | b_overflow);
-  assign a_overflow_flag = a_overflow & deskewed;
+  assign a_overflow_flag = 1'b0;
   assign b_overflow_flag = b_overflow & deskewed;
 
   always_ff @(posedge core_clk) begin
