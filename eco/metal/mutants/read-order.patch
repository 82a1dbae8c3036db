--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -314,7 +314,7 @@
         ADDR_ID: read_value = ID_VALUE;
         ADDR_LANE_STATUS: read_value = {24'd0, marker_seen, lane_locked_sync};
         ADDR_LINK_STATUS: read_value = {11'd0, link_skew[5:3], link_b_leads[1], link_deskewed[1], 11'd0, link_skew[2:0], link_b_leads[0], link_deskewed[0]};
-        ADDR_OVERFLOW: read_value = {20'd0, lock_lost, 4'd0, overflow_flags};
+        ADDR_OVERFLOW: read_value = {20'd0, lock_lost[0], lock_lost[1], lock_lost[2], lock_lost[3], 4'd0, overflow_flags};
         ADDR_WINDOW_STATUS: read_value = {16'd0, last_discarded, 5'd0, last_result, command_busy};
         default: read_okay = 1'b0;
       endcase
