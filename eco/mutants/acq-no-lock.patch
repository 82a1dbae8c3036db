--- a/rtl/link_deskew.sv
+++ b/rtl/link_deskew.sv
@@ -115,7 +115,7 @@
   // between the two markers of one word leads to this, since the first marker went with the restart.
   logic acquire_overflow;
 
-  assign acquire_overflow = ~deskewed & both_locked & (a_overflow | b_overflow);
+  assign acquire_overflow = ~deskewed & (a_overflow | b_overflow);
   assign a_overflow_flag = a_overflow & deskewed;
   assign b_overflow_flag = b_overflow & deskewed;
 
