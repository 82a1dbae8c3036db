--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -224,6 +224,22 @@
     end
   end
 
+  // LOCK LOST FLAGS
+  // Set in every cycle in which the synchronized lock is low, so a write that
+  // clears a bit while its lane is unlocked leaves it set.
+  logic [3:0] lock_lost;
+  logic [3:0] lock_lost_clear;
+
+  assign lock_lost_clear = (overflow_write & write_strobe[1]) ? write_data[11:8] : 4'd0;
+
+  always_ff @(posedge cfg_clk) begin
+    if (cfg_reset) begin
+      lock_lost <= 4'd0;
+    end else begin
+      lock_lost <= (lock_lost & ~lock_lost_clear) | ~lane_locked_sync;
+    end
+  end
+
   // WINDOW COMMAND
   // The command stays busy until the acknowledge has fallen again, so a new
   // request never meets the acknowledge of the one before. A core reset drops
@@ -298,7 +314,7 @@
         ADDR_ID: read_value = ID_VALUE;
         ADDR_LANE_STATUS: read_value = {24'd0, marker_seen, lane_locked_sync};
         ADDR_LINK_STATUS: read_value = {11'd0, link_skew[5:3], link_b_leads[1], link_deskewed[1], 11'd0, link_skew[2:0], link_b_leads[0], link_deskewed[0]};
-        ADDR_OVERFLOW: read_value = {28'd0, overflow_flags};
+        ADDR_OVERFLOW: read_value = {20'd0, lock_lost, 4'd0, overflow_flags};
         ADDR_WINDOW_STATUS: read_value = {16'd0, last_discarded, 5'd0, last_result, command_busy};
         default: read_okay = 1'b0;
       endcase
