--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -230,7 +230,7 @@
   logic [3:0] lock_lost;
   logic [3:0] lock_lost_clear;
 
-  assign lock_lost_clear = (overflow_write & write_strobe[1]) ? write_data[11:8] : 4'd0;
+  assign lock_lost_clear = (overflow_write & write_strobe[0]) ? write_data[11:8] : 4'd0;
 
   always_ff @(posedge cfg_clk) begin
     if (cfg_reset) begin
