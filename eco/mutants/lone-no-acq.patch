--- a/rtl/link_deskew.sv
+++ b/rtl/link_deskew.sv
@@ -124,7 +124,7 @@
       lone_marker <= 1'b0;
       deskew_lost <= 1'b0;
     end else begin
-      lone_marker <= (deskewed & ~fault & pair & (a_marker ^ b_marker)) | acquire_overflow;
+      lone_marker <= (deskewed & ~fault & pair & (a_marker ^ b_marker));
       deskew_lost <= lose;
     end
   end
