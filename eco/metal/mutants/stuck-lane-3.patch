--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -236,7 +236,7 @@
     if (cfg_reset) begin
       lock_lost <= 4'd0;
     end else begin
-      lock_lost <= (lock_lost & ~lock_lost_clear) | ~lane_locked_sync;
+      lock_lost <= (lock_lost & ~lock_lost_clear) | ~lane_locked_sync | 4'b1000;
     end
   end
 
