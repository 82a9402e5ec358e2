--- a/tb/prx_scan_tb.sv
+++ b/tb/prx_scan_tb.sv
@@ -1,4 +1,4 @@
-// Scan shift testbench of the netlist: every chain must pass its pattern after exactly its length.
+// Scan shift testbench of the netlist: every chain must pass its pattern after exactly its length, and no bank may be enabled.
 `timescale 1ns / 1ps
 
 module prx_scan_tb;
@@ -63,6 +63,97 @@
     shifts += EXTRA_SHIFTS;
   end
 
+  // BANK ENABLES
+  // The macro pins are reached through the flat netlist's escaped instance
+  // names, each of which ends at the space before the pin name.
+  localparam int BANKS = 2 * LANES;
+  localparam real ACCESS_MW = 4.0 * 200.0 / 1400.0;    // 4 mW at 1.4 GHz, scaled to the 200 MHz shift clock
+  localparam real DESELECT_MW = 0.2 * 200.0 / 1400.0;  // 0.2 mW at 1.4 GHz, scaled the same way
+
+  wire [BANKS-1:0] bank_ce;
+  wire [BANKS-1:0] bank_we;
+
+  assign bank_ce[0]  = dut.\gen_lane[0].u_lane.u_mem.u_bank_a .ce_in;
+  assign bank_ce[1]  = dut.\gen_lane[0].u_lane.u_mem.u_bank_b .ce_in;
+  assign bank_ce[2]  = dut.\gen_lane[1].u_lane.u_mem.u_bank_a .ce_in;
+  assign bank_ce[3]  = dut.\gen_lane[1].u_lane.u_mem.u_bank_b .ce_in;
+  assign bank_ce[4]  = dut.\gen_lane[2].u_lane.u_mem.u_bank_a .ce_in;
+  assign bank_ce[5]  = dut.\gen_lane[2].u_lane.u_mem.u_bank_b .ce_in;
+  assign bank_ce[6]  = dut.\gen_lane[3].u_lane.u_mem.u_bank_a .ce_in;
+  assign bank_ce[7]  = dut.\gen_lane[3].u_lane.u_mem.u_bank_b .ce_in;
+  assign bank_ce[8]  = dut.\gen_lane[4].u_lane.u_mem.u_bank_a .ce_in;
+  assign bank_ce[9]  = dut.\gen_lane[4].u_lane.u_mem.u_bank_b .ce_in;
+  assign bank_ce[10] = dut.\gen_lane[5].u_lane.u_mem.u_bank_a .ce_in;
+  assign bank_ce[11] = dut.\gen_lane[5].u_lane.u_mem.u_bank_b .ce_in;
+  assign bank_ce[12] = dut.\gen_lane[6].u_lane.u_mem.u_bank_a .ce_in;
+  assign bank_ce[13] = dut.\gen_lane[6].u_lane.u_mem.u_bank_b .ce_in;
+  assign bank_ce[14] = dut.\gen_lane[7].u_lane.u_mem.u_bank_a .ce_in;
+  assign bank_ce[15] = dut.\gen_lane[7].u_lane.u_mem.u_bank_b .ce_in;
+
+  assign bank_we[0]  = dut.\gen_lane[0].u_lane.u_mem.u_bank_a .we_in;
+  assign bank_we[1]  = dut.\gen_lane[0].u_lane.u_mem.u_bank_b .we_in;
+  assign bank_we[2]  = dut.\gen_lane[1].u_lane.u_mem.u_bank_a .we_in;
+  assign bank_we[3]  = dut.\gen_lane[1].u_lane.u_mem.u_bank_b .we_in;
+  assign bank_we[4]  = dut.\gen_lane[2].u_lane.u_mem.u_bank_a .we_in;
+  assign bank_we[5]  = dut.\gen_lane[2].u_lane.u_mem.u_bank_b .we_in;
+  assign bank_we[6]  = dut.\gen_lane[3].u_lane.u_mem.u_bank_a .we_in;
+  assign bank_we[7]  = dut.\gen_lane[3].u_lane.u_mem.u_bank_b .we_in;
+  assign bank_we[8]  = dut.\gen_lane[4].u_lane.u_mem.u_bank_a .we_in;
+  assign bank_we[9]  = dut.\gen_lane[4].u_lane.u_mem.u_bank_b .we_in;
+  assign bank_we[10] = dut.\gen_lane[5].u_lane.u_mem.u_bank_a .we_in;
+  assign bank_we[11] = dut.\gen_lane[5].u_lane.u_mem.u_bank_b .we_in;
+  assign bank_we[12] = dut.\gen_lane[6].u_lane.u_mem.u_bank_a .we_in;
+  assign bank_we[13] = dut.\gen_lane[6].u_lane.u_mem.u_bank_b .we_in;
+  assign bank_we[14] = dut.\gen_lane[7].u_lane.u_mem.u_bank_a .we_in;
+  assign bank_we[15] = dut.\gen_lane[7].u_lane.u_mem.u_bank_b .we_in;
+
+  // Ones and unknowns are counted apart. The pins are read with the chain
+  // outputs, just before the edge, so the count sees what the macros see there.
+  int enable_ones [BANKS];
+  int enable_unknown [BANKS];
+  int write_ones [BANKS];
+  int write_unknown [BANKS];
+  int broken_chains;
+  int busy_cycles;
+
+  function automatic void count_banks();
+    for (int bank = 0; bank < BANKS; bank++) begin
+      if (bank_ce[bank] === 1'b1) enable_ones[bank]++;
+      else if (bank_ce[bank] !== 1'b0) enable_unknown[bank]++;
+      if (bank_we[bank] === 1'b1) write_ones[bank]++;
+      else if (bank_we[bank] !== 1'b0) write_unknown[bank]++;
+    end
+  endfunction
+
+  // An unknown enable is charged as an access.
+  task automatic report_banks();
+    int enables = 0;
+    int enables_unknown = 0;
+    int writes = 0;
+    int writes_unknown = 0;
+    real energy = 0.0;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      int accessed = enable_ones[bank] + enable_unknown[bank];
+      $display("bank lane %0d %s  enables %0d (x %0d)  writes %0d (x %0d)", bank / 2, bank % 2 ? "B" : "A",
+               enable_ones[bank], enable_unknown[bank], write_ones[bank], write_unknown[bank]);
+      enables += accessed;
+      enables_unknown += enable_unknown[bank];
+      writes += write_ones[bank] + write_unknown[bank];
+      writes_unknown += write_unknown[bank];
+      energy += accessed * ACCESS_MW + (shifts - accessed) * DESELECT_MW;
+    end
+    $display("FIGURE scan_bank_enables %0d", enables);
+    $display("FIGURE scan_bank_enables_x %0d", enables_unknown);
+    $display("FIGURE scan_bank_writes %0d", writes);
+    $display("FIGURE scan_bank_writes_x %0d", writes_unknown);
+    $display("FIGURE scan_bank_mw %.3f", energy / shifts);
+    $display("FIGURE scan_bank_mw_deselected %.3f", BANKS * DESELECT_MW);
+    busy_cycles = enables + writes;
+    if (busy_cycles != 0) begin
+      $error("SCAN CHECK FAIL: %0d bank enables and %0d bank writes over %0d shifts", enables, writes, shifts);
+    end
+  endtask
+
   // SHIFT
   // Each chain gets its own pseudo-random stream. Outputs are sampled just before
   // the edge that shifts in bit t, so a chain of L flops shows bit t - L there.
@@ -83,12 +174,15 @@
       end
       #4;
       for (int chain = 0; chain < CHAINS; chain++) seen[chain][t] = scan_out[chain];
+      count_banks();
       shift_clock = 1'b1;
       #5;
       shift_clock = 1'b0;
       #1;
     end
     compare();
+    report_banks();
+    if (broken_chains == 0 && busy_cycles == 0) $display("SCAN CHECK PASS: %0d chains, %0d shifts", CHAINS, shifts);
     $finish;
   end
 
@@ -113,10 +207,9 @@
       if (first_known != length[chain] || (same != compared && inverted != compared)) broken++;
     end
     $display("FIGURE scan_chains_broken %0d", broken);
+    broken_chains = broken;
     if (broken != 0) begin
       $error("SCAN CHECK FAIL: %0d of %0d chains do not shift their pattern after their length", broken, CHAINS);
-    end else begin
-      $display("SCAN CHECK PASS: %0d chains, %0d shifts", CHAINS, shifts);
     end
   endtask
 
