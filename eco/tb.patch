--- a/tb/rob_rx_tb.sv
+++ b/tb/rob_rx_tb.sv
@@ -15,6 +15,8 @@
   localparam int  SKEW_TOLERANCE = 6;                    // blocks, at EB_DEPTH 10
   localparam int  OVERFLOW_SKEW = 11;                    // EB_DEPTH + 1 blocks
   localparam real OVERFLOW_CERTAIN = 8.5;                // blocks, EB_DEPTH - 1.5
+  localparam real ACQUISITION_LIMIT = 15.0;              // blocks, every hold ends in an overflow
+  localparam int  OVERFLOW_PAUSE_CYCLES = 16;            // rx_clk cycles, 15.5 blocks, over EB_DEPTH + 3
   localparam int  WINDOW_ACT_CYCLES = 64;                // core cycles from the write response
   localparam real RESET_MIN_NS = 16.0;
   localparam int  RESET_ACT_EDGES = 5;                   // pin to synchronized reset, then one clocked edge
@@ -155,13 +157,34 @@
   real   watchdog_us = 60.0;
   bit    settings_done = 1'b0;
 
+  // LANE EVENTS
+  // An event is armed on one lane at a link word and fires when the lane takes that word's block
+  // from its queue, so it keeps its place against the lane's own block stream.
+  localparam int EVENT_NONE = 0;
+  localparam int EVENT_CORE_RESET = 1;
+  localparam int EVENT_LANE_RESET = 2;
+  localparam int EVENT_LOCK_LOSS = 3;
+  localparam int EVENT_PAUSE = 4;
+
+  int      event_kind [4] = '{default: EVENT_NONE};
+  int      event_word [4] = '{default: -1};
+  bit      event_fired [4] = '{default: 1'b0};
+  int      event_pause_cycles = 0;
+  realtime event_release_time = 0.0;                  // reset pin released
+  int      lane_pause_cycles [4] = '{default: 0};      // taken by the lane clock at its next fall
+  int      lane_lost_words [4] = '{default: 0};
+  realtime lane_resume_time [4] = '{default: 0.0};
+  int      lane_word_sampled [4] = '{default: -1};    // last word whose block was sampled
+  realtime lane_word_time [4] = '{default: 0.0};
+
   // FAILURES
   int failures = 0;
+  int max_failures = 20;                                // +max_failures=N for a whole failing log
 
   function automatic void fail(string message);
     failures++;
     $display("BENCH FAIL at %0.3f ns: %s", $realtime / 1000.0, message);
-    if (failures >= 20) begin
+    if (failures >= max_failures) begin
       $display("BENCH FAIL: stopped after %0d failures", failures);
       $finish;
     end
@@ -219,7 +242,9 @@
       longint half_periods;
       realtime base_time;
       real period;
+      int lost_words;
       half_periods = 0;
+      lost_words = 0;
       wait (settings_done);
       base_time = lane_phase_ps[lane];
       period = lane_period(lane);
@@ -227,11 +252,23 @@
         half_periods++;
         #(base_time + real'(half_periods) * period / 2.0 - $realtime);
         rx_clk[lane] = ~rx_clk[lane];
+        if (rx_clk[lane] && lost_words > 0) begin
+          lane_lost_words[lane] = lost_words;
+          lane_resume_time[lane] = $realtime;
+          lost_words = 0;
+        end
         if (lane_period(lane) != period) begin
           close_lane_segment(lane, period);
           base_time = $realtime;
           half_periods = 0;
           period = lane_period(lane);
+        end else if (!rx_clk[lane] && lane_pause_cycles[lane] > 0) begin
+          // The clock stays low for whole periods, and the lane loses the words of those periods.
+          close_lane_segment(lane, period);
+          base_time = $realtime + real'(lane_pause_cycles[lane]) * period;
+          half_periods = 0;
+          lost_words = lane_pause_cycles[lane];
+          lane_pause_cycles[lane] = 0;
         end
       end
     end
@@ -439,6 +476,7 @@
     bit        scramble;
     bit [65:0] block;
     int        tag;                                   // packet id on its last block, else -1
+    int        word;                                  // link word, -1 for an inserted idle block
   } lane_entry_t;
 
   typedef struct packed {
@@ -474,8 +512,9 @@
 
   function automatic void push_word(int link, bit [65:0] block_a, bit [65:0] block_b, bit scramble,
                                     int tag);
-    lane_queue[2 * link].push_back('{scramble: scramble, block: block_a, tag: tag});
-    lane_queue[2 * link + 1].push_back('{scramble: scramble, block: block_b, tag: tag});
+    int word = int'(link_word_index[link]) - 1;       // link_fill has counted it already
+    lane_queue[2 * link].push_back('{scramble: scramble, block: block_a, tag: tag, word: word});
+    lane_queue[2 * link + 1].push_back('{scramble: scramble, block: block_b, tag: tag, word: word});
   endfunction
 
   function automatic void link_fill(int link);
@@ -601,7 +640,7 @@
     int lane = (change >= 0.0) ? 2 * link + 1 : 2 * link;
     int bits = int'($floor((change >= 0.0 ? change : -change) * 66.0 + 0.5));
     for (int index = 0; index < bits / 66; index++)
-      lane_queue[lane].push_front('{scramble: 1'b1, block: idle_block(), tag: -1});
+      lane_queue[lane].push_front('{scramble: 1'b1, block: idle_block(), tag: -1, word: -1});
     slip_bits[lane] += bits % 66;
     link_skew[link] = new_skew;
   endfunction
@@ -631,6 +670,10 @@
       int tag_ids [$];
       int tag_ends [$];
       int sampled [$];
+      int word_ids [$];
+      int word_ends [$];
+      int sampled_word;
+      int words;
       pending = '0;
       pending_count = 0;
       wait (settings_done);
@@ -639,7 +682,7 @@
       pending[127:64] = random64();
       pending_count = lane_bit_offset[lane];
       for (int index = 0; index < lane_delay_blocks[lane]; index++)
-        lane_queue[lane].push_back('{scramble: 1'b1, block: idle_block(), tag: -1});
+        lane_queue[lane].push_back('{scramble: 1'b1, block: idle_block(), tag: -1, word: -1});
       forever begin
         @(negedge rx_clk[lane]);
         while (slip_bits[lane] > 0 && pending_count < 192) begin
@@ -647,50 +690,134 @@
           pending_count++;
           slip_bits[lane]--;
         end
-        while (pending_count < 64) begin
-          lane_entry_t entry;
-          bit [65:0] block;
-          if (lane_queue[lane].size() == 0)
-            link_fill(lane / 2);
-          entry = lane_queue[lane].pop_front();
-          block = entry.block;
-          if (entry.scramble)
-            block[65:2] = scramble(lane, block[65:2]);
-          else if (corrupt_next_marker[lane]) begin
-            block[10] = ~block[10];
-            corrupt_next_marker[lane] = 1'b0;
-          end else if (marker_flip[lane] != '0) begin
-            block ^= marker_flip[lane];
-            marker_flip[lane] = '0;
+
+        // The words of a clock pause are made and dropped, with their tags.
+        words = 1 + lane_lost_words[lane];
+        lane_lost_words[lane] = 0;
+        repeat (words) begin
+          while (pending_count < 64) begin
+            lane_entry_t entry;
+            bit [65:0] block;
+            if (lane_queue[lane].size() == 0)
+              link_fill(lane / 2);
+            entry = lane_queue[lane].pop_front();
+            if (entry.word >= 0 && entry.word == event_word[lane])
+              fire_event(lane);
+            block = entry.block;
+            if (entry.scramble)
+              block[65:2] = scramble(lane, block[65:2]);
+            else if (corrupt_next_marker[lane]) begin
+              block[10] = ~block[10];
+              corrupt_next_marker[lane] = 1'b0;
+            end else if (marker_flip[lane] != '0) begin
+              block ^= marker_flip[lane];
+              marker_flip[lane] = '0;
+            end
+            if (bad_sync_blocks[lane] > 0) begin
+              block[1:0] = 2'b00;
+              bad_sync_blocks[lane]--;
+            end
+            pending[pending_count +: 66] = block;
+            pending_count += 66;
+            if (entry.tag >= 0) begin
+              tag_ids.push_back(entry.tag);
+              tag_ends.push_back(pending_count - 1);
+            end
+            if (entry.word >= 0) begin
+              word_ids.push_back(entry.word);
+              word_ends.push_back(pending_count - 1);
+            end
           end
-          if (bad_sync_blocks[lane] > 0) begin
-            block[1:0] = 2'b00;
-            bad_sync_blocks[lane]--;
+          rx_data[lane] = pending[63:0];
+          pending = pending >> 64;
+          pending_count -= 64;
+          sampled.delete();
+          while (tag_ends.size() > 0 && tag_ends[0] < 64) begin
+            sampled.push_back(tag_ids.pop_front());
+            void'(tag_ends.pop_front());
           end
-          pending[pending_count +: 66] = block;
-          pending_count += 66;
-          if (entry.tag >= 0) begin
-            tag_ids.push_back(entry.tag);
-            tag_ends.push_back(pending_count - 1);
+          foreach (tag_ends[index])
+            tag_ends[index] -= 64;
+          sampled_word = -1;
+          while (word_ends.size() > 0 && word_ends[0] < 64) begin
+            sampled_word = word_ids.pop_front();
+            void'(word_ends.pop_front());
           end
+          foreach (word_ends[index])
+            word_ends[index] -= 64;
         end
-        rx_data[lane] = pending[63:0];
-        pending = pending >> 64;
-        pending_count -= 64;
-        sampled.delete();
-        while (tag_ends.size() > 0 && tag_ends[0] < 64) begin
-          sampled.push_back(tag_ids.pop_front());
-          void'(tag_ends.pop_front());
-        end
-        foreach (tag_ends[index])
-          tag_ends[index] -= 64;
+
         @(posedge rx_clk[lane]);
         foreach (sampled[index])
           note_last_block_sampled(sampled[index]);
+        if (sampled_word >= 0) begin
+          lane_word_sampled[lane] = sampled_word;
+          lane_word_time[lane] = $realtime;
+        end
+      end
+    end
+  end
+
+  // A core reset starts at once and a lane reset at the lane's next rising edge, a quarter period
+  // late, so that its release keeps one place against the lane's blocks. Both are held for the
+  // minimum length. A lane reset or a lock loss also starts the lane's scrambler from a fixed state,
+  // so that its hunt for lock sees the same bits in every trial.
+  localparam int        LANE_RESET_CYCLES = 14;     // 16.87 ns at -200 ppm
+  localparam int        LOCK_LOSS_BLOCKS = 40;      // at least 16 fall into one window of 64
+  localparam bit [57:0] EVENT_SCRAMBLER = 58'h1F0_3C5A_96E1_2D4B;
+
+  bit      core_reset_request = 1'b0;
+  realtime core_reset_delay_ps = 0.0;
+  bit lane_reset_request [4] = '{default: 1'b0};
+
+  initial begin : core_reset_pulse
+    forever begin
+      wait (core_reset_request);
+      core_reset_request = 1'b0;
+      #(core_reset_delay_ps);
+      core_rst_n = 1'b0;
+      #(RESET_MIN_NS * 1000.0);
+      core_rst_n = 1'b1;
+      event_release_time = $realtime;
+    end
+  end
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset_pulse
+    initial begin
+      forever begin
+        wait (lane_reset_request[lane]);
+        lane_reset_request[lane] = 1'b0;
+        @(posedge rx_clk[lane]);
+        #(lane_period(lane) / 4.0);
+        rx_rst_n[lane] = 1'b0;
+        repeat (LANE_RESET_CYCLES) @(posedge rx_clk[lane]);
+        #(lane_period(lane) / 4.0);
+        rx_rst_n[lane] = 1'b1;
+        event_release_time = $realtime;
       end
     end
   end
 
+  task automatic fire_event(int lane);
+    int kind = event_kind[lane];
+    event_kind[lane] = EVENT_NONE;
+    event_word[lane] = -1;
+    event_fired[lane] = 1'b1;
+    case (kind)
+      EVENT_CORE_RESET: core_reset_request = 1'b1;
+      EVENT_LANE_RESET: begin
+        scrambler_state[lane] = EVENT_SCRAMBLER;
+        lane_reset_request[lane] = 1'b1;
+      end
+      EVENT_LOCK_LOSS: begin
+        scrambler_state[lane] = EVENT_SCRAMBLER;
+        bad_sync_blocks[lane] = LOCK_LOSS_BLOCKS;
+      end
+      EVENT_PAUSE: lane_pause_cycles[lane] = event_pause_cycles;
+      default: ;
+    endcase
+  endtask
+
   // AXI4-LITE MASTER
   // Inputs change on cfg_clk falling edges and the bus is sampled half a core
   // period later, before the rising edge that takes the handshake. A cfg reset
@@ -1431,6 +1558,11 @@
         link_skew = '{2.0, -1.0};
         watchdog_us = 150.0;
       end
+      "restart": begin
+        lane_ppm = '{200.0, 200.0, -200.0, -200.0};
+        link_skew = '{4.0, -3.0};
+        watchdog_us = 1500.0;
+      end
       default: ;
     endcase
   endtask
@@ -1450,6 +1582,7 @@
       "resets": test_resets();
       "store": test_store();
       "saturation": test_saturation();
+      "restart": test_restart();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -1899,13 +2032,20 @@
 
   // OVERFLOW
   // Beyond the tolerance a link either runs without loss or flags the loss,
-  // with an OVERFLOW bit, a deskew loss or a link that was not deskewed when
-  // the traffic began, and no packet may leave corrupted or out of order.
-  // From OVERFLOW_CERTAIN blocks the leading lane overflows. Link 0 carries
-  // requesters 0 to 15 and link 1 16 to 31, so a loss is charged to its link.
+  // with an OVERFLOW bit, a deskew loss, a lone marker or a link that was not
+  // deskewed when the traffic began, and no packet may leave corrupted or out
+  // of order. From OVERFLOW_CERTAIN blocks the link acquires and its leading
+  // lane then overflows. An overflow during acquisition sets no OVERFLOW bit,
+  // so a bit needs a link that had deskewed and lost it. From
+  // ACQUISITION_LIMIT blocks every hold ends in an overflow, the link stays
+  // down and its markers are counted as lone. A step with pause_cycles stops the lagging lane of
+  // each deskewed link for that many cycles, its words lost, which is a real
+  // overflow of the leading lane. Link 0 carries requesters 0 to 15 and link 1
+  // 16 to 31, so a loss is charged to its link.
   localparam int OVERFLOW_SETTLE_CYCLES = 2800;          // two marker periods
+  localparam int OVERFLOW_PAUSE_AFTER = 500;             // cycles of traffic before a pause
 
-  task automatic overflow_step(real skew_0, real skew_1, int cycles);
+  task automatic overflow_step(real skew_0, real skew_1, int cycles, int pause_cycles);
     real skews [2] = '{skew_0, skew_1};
     int earlier [2][11];
     int delta [2][11];
@@ -1930,7 +2070,13 @@
       released_before[requester] = released_per_requester[requester];
     end
     generator_on = 1'b1;
-    repeat (cycles) @(posedge core_clk);
+    if (pause_cycles > 0) begin
+      repeat (OVERFLOW_PAUSE_AFTER) @(posedge core_clk);
+      for (int link = 0; link < 2; link++)
+        lane_pause_cycles[(skews[link] >= 0.0) ? 2 * link + 1 : 2 * link] = pause_cycles;
+      repeat (cycles - OVERFLOW_PAUSE_AFTER) @(posedge core_clk);
+    end else
+      repeat (cycles) @(posedge core_clk);
     stop_traffic();
     counters_delta(earlier, delta);
     read_register(REG_LINK_STATUS, status);
@@ -1946,26 +2092,38 @@
       int leading = (skews[link] >= 0.0) ? 2 * link : 2 * link + 1;
       real magnitude = (skews[link] >= 0.0) ? skews[link] : -skews[link];
       bit [1:0] lanes = overflow[2 * link +: 2];
-      bit flagged = lanes != 0 || delta[link][COUNT_DESKEW_LOST] != 0 || !status_before[16 * link];
+      bit flagged = lanes != 0 || delta[link][COUNT_DESKEW_LOST] != 0 || delta[link][COUNT_LONE_MARKER] != 0 ||
+                    !status_before[16 * link];
       for (int requester = 16 * link; requester < 16 * link + 16; requester++) begin
         sent += sent_per_requester[requester] - sent_before[requester];
         released += released_per_requester[requester] - released_before[requester];
       end
       lost = sent - released;
-      $display("overflow: link %0d at %6.2f blocks and %4.0f ppm: sent %4d, released %4d, lost %4d, OVERFLOW lanes %b, deskew lost %0d, aborted %0d, deskewed at start %0d, at end %0d",
-               link, skews[link], lane_ppm[2 * link], sent, released, lost, lanes,
-               delta[link][COUNT_DESKEW_LOST], delta[link][DROP_ABORTED], status_before[16 * link],
-               status[16 * link]);
+      $display("overflow: link %0d at %6.2f blocks and %4.0f ppm%s: sent %4d, released %4d, lost %4d, OVERFLOW lanes %b, deskew lost %0d, lone %0d, aborted %0d, deskewed at start %0d, at end %0d",
+               link, skews[link], lane_ppm[2 * link], (pause_cycles > 0) ? ", lagging lane paused" : "", sent,
+               released, lost, lanes, delta[link][COUNT_DESKEW_LOST], delta[link][COUNT_LONE_MARKER],
+               delta[link][DROP_ABORTED], status_before[16 * link], status[16 * link]);
       if (lost > 0 && !flagged)
-        fail($sformatf("skew %.2f: link %0d lost %0d packets with no overflow and no deskew loss", skews[link],
-                       link, lost));
+        fail($sformatf("skew %.2f: link %0d lost %0d packets with no overflow, deskew loss or lone marker",
+                       skews[link], link, lost));
       // The copy into the skid is never torn in simulation, so a rewritten
       // block never reaches the framer and no loss may show as one of these.
       if (delta[link][DROP_CRC] != 0 || delta[link][DROP_SYNC] != 0 || delta[link][DROP_START] != 0)
         fail($sformatf("skew %.2f: link %0d dropped %0d as crc, %0d as sync and %0d as start", skews[link],
                        link, delta[link][DROP_CRC], delta[link][DROP_SYNC], delta[link][DROP_START]));
-      if (magnitude >= OVERFLOW_CERTAIN && !overflow[leading])
+      if (magnitude >= OVERFLOW_CERTAIN && magnitude < ACQUISITION_LIMIT && !overflow[leading])
         fail($sformatf("skew %.2f: leading lane %0d of link %0d did not overflow", skews[link], leading, link));
+      if (lanes != 0 && delta[link][COUNT_DESKEW_LOST] == 0)
+        fail($sformatf("skew %.2f: link %0d set OVERFLOW lanes %b without a deskew loss, so in acquisition",
+                       skews[link], link, lanes));
+      if (magnitude >= ACQUISITION_LIMIT && (status_before[16 * link] || status[16 * link] ||
+          delta[link][COUNT_DESKEW_LOST] != 0 || delta[link][COUNT_LONE_MARKER] < 2))
+        fail($sformatf("skew %.2f: link %0d deskewed at start %0d and at end %0d, %0d deskew losses and %0d lone markers, above the acquisition limit",
+                       skews[link], link, status_before[16 * link], status[16 * link],
+                       delta[link][COUNT_DESKEW_LOST], delta[link][COUNT_LONE_MARKER]));
+      if (pause_cycles > 0 && (!overflow[leading] || overflow[leading ^ 1] || !status[16 * link]))
+        fail($sformatf("lagging lane %0d paused: link %0d OVERFLOW lanes %b, expected lane %0d alone, deskewed at end %0d",
+                       leading ^ 1, link, lanes, leading, status[16 * link]));
     end
     for (int requester = 0; requester < CONTEXTS; requester++)
       if (sent_per_requester[requester] != released_per_requester[requester])
@@ -1981,20 +2139,23 @@
 
     real skews [$] = '{real'(SKEW_TOLERANCE + 1), real'(SKEW_TOLERANCE + 2), OVERFLOW_CERTAIN,
                        OVERFLOW_CERTAIN + 0.25, OVERFLOW_CERTAIN + 0.5, real'(OVERFLOW_SKEW - 1),
-                       real'(OVERFLOW_SKEW)};
+                       real'(OVERFLOW_SKEW), ACQUISITION_LIMIT};
 
+    // Each skew with lane B late on link 0, then with lane A late at the other signs of the
+    // offset, then back inside the tolerance for a real overflow on each link.
     bring_up(4.0);
     generator_split = 1'b1;
-    foreach (skews[step])
-      overflow_step(skews[step], -skews[step], 2500);
-    set_link_ppm(0, 200.0);
-    set_link_ppm(1, -200.0);
-    foreach (skews[step])
-      overflow_step(-skews[step], skews[step], 2500);
-
-    // back inside the tolerance; a core reset keeps the flags, a write of ones clears them
-    step_skew(0, 1.0);
-    step_skew(1, -1.0);
+    for (int step = 0; step <= 2 * skews.size(); step++) begin
+      bit real_overflow = (step == 2 * skews.size());
+      real skew = real_overflow ? 1.0 : (step < skews.size()) ? skews[step] : -skews[step - skews.size()];
+      if (step == skews.size()) begin
+        set_link_ppm(0, 200.0);
+        set_link_ppm(1, -200.0);
+      end
+      overflow_step(skew, -skew, real_overflow ? 3000 : 2500, real_overflow ? OVERFLOW_PAUSE_CYCLES : 0);
+    end
+
+    // a core reset keeps the flags, a write of ones clears them
     repeat (4000) @(posedge core_clk);
     core_reset_and_recover();
     read_register(REG_OVERFLOW, overflow);
@@ -3007,13 +3168,502 @@
     run_traffic(600, "after the reset sweeps");
   endtask
 
+  // RESTART
+  // A restart that ends between the two markers of one marker word costs the leading lane's
+  // marker. The lagging lane is then held until its own buffer overflows, which must count one
+  // lone marker and set no OVERFLOW bit. Each sweep moves a link's marker word one word at a time across the end
+  // of a restart, from a word that comes whole before it to one that comes whole after it. A trial
+  // ends in one of three ways: the word came before the restart (the link deskews on the next word),
+  // it was straddled (its second marker is dropped, counted once as lone, and the link deskews on
+  // the next word) or it came after (the link deskews on it).
+  localparam int  RESTART_LEAD_WORDS = 48;           // event word ahead of the last word queued
+  localparam int  CORE_RESTART_WORDS = 22;           // lead lane words from the event to the restart
+  localparam int  LOCK_SEEN_WORDS = 16;              // LANE_STATUS shows lock after the deskew sees it
+  localparam int  RESTART_TRAFFIC_CYCLES = 200;
+  localparam real DESKEW_BLOCK_NS = 1.2426;          // a block at -200 ppm
+  localparam real DESKEW_MARGIN_NS = 16.0;           // skew, gearbox phase, dd and front end
+  localparam int  CORE_RESTART_CYCLES = 17;          // pin to restart, one for the setup window
+  localparam int  WORD_BEFORE = 0;
+  localparam int  WORD_STRADDLED = 1;
+  localparam int  WORD_AFTER = 2;
+  localparam int  SWEEP_CALIBRATE = 0;
+  localparam int  SWEEP_COARSE = 1;
+  localparam int  SWEEP_FINE = 2;
+  localparam int  SWEEP_FIXED = 3;
+  localparam int  SWEEP_DONE = 4;
+  localparam int  SWEEP_CORE_COARSE = 5;
+  localparam int  SWEEP_CORE_FINE = 6;
+  localparam int  PAUSE_STEP_WORDS = 2;
+
+  string   event_names [5] = '{"none", "core reset", "lane reset", "lock loss", "lane pause"};
+  real     restart_worst_ns [5] = '{default: 0.0};   // slowest deskew after each kind
+  real     restart_marker_ns [5] = '{default: 0.0};  // latest lagging marker of the deskewed word
+  realtime restart_moment = 0.0;
+  int      restart_counts [2][11];                   // counters at the end of the last trial
+  bit      restart_counts_known = 1'b0;
+
+  function automatic real block_period(int lane);
+    return lane_period(lane) * 66.0 / 64.0;
+  endfunction
+
+  // Sampling time of a word's block on a lane, valid while no block is inserted before it.
+  function automatic realtime word_time(int lane, int word);
+    return lane_word_time[lane] + real'(word - lane_word_sampled[lane]) * block_period(lane);
+  endfunction
+
+  function automatic int word_at(int lane, realtime moment);
+    return lane_word_sampled[lane] + int'($floor((moment - lane_word_time[lane]) / block_period(lane) + 0.5));
+  endfunction
+
+  function automatic int leading_lane(int link);
+    return (link_skew[link] >= 0.0) ? 2 * link : 2 * link + 1;
+  endfunction
+
+  function automatic real deskew_bound_ns(int kind);
+    return real'(marker_spacing) * DESKEW_BLOCK_NS + DESKEW_MARGIN_NS +
+           ((kind == EVENT_CORE_RESET) ? real'(CORE_RESTART_CYCLES) * core_period_ps / 1000.0 : 0.0);
+  endfunction
+
+  // From the sampling edge of the lagging lane's marker to deskewed (Front-end latency).
+  function automatic real deskew_pipeline_ns(int lane);
+    return (real'(FRONT_RX_CYCLES) * lane_period(lane) + real'(FRONT_CORE_EDGES) * core_period_ps) / 1000.0;
+  endfunction
+
+  // Event words keep one residue modulo 64, so a lane's block alignment and its lock window stand
+  // the same against every event.
+  function automatic int next_event_word(int link, int residue);
+    int word = int'(link_word_index[link]) + RESTART_LEAD_WORDS;
+    return word + ((residue - word % 64) + 64) % 64;
+  endfunction
+
+  function automatic void check_lock_time(int words, int reference, string what);
+    if (words > reference + LOCK_SEEN_WORDS || words < reference - LOCK_SEEN_WORDS)
+      fail($sformatf("%s: lock seen %0d words after the event word, %0d in the first trial", what, words,
+                     reference));
+  endfunction
+
+  // LINK_STATUS is read back to back. A read that shows a link down was started while it was down,
+  // and one that shows it up had ended while it was up.
+  task automatic poll_deskewed(bit [1:0] links, realtime limit, output realtime down [2],
+                               output realtime up [2]);
+    bit [31:0] status;
+    bit [1:0] done = ~links;
+    realtime start;
+    down = '{0.0, 0.0};
+    up = '{0.0, 0.0};
+    while (done != 2'b11) begin
+      start = $realtime;
+      read_register(REG_LINK_STATUS, status);
+      for (int link = 0; link < 2; link++)
+        if (!done[link]) begin
+          if (status[16 * link]) begin
+            done[link] = 1'b1;
+            up[link] = $realtime;
+          end else
+            down[link] = start;
+        end
+      if ($realtime > limit && done != 2'b11) begin
+        fail($sformatf("restart: LINK_STATUS 0x%08h, link not deskewed by %.1f ns", status, limit / 1000.0));
+        break;
+      end
+    end
+  endtask
+
+  task automatic poll_bit(bit [11:0] address, int index, bit value, realtime limit, output realtime seen);
+    bit [31:0] data;
+    forever begin
+      read_register(address, data);
+      if (data[index] == value)
+        break;
+      if ($realtime > limit) begin
+        fail($sformatf("restart: bit %0d of 0x%03h not %0d by %.1f ns", index, address, value, limit / 1000.0));
+        break;
+      end
+    end
+    seen = $realtime;
+  endtask
+
+  // Checks of one link after the event: the deskew time from the restart moment, the counts of the
+  // event and the skew reading. Gives the trial's outcome for the link.
+  task automatic restart_link_check(int kind, int link, realtime down, realtime up, int lone, int lost,
+                                    int expected_lost, bit [15:0] field, string what, output int outcome);
+    real bound = deskew_bound_ns(kind);
+    real late = (down > restart_moment) ? (down - restart_moment) / 1000.0 : 0.0;
+    real taken = (up - restart_moment) / 1000.0;
+    real magnitude = (link_skew[link] >= 0.0) ? link_skew[link] : -link_skew[link];
+    bit fast = taken < real'(marker_spacing) * block_period(2 * link) / 2000.0;
+    int lagging = leading_lane(link) ^ 1;
+    real period = real'(marker_spacing) * block_period(lagging);
+    realtime marker_sampled = word_time(lagging, marker_first[link]);
+    real marker_ns;
+    // the deskewed word is the last marker word whose lagging marker came before the deskew was seen
+    if (up > marker_sampled)
+      marker_sampled += $floor((up - marker_sampled) / period) * period;
+    marker_ns = (marker_sampled - restart_moment) / 1000.0;
+    outcome = fast ? WORD_AFTER : (lone != 0) ? WORD_STRADDLED : WORD_BEFORE;
+    if (taken > restart_worst_ns[kind])
+      restart_worst_ns[kind] = taken;
+    if (marker_ns > restart_marker_ns[kind])
+      restart_marker_ns[kind] = marker_ns;
+    $display("restart: %s, link %0d: deskewed %.1f to %.1f ns after the restart (bound %.1f), lagging marker sampled at %.1f ns, lone %0d, deskew lost %0d, word %s",
+             what, link, late, taken, bound, marker_ns, lone, lost,
+             (outcome == WORD_AFTER) ? "after" : (outcome == WORD_STRADDLED) ? "straddled" : "before");
+    if ((down - restart_moment) / 1000.0 > marker_ns + deskew_pipeline_ns(lagging) || taken < marker_ns)
+      fail($sformatf("%s: link %0d deskewed %.1f to %.1f ns after the restart, its lagging marker sampled at %.1f ns",
+                     what, link, late, taken, marker_ns));
+    if (late > bound)
+      fail($sformatf("%s: link %0d still not deskewed %.1f ns after the restart, bound %.1f ns", what, link,
+                     late, bound));
+    if (lost != expected_lost)
+      fail($sformatf("%s: link %0d DESKEW_LOST counted %0d, expected %0d", what, link, lost, expected_lost));
+    if (lone > 1)
+      fail($sformatf("%s: link %0d LONE_MARKER counted %0d, at most one marker may lose its partner", what,
+                     link, lone));
+    if (fast && lone != 0)
+      fail($sformatf("%s: link %0d deskewed on the first marker word but LONE_MARKER counted %0d", what, link,
+                     lone));
+    if (!field[0])
+      fail($sformatf("%s: link %0d LINK_STATUS[%0d] deskewed low", what, link, 16 * link));
+    // The reading is within two blocks of the skew, and after a core reset it may be lower, by the
+    // blocks of the later lane that came before its restart.
+    if (real'(field[4:2]) > magnitude + 2.0 || (magnitude >= 2.0 && field[1] != (link_skew[link] < 0.0)) ||
+        (kind != EVENT_CORE_RESET && real'(field[4:2]) < ((magnitude > 7.0) ? 7.0 : magnitude) - 2.0))
+      fail($sformatf("%s: link %0d LINK_STATUS reads skew %0d and b_leads %0d, lanes %.2f blocks apart",
+                     what, link, field[4:2], field[1], link_skew[link]));
+  endtask
+
+  // Along a sweep every outcome must show, and no word may come before the restart after one came
+  // after it. The restart moment moves by a core cycle or so with the lane-to-core phase, so a
+  // straddled word may fall among the others at either edge.
+  function automatic void check_sweep(int outcomes [$], string what);
+    string letters = "";
+    int count [3] = '{0, 0, 0};
+    int last_before = -1;
+    int first_after = outcomes.size();
+    foreach (outcomes[index]) begin
+      letters = {letters, (outcomes[index] == WORD_AFTER) ? "a" : (outcomes[index] == WORD_STRADDLED) ? "s" : "b"};
+      count[outcomes[index]]++;
+      if (outcomes[index] == WORD_BEFORE)
+        last_before = index;
+      if (outcomes[index] == WORD_AFTER && index < first_after)
+        first_after = index;
+    end
+    $display("restart: %s: outcomes %s (b before, s straddled, a after)", what, letters);
+    if (count[WORD_STRADDLED] == 0)
+      fail($sformatf("%s: no trial dropped a marker whose partner was lost (%s)", what, letters));
+    if (count[WORD_BEFORE] == 0 || count[WORD_AFTER] == 0)
+      fail($sformatf("%s: the sweep did not cross the whole marker word (%s)", what, letters));
+    if (last_before > first_after)
+      fail($sformatf("%s: outcomes out of order along the sweep (%s)", what, letters));
+  endfunction
+
+  // One event with the marker word offset words after the event word. A core reset is armed on
+  // link 0's leading lane and its offset counts half words, the odd ones by a reset half a word
+  // late. Link 1's marker word is placed at the same time on its own leading lane. A lock loss follows a lane reset of its own, which sets the lane's lock window, so that
+  // the loss starts on the same block of that window in every trial. The restart moment is the
+  // release of a core reset, the lock seen again after a lane event, or for a pause the later of
+  // the lane clock running again and the partner's overflow, seen as the loss of deskew.
+  task automatic restart_trial(int kind, int lane, int residue, int offset, output int outcome [2],
+                               output int moment_words);
+    int link = lane / 2;
+    bit [1:0] links = (kind == EVENT_CORE_RESET) ? 2'b11 : (2'b01 << link);
+    int earlier [2][11];
+    int now [2][11];
+    int delta [2][11];
+    realtime down [2];
+    realtime up [2];
+    realtime seen;
+    bit [31:0] status;
+    bit [31:0] overflow;
+    int event_at;
+    string what = $sformatf("%s on lane %0d, offset %0d", event_names[kind], lane, offset);
+
+    outcome = '{WORD_BEFORE, WORD_BEFORE};
+    for (int step = (kind == EVENT_LOCK_LOSS) ? 0 : 1; step < 2; step++) begin
+      int step_kind = (step == 0) ? EVENT_LANE_RESET : kind;
+      write_expect(REG_OVERFLOW, 32'h0000_000F);
+      // The last trial's closing read stands for the first step's opening one.
+      if (restart_counts_known && step == ((kind == EVENT_LOCK_LOSS) ? 0 : 1))
+        earlier = restart_counts;
+      else
+        read_counters(earlier);
+      restart_counts_known = 1'b0;
+      event_at = next_event_word(link, residue);
+      marker_first[link] = event_at + ((step == 0) ? 400 : offset);
+      if (kind == EVENT_CORE_RESET) begin
+        marker_first[0] = event_at + (offset + 1) / 2;
+        core_reset_delay_ps = (offset % 2 != 0) ? block_period(lane) / 2.0 : 0.0;
+        marker_first[1] = word_at(leading_lane(1), word_time(lane, marker_first[0]));
+        if (marker_first[1] < int'(link_word_index[1]) + 8)
+          fail($sformatf("%s: link 1 marker word %0d already queued", what, marker_first[1]));
+      end
+      event_release_time = $realtime;
+      event_fired[lane] = 1'b0;
+      event_word[lane] = event_at;
+      event_kind[lane] = step_kind;
+      wait (event_fired[lane]);
+
+      if (step_kind == EVENT_CORE_RESET) begin
+        wait (core_rst_n === 1'b0);
+        wait (core_rst_n === 1'b1);
+        restart_moment = event_release_time;
+        repeat (RESET_ACT_EDGES) @(posedge core_clk);
+        clear_scoreboard();
+        earlier = '{default: '{default: 0}};
+      end else begin
+        if (step_kind == EVENT_PAUSE)
+          wait (lane_resume_time[lane] > event_release_time);
+        for (int phase = 0; phase < ((step_kind == EVENT_PAUSE) ? 1 : 2); phase++)
+          poll_bit((step_kind == EVENT_PAUSE) ? REG_LINK_STATUS : REG_LANE_STATUS,
+                   (step_kind == EVENT_PAUSE) ? 16 * link : lane, (step_kind == EVENT_PAUSE) ? 1'b0 : phase[0],
+                   $realtime + 4000.0 * 1000.0, seen);
+        restart_moment = (step_kind == EVENT_PAUSE && lane_resume_time[lane] > seen) ? lane_resume_time[lane] : seen;
+      end
+      poll_deskewed(links, restart_moment + 3000.0 * 1000.0, down, up);
+    end
+    moment_words = word_at(lane, restart_moment) - event_at;
+
+    read_counters(now);
+    for (int index = 0; index < 2; index++)
+      for (int counter = 0; counter < 11; counter++)
+        delta[index][counter] = now[index][counter] - earlier[index][counter];
+    read_register(REG_LINK_STATUS, status);
+    read_register(REG_OVERFLOW, overflow);
+    for (int index = 0; index < 2; index++)
+      if (links[index])
+        restart_link_check(kind, index, down[index], up[index], delta[index][COUNT_LONE_MARKER],
+                           delta[index][COUNT_DESKEW_LOST], (kind == EVENT_CORE_RESET) ? 0 : 1,
+                           status[16 * index +: 16], what, outcome[index]);
+      else if (delta[index][COUNT_LONE_MARKER] != 0 || delta[index][COUNT_DESKEW_LOST] != 0)
+        fail($sformatf("%s: link %0d disturbed, lone %0d, deskew lost %0d", what, index,
+                       delta[index][COUNT_LONE_MARKER], delta[index][COUNT_DESKEW_LOST]));
+    expect_no_drops(delta, what);
+    // Only a lane that stops leaves its partner to a real overflow.
+    for (int index = 0; index < 4; index++) begin
+      bit expected = (kind == EVENT_PAUSE && index == (lane ^ 1));
+      if (overflow[index] != expected)
+        fail($sformatf("%s: OVERFLOW[%0d] (link %0d lane %0d) is %0d, expected %0d (cycle %0d)", what, index,
+                       index / 2, index, overflow[index], expected, core_cycle));
+    end
+
+    // traffic after: none lost, none out of order, nothing counted
+    earlier = now;
+    run_traffic(RESTART_TRAFFIC_CYCLES, {what, ", traffic after"});
+    read_counters(restart_counts);
+    restart_counts_known = 1'b1;
+    for (int index = 0; index < 2; index++)
+      for (int counter = 0; counter < 11; counter++)
+        delta[index][counter] = restart_counts[index][counter] - earlier[index][counter];
+    expect_no_drops(delta, {what, ", traffic after"});
+    for (int index = 0; index < 2; index++)
+      if (delta[index][COUNT_LONE_MARKER] != 0 || delta[index][COUNT_DESKEW_LOST] != 0)
+        fail($sformatf("%s, traffic after: link %0d counted %0d lone markers and %0d deskew losses", what,
+                       index, delta[index][COUNT_LONE_MARKER], delta[index][COUNT_DESKEW_LOST]));
+  endtask
+
+  // A core reset sweep steps by two words while both links' words come before the restart, and
+  // then by half a word from just after the last such step until two half words in a row come after
+  // it on both links. Pauses are swept over a fixed range in steps of two words. A lane reset or
+  // lock loss repeats its lock time, which a first trial with the marker word far away measures.
+  // The sweep then steps by four words while the word comes before the restart, and by one word
+  // from just after the last such step until three words in a row come after it.
+  task automatic restart_sweep(int kind, int lane, int pause_cycles);
+    int link = lane / 2;
+    int residue = int'(link_word_index[link] % 64);
+    int outcomes [2][$];
+    int outcome [2];
+    int moment_words;
+    int reference = 0;
+    int widest = 0;
+    int state = SWEEP_FIXED;
+    int first = -widest - 4;
+    int last = pause_cycles + widest + 6;
+    int offset;
+    int after_run = 0;
+    int core_after_run [2] = '{0, 0};
+    string what;
+
+    for (int index = 0; index < 2; index++)
+      if (kind == EVENT_CORE_RESET || index == link)
+        if (int'($ceil((link_skew[index] >= 0.0) ? link_skew[index] : -link_skew[index])) > widest)
+          widest = int'($ceil((link_skew[index] >= 0.0) ? link_skew[index] : -link_skew[index]));
+    event_pause_cycles = pause_cycles;
+    restart_counts_known = 1'b0;
+    if (kind == EVENT_CORE_RESET) begin
+      first = 2 * (CORE_RESTART_WORDS - widest - 5);
+      last = 2 * (CORE_RESTART_WORDS + 2);
+      state = SWEEP_CORE_COARSE;
+    end else if (kind == EVENT_PAUSE) begin
+      first = -widest - 4;
+      last = pause_cycles + widest + 6;
+    end else
+      state = SWEEP_CALIBRATE;
+    offset = (state == SWEEP_CALIBRATE) ? marker_spacing - 24 : first;
+
+    while (state != SWEEP_DONE) begin
+      restart_trial(kind, lane, residue, offset, outcome, moment_words);
+      case (state)
+        SWEEP_CALIBRATE: begin
+          reference = moment_words;
+          $display("restart: %s on lane %0d: lock seen %0d words after the event word", event_names[kind], lane,
+                   reference);
+          first = reference - widest - LOCK_SEEN_WORDS;
+          last = reference + widest + 4;
+          offset = first;
+          state = SWEEP_COARSE;
+        end
+        SWEEP_COARSE: begin
+          check_lock_time(moment_words, reference, event_names[kind]);
+          if (outcome[link] == WORD_BEFORE && offset + 4 <= last)
+            offset += 4;
+          else begin
+            outcomes[link].push_back((offset > first) ? WORD_BEFORE : outcome[link]);
+            offset = (offset > first) ? offset - 3 : offset + 1;
+            state = SWEEP_FINE;
+          end
+        end
+        SWEEP_FINE: begin
+          check_lock_time(moment_words, reference, event_names[kind]);
+          outcomes[link].push_back(outcome[link]);
+          after_run = (outcome[link] == WORD_AFTER) ? after_run + 1 : 0;
+          offset++;
+          if (after_run == 3 || offset > last)
+            state = SWEEP_DONE;
+        end
+        SWEEP_CORE_COARSE: begin
+          if (outcome[0] == WORD_BEFORE && outcome[1] == WORD_BEFORE && offset + 4 <= last)
+            offset += 4;
+          else begin
+            for (int index = 0; index < 2; index++)
+              outcomes[index].push_back((offset > first) ? WORD_BEFORE : outcome[index]);
+            offset = (offset > first) ? offset - 3 : offset + 1;
+            state = SWEEP_CORE_FINE;
+          end
+        end
+        SWEEP_CORE_FINE: begin
+          for (int index = 0; index < 2; index++) begin
+            outcomes[index].push_back(outcome[index]);
+            core_after_run[index] = (outcome[index] == WORD_AFTER) ? core_after_run[index] + 1 : 0;
+          end
+          offset++;
+          if ((core_after_run[0] >= 2 && core_after_run[1] >= 2) || offset > last)
+            state = SWEEP_DONE;
+        end
+        default: begin
+          for (int index = 0; index < 2; index++)
+            if (kind == EVENT_CORE_RESET || index == link)
+              outcomes[index].push_back(outcome[index]);
+          offset += PAUSE_STEP_WORDS;
+          if (offset > last)
+            state = SWEEP_DONE;
+        end
+      endcase
+    end
+
+    $display("restart: %s sweep on lane %0d ended at %.1f us", event_names[kind], lane, $realtime / 1.0e6);
+    for (int index = 0; index < 2; index++)
+      if (outcomes[index].size() > 0) begin
+        int straddled = 0;
+        what = $sformatf("%s sweep on lane %0d, link %0d at %.2f blocks and %.0f ppm", event_names[kind], lane,
+                         index, link_skew[index], lane_ppm[2 * index]);
+        foreach (outcomes[index][trial])
+          straddled += (outcomes[index][trial] == WORD_STRADDLED);
+        // A pause drops markers on both sides of it, so only the drop itself is required.
+        if (kind == EVENT_PAUSE) begin
+          $display("restart: %s: %0d of %0d trials dropped a marker whose partner was lost", what, straddled,
+                   outcomes[index].size());
+          if (straddled == 0)
+            fail($sformatf("%s: no trial dropped a marker whose partner was lost", what));
+        end else
+          check_sweep(outcomes[index], what);
+      end
+  endtask
+
+  // Core resets with each link's lanes in either order at +200 and -200 ppm, then lane resets and
+  // lock losses on a lagging and a leading lane, then pauses of a lagging lane B and a leading lane A.
+  localparam int RESTART_SWEEPS = 10;
+
+  task automatic test_restart();
+    int  kinds [RESTART_SWEEPS] = '{EVENT_CORE_RESET, EVENT_CORE_RESET, EVENT_CORE_RESET, EVENT_CORE_RESET,
+                                    EVENT_LANE_RESET, EVENT_LANE_RESET, EVENT_LOCK_LOSS, EVENT_LOCK_LOSS,
+                                    EVENT_PAUSE, EVENT_PAUSE};
+    int  lanes [RESTART_SWEEPS] = '{-1, -1, -1, -1, 1, 3, 0, 2, 1, 2};
+    real ppms [RESTART_SWEEPS] = '{200.0, -200.0, 200.0, -200.0, 200.0, 200.0, 200.0, 200.0, 200.0, 200.0};
+    real skews_0 [RESTART_SWEEPS] = '{4.0, 2.0, -5.0, -6.0, 4.0, 4.0, 4.0, 4.0, 6.0, 6.0};
+    real skews_1 [RESTART_SWEEPS] = '{-3.0, -6.0, 2.5, 5.0, -5.0, -5.0, -5.0, -5.0, 3.0, 3.0};
+    int  pauses [RESTART_SWEEPS] = '{0, 0, 0, 0, 0, 0, 0, 0, 7, 14};
+
+    bring_up(4.0);
+    for (int index = 0; index < RESTART_SWEEPS; index++) begin
+      if (index == 0 || ppms[index] != lane_ppm[0] || skews_0[index] != link_skew[0] ||
+          skews_1[index] != link_skew[1]) begin
+        set_link_ppm(0, ppms[index]);
+        set_link_ppm(1, -ppms[index]);
+        step_skew(0, skews_0[index]);
+        step_skew(1, skews_1[index]);
+        pulse_resets(6'b000001, RESET_MIN_NS);
+        repeat (RESET_ACT_EDGES) @(posedge core_clk);
+        clear_scoreboard();
+        wait_deskewed(4.0);
+        run_traffic(RESTART_TRAFFIC_CYCLES, "restart, traffic before");
+      end
+      restart_sweep(kinds[index], (lanes[index] < 0) ? leading_lane(0) : lanes[index], pauses[index]);
+    end
+    for (int kind = EVENT_CORE_RESET; kind <= EVENT_PAUSE; kind++)
+      $display("restart: after a %s: lagging marker of the deskewed word sampled at most %.1f ns (%.1f blocks) after the restart, deskew seen by %.1f ns",
+               event_names[kind], restart_marker_ns[kind], restart_marker_ns[kind] * 1000.0 / block_period(0),
+               restart_worst_ns[kind]);
+  endtask
+
+  // SECOND TEST OF A RUN
+  // +then=NAME runs a second test after the first in the same run, from all
+  // six resets asserted again, with the lane rates and skews of its own
+  // configuration. It keeps the bench list within its twelve runs.
+  string then_name = "";
+  real   first_skew [2];                                // lane skews when the first test ends
+
+  task automatic start_second_test();
+    string first_name = test_name;
+    real   rates [4];
+    real   skews [2];
+    stop_traffic();
+    wait_links_idle();
+    checking = 1'b0;
+    core_rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    rx_rst_n = '0;
+    test_name = then_name;
+    configure_run();
+    rates = lane_ppm;
+    skews = link_skew;
+    link_skew = '{first_skew[0], first_skew[1]};
+    for (int link = 0; link < 2; link++) begin
+      set_link_ppm(link, rates[2 * link]);
+      step_skew(link, skews[link]);
+    end
+    clear_scoreboard();
+    $display("run %s, then %s: lanes at %.0f %.0f %.0f %.0f ppm, skew %.2f and %.2f blocks", first_name,
+             test_name, lane_ppm[0], lane_ppm[1], lane_ppm[2], lane_ppm[3], link_skew[0], link_skew[1]);
+  endtask
+
   // RUN
   initial begin : main
     real period_ns;
     real skew;
     int seed;
+    real second_watchdog_us;
     if ($value$plusargs("test=%s", test_name))
       ;
+    if ($value$plusargs("max_failures=%d", max_failures))
+      ;
+    if ($value$plusargs("then=%s", then_name)) begin
+      string first_name;
+      first_name = test_name;
+      test_name = then_name;
+      configure_run();
+      second_watchdog_us = watchdog_us;
+      test_name = first_name;
+    end
     if ($value$plusargs("period_ns=%f", period_ns))
       core_period_ps = period_ns * 1000.0;
     if ($value$plusargs("seed=%d", seed))
@@ -3025,6 +3675,8 @@
       link_skew[0] = skew;
     if ($value$plusargs("skew1=%f", skew))
       link_skew[1] = skew;
+    if (then_name != "")
+      watchdog_us += second_watchdog_us;
     for (int lane = 0; lane < 4; lane++)
       lane_phase_ps[lane] = random_real() * RX_PERIOD_PS;
     place_lanes(0);
@@ -3044,6 +3696,11 @@
     join_none
 
     run_test();
+    if (then_name != "") begin
+      first_skew = link_skew;
+      start_second_test();
+      run_test();
+    end
 
     check_clock_periods();
     if (failures == 0)
