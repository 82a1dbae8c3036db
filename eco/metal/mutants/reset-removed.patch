--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -233,11 +233,7 @@
   assign lock_lost_clear = (overflow_write & write_strobe[1]) ? write_data[11:8] : 4'd0;
 
   always_ff @(posedge cfg_clk) begin
-    if (cfg_reset) begin
-      lock_lost <= 4'd0;
-    end else begin
-      lock_lost <= (lock_lost & ~lock_lost_clear) | ~lane_locked_sync;
-    end
+    lock_lost <= (lock_lost & ~lock_lost_clear) | ~lane_locked_sync;
   end
 
   // WINDOW COMMAND
