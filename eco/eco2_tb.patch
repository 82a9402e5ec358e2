--- a/tb/prx_tb.sv
+++ b/tb/prx_tb.sv
@@ -2206,6 +2206,8 @@
     sb.send(6, paths_a[0], {FLAG, 8'hC1, FLAG, 8'hC2});
     wait_directed();
     drain_all();
+    run_core_pulses();
+    run_apb_pulses(40);
     run_plain_bist();
   endtask
 
@@ -2234,6 +2236,380 @@
     apb_expect(ADDR_STATUS, 0, 32'h31, "STATUS after a good BIST");
   endtask
 
+  // RESET PULSES AGAINST TRANSFERS
+  // Windows are counted in APB cycles, from the first fall of apb_pclk after an edge of rst_n to the
+  // setup phase of a transfer. Each bound is the window measured on the block plus two cycles.
+  localparam int CORE_FALL_REFUSE_FROM = 4;   // CMD_OP refused from here on while rst_n stays low
+  localparam int CORE_RISE_READY_BY = 7;      // core_reset reads 0 and CMD_OP is taken from here on
+  localparam int CORE_FALL_READY_BY = 8;      // the same, counted from the fall of a short pulse
+
+  int core_commands = 0;
+  int core_completed = 0;
+  int core_rise_latest = -1;    // latest cycle at which STATUS still read core_reset 1
+  int core_fall_latest = -1;
+
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // Distance to the nearest rising edge of clk or edge of apb_pclk (first edge at 3.3 ns, one every
+  // 2 ns), so that no reset edge shares a time step with a clock edge.
+  function automatic int clock_edge_distance(longint time_ps);
+    longint offset;
+    int distance;
+    offset = (time_ps - longint'(period_ps / 2)) % longint'(period_ps);
+    distance = int'(offset < longint'(period_ps) - offset ? offset : longint'(period_ps) - offset);
+    offset = (time_ps - 1300) % 2000;
+    if (offset < distance)
+      distance = int'(offset);
+    if (2000 - offset < distance)
+      distance = int'(2000 - offset);
+    return distance;
+  endfunction
+
+  // APB cycle of the next fall of apb_pclk. A transfer with one wait state returns three cycles
+  // after its setup phase.
+  function automatic longint next_apb_fall();
+    return apb_cycle + (apb_pclk === 1'b1 ? 0 : 1);
+  endfunction
+
+  function automatic longint last_setup();
+    return apb_cycle - 3;
+  endfunction
+
+  task automatic random_phase(int low_ps, int most_cycles);
+    wait_cycles(sb.random_range(0, most_cycles));
+    #(real'(sb.random_range(0, period_ps - 1)) / 1000.0);
+    while (clock_edge_distance(now_ps()) < 20 || clock_edge_distance(now_ps() + low_ps) < 20)
+      #0.025;
+  endtask
+
+  task automatic core_pulse_fall();
+    sb.stop_traffic();
+    sb.core_up = 0;
+    sb.grace_until = cycle + 8;
+    sb.reset_scoreboard();
+    rst_n = 0;
+  endtask
+
+  task automatic core_pulse_rise();
+    rst_n = 1;
+    sb.hold_check_after = cycle + 40;
+  endtask
+
+  // Lane 3 holds 77 as its minimum length, so RESULT0 keeps 77 if a command is lost. The command
+  // across the reset reads maximum length 0 (target 0x302), which is 1600 after the reset.
+  task automatic core_case_setup();
+    logic [127:0] reply;
+    bit bad;
+    set_lane(3, 1, 77);
+    command(OP_SETTING_READ, 3, 1, 0, reply, bad);
+    if (bad || reply[31:0] !== 32'd77)
+      sb.fail($sformatf("lane 3 minimum length reads %0d before the reset, expected 77", reply[31:0]));
+  endtask
+
+  task automatic core_command_result(string what, output bit good);
+    logic [31:0] value;
+    logic [31:0] state;
+    command_wait(state);
+    apb_read(ADDR_RESULT0, value);
+    good = !state[STATUS_ERROR] && value === 32'(MAX_LENGTH0_RESET);
+    if (!good)
+      sb.fail($sformatf("%s: RESULT0 %0d, error %0d, expected %0d", what, value, state[STATUS_ERROR],
+                     MAX_LENGTH0_RESET));
+  endtask
+
+  // STATUS is polled until the core is out of reset and idle. Then CMD_OP must be taken, and the lane
+  // setting must show that the reset acted.
+  task automatic core_ready_check(longint fall_cycle, longint rise_cycle, bit short_pulse, bit in_flight,
+                                  string what, output logic [31:0] flight_result);
+    logic [31:0] value;
+    logic [127:0] reply;
+    bit refused;
+    bit bad;
+    bit good;
+    int polls;
+    longint setup;
+    polls = 0;
+    do begin
+      apb_read(ADDR_STATUS, value);
+      setup = last_setup();
+      polls++;
+      if (value[STATUS_BUSY] && !in_flight)
+        sb.fail($sformatf("%s: busy with no command taken", what));
+      if (value[STATUS_CORE_RESET]) begin
+        if (setup - rise_cycle >= CORE_RISE_READY_BY || (short_pulse && setup - fall_cycle >= CORE_FALL_READY_BY))
+          sb.fail($sformatf("%s: core_reset reads 1 at APB cycle %0d after the rise", what, setup - rise_cycle));
+        if (int'(setup - rise_cycle) > core_rise_latest)
+          core_rise_latest = int'(setup - rise_cycle);
+        if (short_pulse && int'(setup - fall_cycle) > core_fall_latest)
+          core_fall_latest = int'(setup - fall_cycle);
+      end
+    end while ((value[STATUS_BUSY] || value[STATUS_CORE_RESET]) && polls < 100);
+    if (value[STATUS_BUSY] || value[STATUS_CORE_RESET])
+      sb.fail($sformatf("%s: STATUS stays at %02h", what, value[5:0]));
+
+    flight_result = 0;
+    if (in_flight) begin
+      apb_read(ADDR_RESULT0, flight_result);
+      core_commands++;
+      if (value[STATUS_ERROR] || (flight_result !== 32'd1234 && flight_result !== 32'(MAX_LENGTH0_RESET)))
+        sb.fail($sformatf("%s: the command in flight left RESULT0 %0d, expected 1234 or %0d", what, flight_result,
+                       MAX_LENGTH0_RESET));
+      else
+        core_completed++;
+    end
+
+    apb_transfer(1, ADDR_OP, {29'h0, OP_SETTING_READ}, 4'hF, value, refused);
+    if (refused)
+      sb.fail($sformatf("%s: CMD_OP refused after STATUS read 0", what));
+    else
+      core_command_result({what, ", next command"}, good);
+    sb.core_up = 1;
+    command(OP_SETTING_READ, 3, 1, 0, reply, bad);
+    if (bad || reply[31:0] !== 32'(MIN_LENGTH_RESET))
+      sb.fail($sformatf("%s: lane 3 minimum length reads %0d after the reset", what, reply[31:0]));
+  endtask
+
+  // A pulse of rst_n at a random phase, and CMD_OP in the setup phase at the first fall of apb_pclk
+  // after the rise. A command in flight reads the maximum length set to 1234 beforehand, so its result
+  // tells whether it ran before or after the reset. Its pulse falls within two core cycles of the end
+  // of its CMD_OP, while busy is still set.
+  task automatic core_pulse_case(int low_cycles, bit in_flight, inout int taken, inout int ran_first,
+                                 inout int ran_after);
+    logic [31:0] value;
+    logic [31:0] flight_result;
+    bit refused;
+    bit good;
+    longint fall_cycle;
+    longint rise_cycle;
+    string what;
+    what = $sformatf("core reset of %0d cycles", low_cycles);
+    if (in_flight) begin
+      what = {what, " with a command in flight"};
+      set_lane(3, 2, 1234);
+    end
+    core_case_setup();
+    if (in_flight) begin
+      command_start(OP_SETTING_READ, 3, 2, 0, refused);
+      if (refused)
+        sb.fail($sformatf("%s: the command before the reset was refused", what));
+    end else begin
+      apb_write(ADDR_TARGET, 32'h302);
+    end
+
+    random_phase(low_cycles * period_ps, in_flight ? 2 : 6);
+    core_pulse_fall();
+    fall_cycle = next_apb_fall();
+    #(real'(low_cycles * period_ps) / 1000.0);
+    core_pulse_rise();
+    rise_cycle = next_apb_fall();
+    apb_transfer(1, ADDR_OP, {29'h0, OP_SETTING_READ}, 4'hF, value, refused);
+    if (!refused) begin
+      taken++;
+      core_commands++;
+      core_command_result($sformatf("%s, CMD_OP just after the rise", what), good);
+      if (good)
+        core_completed++;
+    end
+    core_ready_check(fall_cycle, rise_cycle, 1, in_flight && refused, what, flight_result);
+    if (in_flight && refused && flight_result === 32'd1234)
+      ran_first++;
+    if (in_flight && refused && flight_result === 32'(MAX_LENGTH0_RESET))
+      ran_after++;
+  endtask
+
+  // rst_n low for 40 cycles, CMD_OP with its setup phase a given number of APB cycles after the fall
+  task automatic core_fall_case(int offset, output bit taken);
+    logic [31:0] value;
+    logic [31:0] flight_result;
+    bit refused;
+    bit good;
+    longint fall_cycle;
+    longint rise_cycle;
+    longint setup;
+    string what;
+    what = $sformatf("CMD_OP %0d APB cycles after the fall of rst_n", offset);
+    core_case_setup();
+    apb_write(ADDR_TARGET, 32'h302);
+    random_phase(40 * period_ps, 6);
+    core_pulse_fall();
+    fall_cycle = next_apb_fall();
+    fork
+      begin
+        #(real'(40 * period_ps) / 1000.0);
+        core_pulse_rise();
+        rise_cycle = next_apb_fall();
+      end
+      begin
+        repeat (offset)
+          @(negedge apb_pclk);
+        apb_transfer(1, ADDR_OP, {29'h0, OP_SETTING_READ}, 4'hF, value, refused);
+        setup = last_setup();
+      end
+    join
+    if (setup - fall_cycle != offset)
+      sb.fail($sformatf("%s: setup phase at cycle %0d", what, setup - fall_cycle));
+    taken = !refused;
+    if (!refused) begin
+      if (offset >= CORE_FALL_REFUSE_FROM)
+        sb.fail($sformatf("%s: accepted", what));
+      core_commands++;
+      core_command_result(what, good);
+      if (good)
+        core_completed++;
+    end
+    core_ready_check(fall_cycle, rise_cycle, 0, 0, what, flight_result);
+  endtask
+
+  task automatic run_core_pulses();
+    int widths[3] = '{2, 4, 8};
+    int pulses;
+    int taken;
+    int ran_first;
+    int ran_after;
+    int last_taken;
+    bit was_taken;
+
+    sb.stop_traffic();
+    drain_all();
+    pulses = 0;
+    taken = 0;
+    ran_first = 0;
+    ran_after = 0;
+    for (int round = 0; round < 4; round++)
+      foreach (widths[i]) begin
+        core_pulse_case(widths[i], 0, taken, ran_first, ran_after);
+        core_pulse_case(widths[i], 1, taken, ran_first, ran_after);
+        pulses += 2;
+      end
+    $display("core reset pulses: %0d, %0d commands, %0d completed; %0d taken at the rise, in flight %0d before and %0d after",
+             pulses, core_commands, core_completed, taken, ran_first, ran_after);
+    $display("core reset windows: core_reset read 1 up to APB cycle %0d after the rise, %0d after the fall",
+             core_rise_latest, core_fall_latest);
+
+    core_commands = 0;
+    core_completed = 0;
+    last_taken = -1;
+    for (int round = 0; round < 2; round++)
+      for (int offset = 0; offset <= CORE_FALL_REFUSE_FROM + 1; offset++) begin
+        core_fall_case(offset, was_taken);
+        if (was_taken && offset > last_taken)
+          last_taken = offset;
+      end
+    $display("core reset held low: %0d commands, %0d completed, CMD_OP taken up to APB cycle %0d after the fall",
+             core_commands, core_completed, last_taken);
+  endtask
+
+  // APB reset pulses of 0.1 to 1.9 cycles, each followed at once by a write. A pulse with no rising
+  // edge of apb_pclk in it must be lost; any other may be seen or lost, but never after the write.
+  task automatic run_apb_pulses(int count);
+    logic [31:0] target;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [127:0] reply;
+    bit refused;
+    bit bad;
+    int width_ps;
+    longint start_ps;
+    bit edge_inside;
+    int seen;
+    int lost;
+    seen = 0;
+    lost = 0;
+    repeat (count) begin
+      apb_write(ADDR_TARGET, 32'h0AA);
+      apb_write(ADDR_WDATA, 32'h1111_1111);
+      width_ps = sb.random_range(400, 7600);
+      @(posedge apb_pclk);
+      #(real'(sb.random_range(0, 3999)) / 1000.0);
+      while (clock_edge_distance(now_ps()) < 20 || clock_edge_distance(now_ps() + width_ps) < 20)
+        #0.025;
+      start_ps = now_ps();
+      edge_inside = (start_ps + width_ps - 3300) / 4000 != (start_ps - 3300) / 4000;
+      apb_presetn = 0;
+      #(real'(width_ps) / 1000.0);
+      apb_presetn = 1;
+      apb_transfer(1, ADDR_WDATA, 32'h5A5A_5A5A, 4'hF, value, refused);
+      if (refused)
+        sb.fail($sformatf("write after an APB reset pulse of %0d ps ended with PSLVERR", width_ps));
+      repeat (10)
+        @(negedge apb_pclk);
+      apb_read(ADDR_TARGET, target);
+      apb_read(ADDR_WDATA, data);
+      if (data !== 32'h5A5A_5A5A || (target[11:0] !== 12'h000 && target[11:0] !== 12'h0AA))
+        sb.fail($sformatf("APB reset pulse of %0d ps, then a write: CMD_TARGET %03h, CMD_WDATA %08h", width_ps,
+                       target[11:0], data));
+      else if (target[11:0] == 12'h000)
+        seen++;
+      else
+        lost++;
+      if (target[11:0] === 12'h000 && !edge_inside)
+        sb.fail($sformatf("APB reset pulse of %0d ps with no rising edge of apb_pclk was seen", width_ps));
+    end
+    $display("APB reset pulses: %0d writes, %0d pulses seen, %0d lost", count, seen, lost);
+    if (seen == 0 || lost == 0)
+      sb.fail("APB reset pulses were not both seen and lost");
+
+    command(OP_SETTING_READ, 3, 1, 0, reply, bad);
+    if (bad || reply[31:0] !== 32'(sb.setting_value(3, 1)))
+      sb.fail($sformatf("lane 3 minimum length reads %0d after the APB reset pulses", reply[31:0]));
+  endtask
+
+  // BIST STATUS AT EVERY PHASE
+  // STATUS is read back to back, one read every three APB cycles, from a fall of apb_pclk. BIST
+  // starts at the first fall of clk 0, 3, 6 and 9 ns after it, so over the four passes bist_done
+  // reaches the APB side at every phase of the reads.
+  task automatic run_bist_phases(logic [31:0] map);
+    logic [31:0] value;
+    int polls;
+    int done_reads;
+    int done_total;
+    done_total = 0;
+    for (int pass = 0; pass < 4; pass++) begin
+      core_reset(2);
+      wait_core_ready();
+      @(negedge apb_pclk);
+      fork
+        begin
+          #(3.0 * pass);
+          @(negedge clk);
+          test_bist_en = 1;
+          sb.bist_on = 1;
+          sb.clear_tables();
+        end
+        begin
+          polls = 0;
+          done_reads = 0;
+          do begin
+            apb_read(ADDR_STATUS, value);
+            polls++;
+            if (value[STATUS_BIST_DONE]) begin
+              done_reads++;
+              if (value[STATUS_BIST_FAIL] !== (map != 0))
+                sb.fail($sformatf("BIST pass %0d: STATUS %02h with bist_done, BIST_MAP should be %08h", pass,
+                               value[5:0], map));
+            end
+          end while (done_reads < 3 && polls < 1500);
+        end
+      join
+      if (done_reads == 0)
+        sb.fail($sformatf("BIST pass %0d: bist_done never read", pass));
+      apb_expect(ADDR_BIST_MAP, map, 32'hFFFF_FFFF, $sformatf("BIST_MAP after bist_done in pass %0d", pass));
+      if (test_bist_done !== 1'b1 || test_bist_fail !== (map != 0))
+        sb.fail($sformatf("BIST pass %0d: test_bist_done %b, test_bist_fail %b", pass, test_bist_done,
+                       test_bist_fail));
+      done_total += done_reads;
+      @(negedge clk);
+      test_bist_en = 0;
+      wait_cycles(30);
+      sb.bist_on = 0;
+    end
+    $display("BIST status: 4 passes, %0d STATUS reads with bist_done, BIST_MAP %08h", done_total, map);
+  endtask
+
   // With +sram_fault naming one bank, BIST must fail there alone. After it, the lane of a faulty bank B
   // takes only words that meet no other word in the pipeline, so every access goes to bank A. The lane
   // of a faulty bank A keeps off the path whose context sits at the model's stuck address.
@@ -2359,6 +2735,7 @@
       if (sb.words_out[fault_lane] == out_before)
         sb.fail($sformatf("lane %0d gave no words after the failed BIST", fault_lane));
     end
+    run_bist_phases(map);
   endtask
 
   // Six pushes in three cycles is exactly w + 3; further pushes of one word a cycle keep every
