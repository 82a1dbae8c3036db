--- a/tb/rob_rx_tb.sv
+++ b/tb/rob_rx_tb.sv
@@ -1429,6 +1429,15 @@
   endtask
 
   // RESETS
+  // OVERFLOW[11:8] as the bench expects it. A lane sets its bit while it
+  // hunts after its own reset, a cfg reset with the lanes locked clears them,
+  // and the tests clear bits themselves only with every lane locked.
+  bit [3:0] lock_lost_expected = 4'h0;
+
+  function automatic bit [31:0] overflow_word(bit [3:0] overflow);
+    return {20'd0, lock_lost_expected, 4'd0, overflow};
+  endfunction
+
   task automatic release_after(input realtime delay_ps, input int which);
     #(delay_ps);
     case (which)
@@ -1448,6 +1457,7 @@
       release_after(RESET_MIN_NS * 1000.0 + 1000.0 * random_real(), 4);
       release_after(RESET_MIN_NS * 1000.0 + 1000.0 * random_real(), 5);
     join
+    lock_lost_expected = 4'hF;
     repeat (RESET_ACT_EDGES) @(posedge core_clk);
     checking = 1'b1;
   endtask
@@ -1475,6 +1485,29 @@
     for (int lane = 0; lane < 4; lane++)
       if (which[2 + lane])
         rx_rst_n[lane] = 1'b1;
+    if (which[1])
+      lock_lost_expected = 4'h0;
+    lock_lost_expected |= which[5:2];
+  endtask
+
+  // LOCK_LOST bits against lock_lost_expected, and the rest of OVERFLOW
+  // against the flags given.
+  task automatic check_lock_lost(bit [3:0] overflow, string what);
+    bit [31:0] data;
+    read_register(REG_OVERFLOW, data);
+    if (data[11:8] != lock_lost_expected)
+      fail($sformatf("LOCK_LOST %b, expected %b: %s (OVERFLOW 0x%08h)", data[11:8], lock_lost_expected, what,
+                     data));
+    if ({data[31:12], data[7:0]} != {20'd0, 4'd0, overflow})
+      fail($sformatf("OVERFLOW 0x%08h, expected 0x%08h: %s", data, overflow_word(overflow), what));
+  endtask
+
+  task automatic write_overflow(bit [31:0] data, bit [3:0] strobes, string what);
+    bit [1:0] response;
+    axi_write(REG_OVERFLOW, data, 0, response, strobes);
+    if (response != OKAY)
+      fail($sformatf("LOCK_LOST %s: OVERFLOW write 0x%08h with strobes %b, response %0d", what, data, strobes,
+                     response));
   endtask
 
   // A core reset loses every stored packet: the senders restart at sequence 0.
@@ -1787,7 +1820,7 @@
     if (data[4:2] < 1 || data[4:2] > 3 || data[20:18] < 2 || data[20:18] > 4)
       fail($sformatf("LINK_STATUS skew fields %0d and %0d, lanes set 2 and 3 blocks apart", data[4:2],
                      data[20:18]));
-    read_expect(REG_OVERFLOW, 0);
+    read_expect(REG_OVERFLOW, overflow_word(4'h0));
     read_expect(REG_WINDOW_STATUS, 0);
     read_counters(counts);
     for (int link = 0; link < 2; link++)
@@ -1843,9 +1876,10 @@
     read_expect(REG_WINDOW_STATUS, RESULT_APPLIED << 1);
     read_expect(context_address(20), 0);
 
-    // overflow flags are write-one-to-clear and idle here
+    // overflow flags are write-one-to-clear and idle here, and the lanes are locked
     write_expect(REG_OVERFLOW, 32'hFFFF_FFFF);
-    read_expect(REG_OVERFLOW, 0);
+    lock_lost_expected = 4'h0;
+    read_expect(REG_OVERFLOW, overflow_word(4'h0));
 
     // read-only registers refuse writes and keep their value
     write_expect(REG_ID, 32'h0, 0, SLVERR);
@@ -1959,7 +1993,7 @@
       if (delta[link][COUNT_DESKEW_LOST] != 0 || delta[link][COUNT_LONE_MARKER] != 0)
         fail($sformatf("skew %.2f and %.2f: link %0d lost deskew or saw a lone marker under traffic",
                        skew_0, skew_1, link));
-    read_expect(REG_OVERFLOW, 0);
+    read_expect(REG_OVERFLOW, overflow_word(4'h0));
   endtask
 
   // Per-requester result table. The drop reason of a packet is counted per
@@ -2087,8 +2121,8 @@
     counters_delta(earlier, delta);
     read_register(REG_LINK_STATUS, status);
     read_register(REG_OVERFLOW, overflow);
-    if (overflow[31:4] != 0)
-      fail($sformatf("OVERFLOW 0x%08h: unnamed bits set", overflow));
+    if (overflow[31:4] != overflow_word(4'h0) >> 4)
+      fail($sformatf("OVERFLOW 0x%08h: bits 31:4 differ from those of 0x%08h", overflow, overflow_word(4'h0)));
 
     // every loss flagged
     for (int link = 0; link < 2; link++) begin
@@ -2170,16 +2204,24 @@
     // strobe 0 low: no bit clears
     axi_write(REG_OVERFLOW, 32'h0000_00FF, 0, response, 4'b1110);
     read_expect(REG_OVERFLOW, overflow);
+    // LOCK_LOST: the skew steps left every bit set, a write with strobe 0 alone
+    // leaves them, and one with strobe 1 alone clears them and leaves bits 3:0
+    check_lock_lost(overflow[3:0], "after the overflow steps");
+    write_overflow(32'h0000_0F00, 4'b0001, "strobe 0 alone");
+    check_lock_lost(overflow[3:0], "write with strobe 0 alone");
+    write_overflow(32'h0000_0F0F, 4'b0010, "strobe 1 alone");
+    lock_lost_expected = 4'h0;
+    check_lock_lost(overflow[3:0], "write with strobe 1 alone");
     write_expect(REG_OVERFLOW, 32'h0000_0001);
-    read_expect(REG_OVERFLOW, overflow & 32'hE);
+    read_expect(REG_OVERFLOW, overflow_word(overflow[3:0] & 4'hE));
     write_expect(REG_OVERFLOW, 32'h0000_000F);
-    read_expect(REG_OVERFLOW, 0);
+    read_expect(REG_OVERFLOW, overflow_word(4'h0));
     generator_split = 1'b0;
     read_counters(earlier);
     run_traffic(2000, "after overflow");
     counters_delta(earlier, delta);
     expect_no_drops(delta, "after overflow");
-    read_expect(REG_OVERFLOW, 0);
+    read_expect(REG_OVERFLOW, overflow_word(4'h0));
   endtask
 
   // ERRORS
@@ -2764,6 +2806,76 @@
       // refusal is reported but not required.
       $display("window: second command refused while busy in %0d of 6 trials", second_refused);
     end
+
+    // every slot of every context
+    // Picks stop once the five FIFO entries are full, so each window can hold
+    // all sixteen packets, the one at its head too. Every bit of the held
+    // bitmap is then seen both empty and stored.
+    begin
+      int fifo_entries = 5;
+      int sent = 0;
+      int stored_head;
+      read_counters(earlier);
+      clear_scoreboard();
+      set_head(0, 0);
+      ready_low = 1'b1;
+      for (int index = 0; index < fifo_entries; index++)
+        void'(send_next(index % 2, 0));
+      wait_links_idle();
+      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
+        read_context(context_index, head, bitmap);
+        if (bitmap != 0 || (context_index == 0 && head != fifo_entries))
+          fail($sformatf("window sweep, context %0d: head %0d bitmap 0x%04h before its packets", context_index,
+                         head, bitmap));
+        sweep_command(context_index, head, head, 0, 16'h0000, "empty, head kept");
+        for (int offset = 0; offset < WINDOW; offset++)
+          void'(send_packet(offset % 2, context_index, (head + offset) % 4096, 1, 40'hB, random_line(),
+                            FAULT_NONE));
+        sent += WINDOW;
+        wait_links_idle();
+        read_context(context_index, stored_head, bitmap);
+        if (stored_head != head || bitmap != 16'hFFFF)
+          fail($sformatf("window sweep, context %0d: head %0d bitmap 0x%04h with a full window", context_index,
+                         stored_head, bitmap));
+        sweep_command(context_index, head, head, 0, 16'hFFFF, "full, head kept");
+        sweep_command(context_index, head + 8, head, 8, window_slots(head + 8, 8), "full, moved by 8");
+        sweep_command(context_index, head + 24, head + 8, 8, 16'h0000, "half full, moved by 16");
+      end
+      ready_low = 1'b0;
+      wait_quiet(100);
+      check_all_released("window sweep");
+      counters_delta(earlier, delta);
+      expect_no_drops(delta, "window sweep");
+      if (delta[0][COUNT_ACCEPTED] + delta[1][COUNT_ACCEPTED] != fifo_entries + sent)
+        fail($sformatf("window sweep: %0d packets accepted, %0d sent", delta[0][COUNT_ACCEPTED] +
+                       delta[1][COUNT_ACCEPTED], fifo_entries + sent));
+      $display("window: every slot of %0d contexts swept, %0d packets stored and discarded", CONTEXTS, sent);
+    end
+  endtask
+
+  function automatic bit [15:0] window_slots(int first, int count);
+    bit [15:0] bitmap = '0;
+    for (int offset = 0; offset < count; offset++)
+      bitmap[(first + offset) % WINDOW] = 1'b1;
+    return bitmap;
+  endfunction
+
+  // One command of the sweep, checked by its result, its discarded count and
+  // the head and bitmap that it leaves.
+  task automatic sweep_command(int context_index, int new_head, int expected_head, int expected_discarded,
+                               bit [15:0] expected_bitmap, string what);
+    int result;
+    int discarded;
+    int head;
+    bit [15:0] bitmap;
+    window_reset(context_index, new_head % 4096, expected_head % 4096, 1'b0, result, discarded);
+    if (result != RESULT_APPLIED || discarded != expected_discarded)
+      fail($sformatf("window sweep, context %0d %s: result %0d, discarded %0d, expected %0d", context_index, what,
+                     result, discarded, expected_discarded));
+    read_context(context_index, head, bitmap);
+    if (head != new_head % 4096 || bitmap != expected_bitmap)
+      fail($sformatf("window sweep, context %0d %s: head %0d bitmap 0x%04h, expected head %0d bitmap 0x%04h",
+                     context_index, what, head, bitmap, new_head % 4096, expected_bitmap));
   endtask
 
   // BACKPRESSURE
@@ -2993,8 +3105,46 @@
     bit [15:0] bitmap;
     bit [31:0] data;
     bit [1:0] response;
+    realtime seen;
 
-    bring_up(4.0);
+    // LOCK_LOST
+    // Set while the lanes hunt after the first reset, and a write then leaves
+    // it set. With the lanes locked a write with strobe 0 alone or to another
+    // register leaves it, one with strobe 1 clears the lanes written, and a
+    // core reset leaves it. A lock loss over before the next read sets it,
+    // and a cfg reset clears it.
+    release_resets_from_start();
+    check_lock_lost(4'h0, "lanes hunting after the first reset");
+    write_overflow(32'h0000_0F00, 4'b0010, "while the lanes hunt");
+    check_lock_lost(4'h0, "write while the lanes hunt");
+    read_register(REG_LANE_STATUS, data);
+    if (data[3:0] != 4'h0)
+      fail($sformatf("LOCK_LOST: LANE_STATUS 0x%08h, a lane locked before the write was checked", data));
+    wait_deskewed(4.0);
+    write_overflow(32'h0000_0F0F, 4'b0001, "strobe 0 alone");
+    check_lock_lost(4'h0, "write with strobe 0 alone");
+    write_expect(REG_ID, 32'hFFFF_FFFF, 0, SLVERR);
+    check_lock_lost(4'h0, "write to ID");
+    write_overflow(32'h0000_0100, 4'b0010, "lane 0");
+    lock_lost_expected = 4'b1110;
+    check_lock_lost(4'h0, "lane 0 cleared");
+    write_overflow(32'h0000_0400, 4'b0010, "lane 2");
+    lock_lost_expected = 4'b1010;
+    check_lock_lost(4'h0, "lane 2 cleared");
+    pulse_resets(6'b000001, RESET_MIN_NS);
+    repeat (RESET_ACT_EDGES) @(posedge core_clk);
+    check_lock_lost(4'h0, "core reset");
+    write_overflow(32'h0000_0F00, 4'b0010, "every lane");
+    lock_lost_expected = 4'h0;
+    check_lock_lost(4'h0, "every lane cleared");
+    bad_sync_blocks[2] = LOCK_LOSS_BLOCKS;
+    for (int phase = 0; phase < 2; phase++)
+      poll_bit(REG_LANE_STATUS, 2, phase[0], $realtime + 4000.0 * period_scale * 1000.0, seen);
+    lock_lost_expected = 4'b0100;
+    check_lock_lost(4'h0, "lock loss of lane 2 over before the read");
+    pulse_resets(6'b000010, RESET_MIN_NS);
+    check_lock_lost(4'h0, "cfg reset");
+    wait_deskewed(4.0);
 
     // cfg reset alone in mid-traffic, with a read in progress that the master
     // drops; a read in the first cycle after the pin rises
@@ -3041,7 +3191,7 @@
     wait_links_idle();
     check_clean_state("after a core reset");
     wait_deskewed(4.0);
-    read_expect(REG_OVERFLOW, 0);
+    read_expect(REG_OVERFLOW, overflow_word(4'h0));
     run_traffic(1500, "after a core reset");
 
     // lane 3 reset alone in mid-traffic: link 0 goes on, link 1 recovers
@@ -3080,7 +3230,7 @@
     wait_links_idle();
     check_clean_state("after all resets");
     read_expect(REG_WINDOW_STATUS, 0);
-    read_expect(REG_OVERFLOW, 0);
+    read_expect(REG_OVERFLOW, overflow_word(4'h0));
     wait_deskewed(6.0);
     generator_split = 1'b0;
     run_traffic(1000, "after all resets");
@@ -3146,7 +3296,7 @@
         fail("no core reset met a pending window command");
       clear_scoreboard();
       wait_deskewed(4.0);
-      read_expect(REG_OVERFLOW, 0);
+      read_expect(REG_OVERFLOW, overflow_word(4'h0));
     end
 
     // cfg reset in each cycle of a window command write
