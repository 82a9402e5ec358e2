--- a/tb/prx_tb.sv
+++ b/tb/prx_tb.sv
@@ -60,7 +60,8 @@
     SLOT_WORD,
     SLOT_RAW,
     SLOT_CONFIG,
-    SLOT_READ
+    SLOT_READ,
+    SLOT_PULSE      // raises test_bist_en for data cycles, and takes no cycle of its own
   } slot_kind_t;
 
   typedef struct packed {
@@ -94,11 +95,12 @@
 
     // ERRORS
     int errors = 0;
+    int max_errors = 25;    // +max_errors, so that a run on a faulty design can show every case
 
     function automatic void fail(string message);
       errors++;
       $display("ERROR cycle %0d: %s", cycle, message);
-      if (errors >= 25) begin
+      if (errors >= max_errors) begin
         $display("too many errors");
         $display("BENCH FAIL");
         $finish;
@@ -152,6 +154,20 @@
     longint hold_check_after = 0;   // the pkt_ fields may change while a reset clears them
     out_word_t last_seen[LANES];
 
+    // A short pulse of test_bist_en, set at the fall of cycle pulse_rise and cleared at the fall of
+    // pulse_fall, drops the words of cycles pulse_rise + 1 to pulse_fall + 1.
+    longint pulse_rise = -1;
+    longint pulse_fall = -1;
+
+    function automatic bit pulse_drops(longint in_cycle);
+      return pulse_rise >= 0 && in_cycle > pulse_rise && in_cycle <= pulse_fall + 1;
+    endfunction
+
+    // words kept for the checks of one directed case
+    bit capture = 0;
+    out_word_t captured[LANES][$];
+    out_word_t predicted[LANES][$];
+
     // COUNTS AND LIVE BANKS
     // The bench predicts the bank that each access uses from the live-bank rules, which gives the
     // SRAM enable counts per macro without looking inside the design.
@@ -235,6 +251,8 @@
         entry.timed = timed;
         expected[l].push_back(entry);
         count_push(l, pushes[i]);
+        if (capture)
+          predicted[l].push_back(pushes[i]);
       end
     endfunction
 
@@ -242,7 +260,7 @@
       out_word_t pushes[$];
       words_in[l]++;
       last_input[l] = in_cycle;
-      if (!core_up || bist_on || !settings[l].enable || !models[l][p].enabled) begin
+      if (!core_up || bist_on || pulse_drops(in_cycle) || !settings[l].enable || !models[l][p].enabled) begin
         words_dropped[l]++;
         return;
       end
@@ -768,6 +786,12 @@
       end
       tag_valid[l][0] = 0;
 
+      while (!lane_hold[l] && directed[l].size() > 0 && directed[l][0].kind == SLOT_PULSE) begin
+        pulse_rise = cycle;
+        pulse_fall = cycle + longint'(directed[l][0].data);
+        void'(directed[l].pop_front());
+      end
+
       if (lane_hold[l]) begin
         valid = 0;
       end else if (directed[l].size() > 0) begin
@@ -817,6 +841,8 @@
       end
       if (valid === 1'b1) begin
         words_out[l]++;
+        if (capture)
+          captured[l].push_back(got);
         if (expected[l].size() == 0) begin
           fail($sformatf("lane %0d: unexpected word %s", l, word_text(got)));
         end else begin
@@ -1006,6 +1032,10 @@
         lane_data[32*l +: 32] = valid ? data : sb.random32();
         lane_path[8*l +: 8] = valid ? 8'(path) : 8'(sb.random32());
       end
+      if (cycle == sb.pulse_rise)
+        test_bist_en = 1;
+      if (cycle == sb.pulse_fall)
+        test_bist_en = 0;
     end
   end
 
@@ -1378,7 +1408,7 @@
     sb.lane_hold[l] = held;
   endtask
 
-  task automatic check_context(int l, int p);
+  task automatic check_context(int l, int p, string what = "");
     out_word_t pushes[$];
     logic [127:0] result;
     context_t value;
@@ -1393,8 +1423,8 @@
     sb.accept(l, p, pushes, cycle, 0);
     command(OP_PATH_READ, l, p, 0, result, error);
     if (error || ((result ^ value) & mask) !== '0)
-      sb.fail($sformatf("lane %0d path %0d context %032h, expected %032h under mask %032h", l, p, result, value,
-                     mask));
+      sb.fail($sformatf("%slane %0d path %0d context %032h, expected %032h under mask %032h", what, l, p, result,
+                     value, mask));
     sb.lane_hold[l] = held;
   endtask
 
@@ -2736,6 +2766,275 @@
         sb.fail($sformatf("lane %0d gave no words after the failed BIST", fault_lane));
     end
     run_bist_phases(map);
+    run_bist_pulses();
+  endtask
+
+  // SHORT BIST PULSES
+  // A pulse of one to eight cycles only drops words, so a word or command taken just ahead of it must
+  // still leave its context for the path's next word. A marker in the directed slots of one lane places
+  // the pulse, and every lane starts its slots on the same cycle, so each lane sees the pulse at a
+  // known distance from its own words.
+  localparam int PULSE_AT = 10;   // slot of the sweep at whose fall the pulse rises
+
+  // idle slots behind a command, with the pulse from start cycles after it
+  function automatic void pulse_slots(int start, int length, ref slot_t slots[$]);
+    slot_t slot;
+    slot.kind = SLOT_IDLE;
+    slot.path = 0;
+    slot.data = 0;
+    repeat (start - 1)
+      slots.push_back(slot);
+    slot.kind = SLOT_PULSE;
+    slot.data = 32'(length);
+    slots.push_back(slot);
+    slot.kind = SLOT_IDLE;
+    slot.data = 0;
+    repeat (length + 4)
+      slots.push_back(slot);
+  endfunction
+
+  function automatic void clear_capture();
+    for (int l = 0; l < LANES; l++) begin
+      sb.captured[l] = {};
+      sb.predicted[l] = {};
+    end
+  endfunction
+
+  function automatic void check_path_words(string what, int l, int p, out_word_t wanted[$]);
+    out_word_t got[$];
+    foreach (sb.captured[l][i])
+      if (sb.captured[l][i].path == 8'(p))
+        got.push_back(sb.captured[l][i]);
+    if (got.size() != wanted.size()) begin
+      sb.fail($sformatf("%slane %0d path %0d: %0d words out, expected %0d", what, l, p, got.size(), wanted.size()));
+      return;
+    end
+    foreach (got[i])
+      if (got[i] !== wanted[i]) begin
+        sb.fail($sformatf("%slane %0d path %0d: word %0d is %s, expected %s", what, l, p, i, sb.word_text(got[i]),
+                       sb.word_text(wanted[i])));
+        return;
+      end
+  endfunction
+
+  function automatic void check_predicted(string what, int l, int p);
+    out_word_t wanted[$];
+    foreach (sb.predicted[l][i])
+      if (sb.predicted[l][i].path == 8'(p))
+        wanted.push_back(sb.predicted[l][i]);
+    check_path_words(what, l, p, wanted);
+  endfunction
+
+  function automatic void check_fault_path(int l, int p);
+    if (l == fault_lane && p == FAULT_ADDRESS)
+      sb.fail($sformatf("pulse path %0d of lane %0d sits at the stuck address", p, l));
+  endfunction
+
+  // A pulse of one cycle from the fall two cycles after the word of cycle c drops the words of cycles
+  // c + 3 and c + 4, so the words of cycles c and c + 7 are both processed.
+  task automatic pulse_first_case();
+    sb.stop_traffic();
+    drain_all();
+    configure(0, 5, 5'h1C);   // CRC-16, plain, max_select 3
+    clear_capture();
+    sb.capture = 1;
+    sb.send(0, 5, 32'h7E11_2233);
+    sb.send_idle(0, 1);
+    sb.send_slot(0, SLOT_PULSE, 0, 1);
+    sb.send_idle(0, 5);
+    sb.send(0, 5, 32'h4455_6677);
+    sb.send_idle(0, 3);
+    sb.send(0, 5, 32'h7E00_0000);
+    wait_directed();
+    drain_all();
+    sb.capture = 0;
+    check_path_words("BIST pulse at word + 2, ", 0, 5, {make_word(5, 32'h1122_3344, 4, 1, 0, 3'b000),
+                                                        make_word(5, 32'h5566_7700, 3, 0, 1, 3'b001)});
+    check_context(0, 5, "BIST pulse at word + 2, ");
+    sb.lane_hold[0] = 0;
+  endtask
+
+  // One pulse of each length, and on each lane a word of the tested path zero to six cycles ahead of
+  // it. All other slots carry words of the lane's two other paths, which drop inside the window.
+  task automatic pulse_sweep(output int cases);
+    int tested[LANES];
+    int others[LANES][$];
+    int start[LANES];
+    int paths[$];
+    logic [31:0] bits;
+    string what;
+
+    sb.stop_traffic();
+    drain_all();
+    for (int l = 0; l < LANES; l++) begin
+      sb.spread_paths(l, 3, 40, paths);
+      foreach (paths[i])
+        check_fault_path(l, paths[i]);
+      bits = sb.random32();
+      configure(l, paths[0], {1'b1, bits[3:0]});
+      configure_lane(l, paths[1:2], 0, 1);
+      tested[l] = paths[0];
+      others[l] = paths[1:2];
+      sb.frames[l] = FRAMES_RANDOM;
+      sb.lane_hold[l] = 0;
+    end
+
+    cases = 0;
+    for (int length = 1; length <= 8; length++) begin
+      clear_capture();
+      sb.capture = 1;
+
+      // slots of all lanes, filled between edges so that the driver takes the first of every lane together
+      @(posedge clk);
+      for (int l = 0; l < LANES; l++) begin
+        start[l] = (l + length) % 8;   // 7 for the other paths alone
+        for (int t = 0; t < PULSE_AT + length + 5; t++) begin
+          if (l == 0 && t == PULSE_AT)
+            sb.send_slot(0, SLOT_PULSE, 0, length);
+          if (start[l] < 7 && t == PULSE_AT - start[l] - 3)
+            sb.send(l, tested[l], {FLAG, 8'(16 + l), 8'(32 + length), 8'(48 + start[l])});
+          else if (start[l] < 7 && t == PULSE_AT - start[l])
+            sb.send(l, tested[l], 32'h4142_4344);
+          else
+            sb.send_frames(l, others[l][t % 2], 1);
+        end
+      end
+      wait_directed();
+
+      // Context after the window, then the word that ends the frame. Two words of flags follow, so that
+      // a design that lost an update, and with it 32 bits of descrambler history, starts the next case
+      // in step with the model.
+      for (int l = 0; l < LANES; l++)
+        if (start[l] < 7) begin
+          what = $sformatf("BIST pulse length %0d start %0d, ", length, start[l]);
+          check_context(l, tested[l], what);
+          sb.lane_hold[l] = 0;
+          sb.send(l, tested[l], {8'h55, FLAG, FLAG, FLAG});
+          sb.send(l, tested[l], {FLAG, FLAG, FLAG, FLAG});
+          sb.send(l, tested[l], {FLAG, FLAG, FLAG, FLAG});
+          cases++;
+        end
+      wait_directed();
+      drain_all();
+      sb.capture = 0;
+      for (int l = 0; l < LANES; l++)
+        if (start[l] < 7) begin
+          what = $sformatf("BIST pulse length %0d start %0d, ", length, start[l]);
+          check_predicted(what, l, tested[l]);
+        end
+    end
+  endtask
+
+  // Configuration writes and context reads at a known slot, with the pulse start cycles after it. The
+  // reads are of paths that owe an abort, since the read clears the owed bit in the context it writes.
+  task automatic pulse_command_cases(output int writes, output int reads);
+    int config_lane[4] = '{1, 2, 4, 7};
+    int config_start[4] = '{1, 2, 3, 4};
+    int config_length[4] = '{2, 1, 5, 8};
+    int read_start[3] = '{2, 3, 1};
+    int read_length[3] = '{1, 8, 1};
+    int paths[$];
+    int owed[$];
+    slot_t after[$];
+    logic [127:0] result;
+    string what;
+    int l;
+    int p;
+
+    // configuration write in mid-frame
+    sb.stop_traffic();
+    drain_all();
+    writes = 0;
+    reads = 0;
+    foreach (config_lane[k]) begin
+      l = config_lane[k];
+      sb.spread_paths(l, 1, 100, paths);
+      p = paths[0];
+      check_fault_path(l, p);
+      what = $sformatf("BIST pulse length %0d start %0d after a configuration write, ", config_length[k],
+                       config_start[k]);
+      configure(l, p, CONFIG_CRC32_SCRAMBLED);
+      sb.lane_hold[l] = 0;
+      clear_capture();
+      sb.capture = 1;
+      sb.send(l, p, {FLAG, 8'h21, 8'h22, 8'h23});
+      sb.send(l, p, {8'h24, 8'h25, 8'h26, 8'h27});
+      wait_directed();
+      after = {};
+      pulse_slots(config_start[k], config_length[k], after);
+      slot_command(l, SLOT_CONFIG, p, 5'b10100, disabled_path(l, p + 1), after, result);   // CRC-16, max_select 1
+      check_context(l, p, what);
+      sb.lane_hold[l] = 0;
+      sb.send(l, p, {8'h12, FLAG, 8'h34, 8'h56});
+      sb.send(l, p, {8'h78, FLAG, FLAG, FLAG});
+      wait_directed();
+      drain_all();
+      sb.capture = 0;
+      check_predicted(what, l, p);
+      writes++;
+    end
+
+    // owed aborts from a burst of frame ends beyond the queue bound
+    l = fault_lane == 6 ? 3 : 6;
+    sb.spread_paths(l, 8, 60, paths);
+    foreach (paths[i])
+      check_fault_path(l, paths[i]);
+    configure_paths(l, paths, CONFIG_CRC16_PLAIN);
+    sb.lane_hold[l] = 0;
+    foreach (paths[i]) begin
+      sb.send(l, paths[i], {FLAG, 8'h61, 8'h62, 8'h63});
+      sb.send(l, paths[i], {8'h64, 8'h65, 8'h66, 8'h67});
+      sb.send_idle(l, 3);
+    end
+    sb.send_idle(l, 12);
+    foreach (paths[i])
+      sb.send(l, paths[i], {8'h68, 8'h69, FLAG, 8'h6A});
+    sb.send_idle(l, 12);
+    wait_directed();
+    drain_all();
+    owed = {};
+    foreach (paths[i])
+      if (sb.models[l][paths[i]].abort_owed)
+        owed.push_back(paths[i]);
+    if (owed.size() < 3)
+      sb.fail($sformatf("lane %0d: %0d paths owe an abort before the pulse reads", l, owed.size()));
+
+    // context read that pushes the owed end word
+    foreach (read_start[k]) begin
+      if (k >= owed.size())
+        break;
+      p = owed[k];
+      what = $sformatf("BIST pulse length %0d start %0d after a context read, ", read_length[k], read_start[k]);
+      clear_capture();
+      sb.capture = 1;
+      after = {};
+      pulse_slots(read_start[k], read_length[k], after);
+      slot_command(l, SLOT_READ, p, 0, disabled_path(l, p + 1), after, result);
+      check_context(l, p, what);
+      sb.lane_hold[l] = 0;
+      sb.send(l, p, {8'h6B, FLAG, 8'h71, 8'h72});
+      sb.send(l, p, {8'h73, 8'h74, FLAG, FLAG});
+      wait_directed();
+      drain_all();
+      sb.capture = 0;
+      check_predicted(what, l, p);
+      reads++;
+    end
+  endtask
+
+  task automatic run_bist_pulses();
+    longint first_cycle;
+    int cases;
+    int writes;
+    int reads;
+    first_cycle = cycle;
+    pulse_first_case();
+    pulse_sweep(cases);
+    pulse_command_cases(writes, reads);
+    sb.stop_traffic();
+    drain_all();
+    $display("BIST pulses: 1 fixed case, %0d word cases, %0d configuration writes, %0d context reads in %0d cycles",
+             cases, writes, reads, cycle - first_cycle);
   endtask
 
   // Six pushes in three cycles is exactly w + 3; further pushes of one word a cycle keep every
@@ -2998,6 +3297,7 @@
       test_name = "workload";
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("max_errors=%d", sb.max_errors));
     sb.random_state = sb.random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
     void'(sb.random32());
 
