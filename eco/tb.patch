--- a/tb/rob_rx_tb.sv
+++ b/tb/rob_rx_tb.sv
@@ -155,6 +155,26 @@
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
 
@@ -219,7 +239,9 @@
       longint half_periods;
       realtime base_time;
       real period;
+      int lost_words;
       half_periods = 0;
+      lost_words = 0;
       wait (settings_done);
       base_time = lane_phase_ps[lane];
       period = lane_period(lane);
@@ -227,11 +249,23 @@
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
@@ -439,6 +473,7 @@
     bit        scramble;
     bit [65:0] block;
     int        tag;                                   // packet id on its last block, else -1
+    int        word;                                  // link word, -1 for an inserted idle block
   } lane_entry_t;
 
   typedef struct packed {
@@ -474,8 +509,9 @@
 
   function automatic void push_word(int link, bit [65:0] block_a, bit [65:0] block_b, bit scramble,
                                     int tag);
-    lane_queue[2 * link].push_back('{scramble: scramble, block: block_a, tag: tag});
-    lane_queue[2 * link + 1].push_back('{scramble: scramble, block: block_b, tag: tag});
+    int word = int'(link_word_index[link]) - 1;       // link_fill has counted it already
+    lane_queue[2 * link].push_back('{scramble: scramble, block: block_a, tag: tag, word: word});
+    lane_queue[2 * link + 1].push_back('{scramble: scramble, block: block_b, tag: tag, word: word});
   endfunction
 
   function automatic void link_fill(int link);
@@ -601,7 +637,7 @@
     int lane = (change >= 0.0) ? 2 * link + 1 : 2 * link;
     int bits = int'($floor((change >= 0.0 ? change : -change) * 66.0 + 0.5));
     for (int index = 0; index < bits / 66; index++)
-      lane_queue[lane].push_front('{scramble: 1'b1, block: idle_block(), tag: -1});
+      lane_queue[lane].push_front('{scramble: 1'b1, block: idle_block(), tag: -1, word: -1});
     slip_bits[lane] += bits % 66;
     link_skew[link] = new_skew;
   endfunction
@@ -631,6 +667,10 @@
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
@@ -639,7 +679,7 @@
       pending[127:64] = random64();
       pending_count = lane_bit_offset[lane];
       for (int index = 0; index < lane_delay_blocks[lane]; index++)
-        lane_queue[lane].push_back('{scramble: 1'b1, block: idle_block(), tag: -1});
+        lane_queue[lane].push_back('{scramble: 1'b1, block: idle_block(), tag: -1, word: -1});
       forever begin
         @(negedge rx_clk[lane]);
         while (slip_bits[lane] > 0 && pending_count < 192) begin
@@ -647,50 +687,132 @@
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
+  bit core_reset_request = 1'b0;
+  bit lane_reset_request [4] = '{default: 1'b0};
+
+  initial begin : core_reset_pulse
+    forever begin
+      wait (core_reset_request);
+      core_reset_request = 1'b0;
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
@@ -1431,6 +1553,11 @@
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
@@ -1450,6 +1577,7 @@
       "resets": test_resets();
       "store": test_store();
       "saturation": test_saturation();
+      "restart": test_restart();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -3007,6 +3135,422 @@
     run_traffic(600, "after the reset sweeps");
   endtask
 
+  // RESTART
+  // A restart that ends between the two markers of one marker word costs the leading lane's
+  // marker, and the lagging lane's marker must then be dropped as lone instead of waiting a marker
+  // period for its partner. Each sweep moves the marker word of a link one word at a time across
+  // the end of a restart, from a word that comes whole before it to one that comes whole after it.
+  // A trial ends in one of three ways: the word came before the restart (the link deskews on the
+  // next word), it was straddled (its second marker is dropped, counted once as lone, and the link
+  // deskews on the next word) or it came after (the link deskews on it).
+  localparam int  RESTART_LEAD_WORDS = 48;           // event word ahead of the last word queued
+  localparam int  CORE_RESTART_WORDS = 22;           // lead lane words from the event to the restart
+  localparam int  RESTART_TRAFFIC_CYCLES = 300;
+  localparam int  LOCK_SEEN_WORDS = 16;              // LANE_STATUS polled after the deskew sees lock
+  localparam int  DESKEW_MARGIN_BLOCKS = 7;
+  localparam real DESKEW_PIPELINE_NS = 8.0;
+  localparam real CORE_RESTART_NS = 16.0;            // pin to restart, 17 core cycles
+  localparam int  WORD_BEFORE = 0;
+  localparam int  WORD_STRADDLED = 1;
+  localparam int  WORD_AFTER = 2;
+
+  string   event_names [5] = '{"none", "core reset", "lane reset", "lock loss", "lane pause"};
+  real     restart_worst_ns [5] = '{default: 0.0};   // slowest deskew after each kind
+  realtime restart_moment = 0.0;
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
+  function automatic real deskew_bound_ns(int link);
+    return real'(marker_spacing + DESKEW_MARGIN_BLOCKS) * block_period(2 * link) / 1000.0 + DESKEW_PIPELINE_NS;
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
+  task automatic poll_deskewed_low(int link, realtime limit, output realtime seen);
+    bit [31:0] status;
+    forever begin
+      read_register(REG_LINK_STATUS, status);
+      if (!status[16 * link])
+        break;
+      if ($realtime > limit) begin
+        fail($sformatf("restart: link %0d still deskewed at %.1f ns", link, limit / 1000.0));
+        break;
+      end
+    end
+    seen = $realtime;
+  endtask
+
+  task automatic poll_lock(int lane, bit value, realtime limit, output realtime seen);
+    bit [31:0] status;
+    forever begin
+      read_register(REG_LANE_STATUS, status);
+      if (status[lane] == value)
+        break;
+      if ($realtime > limit) begin
+        fail($sformatf("restart: lane %0d lock not %0d by %.1f ns", lane, value, limit / 1000.0));
+        break;
+      end
+    end
+    seen = $realtime;
+  endtask
+
+  // Checks of one link after the event: the deskew time from the restart moment, the counts of the
+  // event (lone markers and deskew losses) and the skew reading. Gives the trial's outcome.
+  task automatic restart_link_check(int kind, int link, realtime down, realtime up, int lone, int lost,
+                                    int expected_lost, bit [15:0] field, string what, output int outcome);
+    real bound = deskew_bound_ns(link) + ((kind == EVENT_CORE_RESET) ? CORE_RESTART_NS : 0.0);
+    real late = (down - restart_moment) / 1000.0;
+    real taken = (up - restart_moment) / 1000.0;
+    real magnitude = (link_skew[link] >= 0.0) ? link_skew[link] : -link_skew[link];
+    bit fast = taken < real'(marker_spacing) * block_period(2 * link) / 2000.0;
+    outcome = fast ? WORD_AFTER : (lone != 0) ? WORD_STRADDLED : WORD_BEFORE;
+    if (taken > restart_worst_ns[kind])
+      restart_worst_ns[kind] = taken;
+    $display("restart: %s, link %0d: deskewed %.1f to %.1f ns after the restart (bound %.1f), lone %0d, deskew lost %0d, word %s",
+             what, link, late, taken, bound, lone, lost,
+             (outcome == WORD_AFTER) ? "after" : (outcome == WORD_STRADDLED) ? "straddled" : "before");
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
+    if (real'(field[4:2]) < $floor(magnitude) - 1.0 || real'(field[4:2]) > $ceil(magnitude) + 1.0 ||
+        (field[4:2] > 0 && field[1] != (link_skew[link] < 0.0)))
+      fail($sformatf("%s: link %0d LINK_STATUS reads skew %0d and b_leads %0d, lanes set %.2f blocks apart",
+                     what, link, field[4:2], field[1], link_skew[link]));
+  endtask
+
+  // Traffic after the link is deskewed again: none lost, none out of order, nothing counted.
+  task automatic restart_traffic(string what);
+    int earlier [2][11];
+    int delta [2][11];
+    read_counters(earlier);
+    run_traffic(RESTART_TRAFFIC_CYCLES, what);
+    counters_delta(earlier, delta);
+    expect_no_drops(delta, what);
+    for (int link = 0; link < 2; link++)
+      if (delta[link][COUNT_LONE_MARKER] != 0 || delta[link][COUNT_DESKEW_LOST] != 0)
+        fail($sformatf("%s: link %0d counted %0d lone markers and %0d deskew losses under traffic", what, link,
+                       delta[link][COUNT_LONE_MARKER], delta[link][COUNT_DESKEW_LOST]));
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
+  // A core reset released so that the lead lane of link 0 sends the marker word offset words after
+  // the event word. Link 1's marker word is placed at the same time on its own lead lane.
+  task automatic core_restart_trial(int offset, ref int outcomes [2][$]);
+    int counts [2][11];
+    int event_at;
+    int lead [2];
+    int marker_word [2];
+    realtime down [2];
+    realtime up [2];
+    bit [31:0] status;
+    bit [31:0] overflow;
+    string what = $sformatf("core reset, offset %0d", offset);
+
+    write_expect(REG_OVERFLOW, 32'h0000_000F);
+    for (int link = 0; link < 2; link++)
+      lead[link] = leading_lane(link);
+    event_at = int'(link_word_index[0]) + RESTART_LEAD_WORDS;
+    marker_word[0] = event_at + offset;
+    marker_word[1] = word_at(lead[1], word_time(lead[0], marker_word[0]));
+    if (marker_word[1] < int'(link_word_index[1]) + 8)
+      fail($sformatf("%s: link 1 marker word %0d already queued", what, marker_word[1]));
+    marker_first = marker_word;
+    event_fired[lead[0]] = 1'b0;
+    event_word[lead[0]] = event_at;
+    event_kind[lead[0]] = EVENT_CORE_RESET;
+    wait (event_fired[lead[0]]);
+    wait (core_rst_n === 1'b1);
+    restart_moment = event_release_time;
+    repeat (RESET_ACT_EDGES) @(posedge core_clk);
+    clear_scoreboard();
+
+    poll_deskewed(2'b11, restart_moment + 3000.0 * 1000.0, down, up);
+    read_counters(counts);
+    read_register(REG_LINK_STATUS, status);
+    read_register(REG_OVERFLOW, overflow);
+    for (int link = 0; link < 2; link++) begin
+      int outcome;
+      restart_link_check(EVENT_CORE_RESET, link, down[link], up[link], counts[link][COUNT_LONE_MARKER],
+                         counts[link][COUNT_DESKEW_LOST], 0, status[16 * link +: 16], what, outcome);
+      outcomes[link].push_back(outcome);
+      for (int lane = 2 * link; lane < 2 * link + 2; lane++)
+        if (overflow[lane])
+          fail($sformatf("%s: link %0d lane %0d OVERFLOW[%0d] set by the restart (cycle %0d)", what, link, lane,
+                         lane, core_cycle));
+    end
+    restart_traffic({what, ", traffic after"});
+  endtask
+
+  task automatic restart_set_skews(real skew_0, real skew_1);
+    step_skew(0, skew_0);
+    step_skew(1, skew_1);
+    pulse_resets(6'b000001, RESET_MIN_NS);
+    repeat (RESET_ACT_EDGES) @(posedge core_clk);
+    clear_scoreboard();
+    wait_deskewed(4.0);
+  endtask
+
+  task automatic core_restart_sweep(real ppm_0, real skew_0, real skew_1);
+    int outcomes [2][$];
+    real widest = (skew_0 >= 0.0 ? skew_0 : -skew_0) > (skew_1 >= 0.0 ? skew_1 : -skew_1) ?
+                  (skew_0 >= 0.0 ? skew_0 : -skew_0) : (skew_1 >= 0.0 ? skew_1 : -skew_1);
+    set_link_ppm(0, ppm_0);
+    set_link_ppm(1, -ppm_0);
+    restart_set_skews(skew_0, skew_1);
+    restart_traffic("core reset sweep, traffic before");
+    for (int offset = CORE_RESTART_WORDS - int'($ceil(widest)) - 6; offset <= CORE_RESTART_WORDS + 2; offset++)
+      core_restart_trial(offset, outcomes);
+    for (int link = 0; link < 2; link++)
+      check_sweep(outcomes[link], $sformatf("core reset sweep, link %0d at %.2f blocks and %.0f ppm", link,
+                                            link_skew[link], lane_ppm[2 * link]));
+  endtask
+
+  // One event on one lane, with the link's marker word offset words after the event word. Gives the
+  // outcome and the lane's words from the event to the restart moment.
+  task automatic lane_restart_trial(int kind, int lane, int residue, int offset, output int outcome,
+                                    output int moment_words);
+    int link = lane / 2;
+    int partner = (lane % 2 == 0) ? lane + 1 : lane - 1;
+    int earlier [2][11];
+    int delta [2][11];
+    realtime down [2];
+    realtime up [2];
+    realtime seen;
+    bit [31:0] status;
+    bit [31:0] overflow;
+    int event_at;
+    string what = $sformatf("%s on lane %0d, offset %0d", event_names[kind], lane, offset);
+
+    // A lane reset first sets the lane's lock window, so that the lock loss starts on the same
+    // block of that window in every trial.
+    if (kind == EVENT_LOCK_LOSS) begin
+      event_at = next_event_word(link, residue);
+      marker_first[link] = event_at + 400;
+      event_fired[lane] = 1'b0;
+      event_word[lane] = event_at;
+      event_kind[lane] = EVENT_LANE_RESET;
+      wait (event_fired[lane]);
+      poll_lock(lane, 1'b0, $realtime + 1000.0 * 1000.0, seen);
+      poll_lock(lane, 1'b1, $realtime + 4000.0 * 1000.0, seen);
+      poll_deskewed(2'b01 << link, $realtime + 3000.0 * 1000.0, down, up);
+    end
+
+    write_expect(REG_OVERFLOW, 32'h0000_000F);
+    read_counters(earlier);
+    event_at = next_event_word(link, residue);
+    marker_first[link] = event_at + offset;
+    event_release_time = $realtime;
+    event_fired[lane] = 1'b0;
+    event_word[lane] = event_at;
+    event_kind[lane] = kind;
+    wait (event_fired[lane]);
+
+    // The restart moment is the lock again, or for a pause the later of the lane clock running
+    // again and the partner's overflow, which is seen as the loss of deskew.
+    if (kind == EVENT_PAUSE) begin
+      wait (lane_resume_time[lane] > event_release_time);
+      poll_deskewed_low(link, $realtime + 1000.0 * 1000.0, seen);
+      restart_moment = (seen > lane_resume_time[lane]) ? seen : lane_resume_time[lane];
+    end else begin
+      poll_lock(lane, 1'b0, $realtime + 1000.0 * 1000.0, seen);
+      poll_lock(lane, 1'b1, $realtime + 4000.0 * 1000.0, seen);
+      restart_moment = seen;
+    end
+    moment_words = word_at(lane, restart_moment) - event_at;
+
+    poll_deskewed(2'b01 << link, restart_moment + 3000.0 * 1000.0, down, up);
+    counters_delta(earlier, delta);
+    read_register(REG_LINK_STATUS, status);
+    read_register(REG_OVERFLOW, overflow);
+    restart_link_check(kind, link, down[link], up[link], delta[link][COUNT_LONE_MARKER],
+                       delta[link][COUNT_DESKEW_LOST], 1, status[16 * link +: 16], what, outcome);
+    if (delta[1 - link][COUNT_LONE_MARKER] != 0 || delta[1 - link][COUNT_DESKEW_LOST] != 0)
+      fail($sformatf("%s: link %0d disturbed, lone %0d, deskew lost %0d", what, 1 - link,
+                     delta[1 - link][COUNT_LONE_MARKER], delta[1 - link][COUNT_DESKEW_LOST]));
+    expect_no_drops(delta, what);
+    // Only a lane that stops leaves its partner to a real overflow.
+    for (int index = 0; index < 4; index++) begin
+      bit expected = (kind == EVENT_PAUSE && index == partner);
+      if (overflow[index] != expected)
+        fail($sformatf("%s: OVERFLOW[%0d] (link %0d lane %0d) is %0d, expected %0d (cycle %0d)", what, index,
+                       index / 2, index, overflow[index], expected, core_cycle));
+    end
+    restart_traffic({what, ", traffic after"});
+  endtask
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
+  // Lane resets and lock losses repeat their lock time, which a trial with the marker word far away
+  // measures first. A pause is swept from well before it to well after it.
+  task automatic lane_restart_sweep(int kind, int lane, int pause_cycles);
+    int link = lane / 2;
+    int residue = int'(link_word_index[link] % 64);
+    int outcomes [$];
+    int outcome;
+    int moment_words;
+    int first;
+    int last;
+    int reference;
+    int widest = int'($ceil((link_skew[link] >= 0.0) ? link_skew[link] : -link_skew[link]));
+    string what = $sformatf("%s sweep, lane %0d, link %0d at %.2f blocks and %.0f ppm", event_names[kind],
+                            lane, link, link_skew[link], lane_ppm[lane]);
+
+    event_pause_cycles = pause_cycles;
+    if (kind == EVENT_PAUSE) begin
+      first = -widest - 4;
+      last = pause_cycles + widest + 6;
+    end else begin
+      lane_restart_trial(kind, lane, residue, marker_spacing - 24, outcome, moment_words);
+      reference = moment_words;
+      $display("restart: %s: lock seen %0d words after the event word", what, reference);
+      first = reference - widest - LOCK_SEEN_WORDS - 12;
+      last = reference + widest + 4;
+    end
+    if (kind == EVENT_PAUSE) begin
+      for (int offset = first; offset <= last; offset++) begin
+        lane_restart_trial(kind, lane, residue, offset, outcome, moment_words);
+        outcomes.push_back(outcome);
+      end
+    end else begin
+      // Steps of four words while the word comes before the restart, then of one word from just
+      // after the last such step until three words in a row come after it.
+      int offset = first;
+      int after_run = 0;
+      do begin
+        lane_restart_trial(kind, lane, residue, offset, outcome, moment_words);
+        check_lock_time(moment_words, reference, what);
+        offset += 4;
+      end while (outcome == WORD_BEFORE && offset <= last);
+      outcomes.push_back(outcome);
+      offset -= 7;
+      while (after_run < 3 && offset <= last) begin
+        lane_restart_trial(kind, lane, residue, offset, outcome, moment_words);
+        check_lock_time(moment_words, reference, what);
+        outcomes.push_back(outcome);
+        after_run = (outcome == WORD_AFTER) ? after_run + 1 : 0;
+        offset++;
+      end
+    end
+    if (kind == EVENT_PAUSE) begin
+      int straddled = 0;
+      foreach (outcomes[index])
+        straddled += (outcomes[index] == WORD_STRADDLED);
+      $display("restart: %s: %0d of %0d trials dropped a marker whose partner was lost", what, straddled,
+               outcomes.size());
+      if (straddled == 0)
+        fail($sformatf("%s: no trial dropped a marker whose partner was lost", what));
+    end else
+      check_sweep(outcomes, what);
+  endtask
+
+  task automatic test_restart();
+    bring_up(4.0);
+
+    // core resets: each link with either lane leading, at +200 and -200 ppm
+    core_restart_sweep(200.0, 4.0, -3.0);
+    core_restart_sweep(-200.0, 2.0, -6.0);
+    core_restart_sweep(200.0, -5.0, 2.5);
+    core_restart_sweep(-200.0, -6.0, 5.0);
+
+    // lane events on the lagging and on the leading lane
+    restart_set_skews(4.0, -5.0);
+    lane_restart_sweep(EVENT_LANE_RESET, 1, 0);
+    lane_restart_sweep(EVENT_LANE_RESET, 3, 0);
+    lane_restart_sweep(EVENT_LOCK_LOSS, 0, 0);
+    lane_restart_sweep(EVENT_LOCK_LOSS, 2, 0);
+    restart_set_skews(6.0, -3.0);
+    lane_restart_sweep(EVENT_PAUSE, 1, 7);
+    lane_restart_sweep(EVENT_PAUSE, 3, 14);
+
+    for (int kind = EVENT_CORE_RESET; kind <= EVENT_PAUSE; kind++)
+      $display("restart: slowest deskew after a %s: %.1f ns", event_names[kind], restart_worst_ns[kind]);
+  endtask
+
   // RUN
   initial begin : main
     real period_ns;
