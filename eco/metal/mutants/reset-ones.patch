--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -234,7 +234,7 @@
 
   always_ff @(posedge cfg_clk) begin
     if (cfg_reset) begin
-      lock_lost <= 4'd0;
+      lock_lost <= 4'hF;
     end else begin
       lock_lost <= (lock_lost & ~lock_lost_clear) | ~lane_locked_sync;
     end
