// Scan shift testbench of the netlist: every chain must pass its pattern after exactly its length.
`timescale 1ns / 1ps

module prx_scan_tb;
  localparam int LANES = 8;
  localparam int CHAINS = 2 * LANES + 2;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_SHIFTS = 96;      // pattern bits compared beyond the longest chain

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks shift at the same rate, and test_mode and test_scan_en stay high.
  prx dut (
    .clk(shift_clock),
    .apb_pclk(shift_clock),
    .rst_n(1'b1),
    .apb_presetn(1'b1),
    .lane_valid('0),
    .lane_data('0),
    .lane_path('0),
    .pkt_valid(),
    .pkt_data(),
    .pkt_path(),
    .pkt_sop(),
    .pkt_eop(),
    .pkt_bytes(),
    .pkt_status(),
    .apb_paddr('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata('0),
    .apb_pstrb('0),
    .apb_pprot('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .test_mode(1'b1),
    .test_scan_en(1'b1),
    .test_scan_in(scan_in),
    .test_scan_out(scan_out),
    .test_bist_en(1'b0),
    .test_bist_done(),
    .test_bist_fail()
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int shifts;

  initial begin
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("SCAN CHECK FAIL: no usable +length%0d", chain);
        $finish;
      end
      if (length[chain] > shifts) shifts = length[chain];
    end
    shifts += EXTRA_SHIFTS;
  end

  // SHIFT
  // Each chain gets its own pseudo-random stream. Outputs are sampled just before
  // the edge that shifts in bit t, so a chain of L flops shows bit t - L there.
  logic sent [CHAINS][MAX_LENGTH + EXTRA_SHIFTS];
  logic seen [CHAINS][MAX_LENGTH + EXTRA_SHIFTS];
  int unsigned state [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0F0F + 1);
    #1;
    for (int t = 0; t < shifts; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][t] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][t] = scan_out[chain];
      shift_clock = 1'b1;
      #5;
      shift_clock = 1'b0;
      #1;
    end
    compare();
    $finish;
  end

  // COMPARE
  task automatic compare();
    int broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known = -1;
      int same = 0;
      int inverted = 0;
      int compared = 0;
      for (int t = 0; t < shifts; t++) begin
        if (first_known < 0 && !$isunknown(seen[chain][t])) first_known = t;
      end
      for (int t = length[chain]; t < shifts; t++) begin
        compared++;
        if (seen[chain][t] === sent[chain][t - length[chain]]) same++;
        if (seen[chain][t] === !sent[chain][t - length[chain]]) inverted++;
      end
      $display("chain %2d  length %4d  known after %4d shifts  %4d bits compared, %4d equal, %4d inverted",
               chain, length[chain], first_known, compared, same, inverted);
      if (first_known != length[chain] || (same != compared && inverted != compared)) broken++;
    end
    $display("FIGURE scan_chains_broken %0d", broken);
    if (broken != 0) begin
      $error("SCAN CHECK FAIL: %0d of %0d chains do not shift their pattern after their length", broken, CHAINS);
    end else begin
      $display("SCAN CHECK PASS: %0d chains, %0d shifts", CHAINS, shifts);
    end
  endtask

  initial begin
    #100000;
    $error("SCAN CHECK FAIL: watchdog");
    $finish;
  end
endmodule
