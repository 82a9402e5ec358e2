// Four-state testbench: from an unknown start, both resets must leave every control output known.
`timescale 1ns / 1ps

module prx_x_tb;
  localparam int LANES = 8;
  localparam int RESET_CYCLES = 24;      // core cycles with both resets low
  localparam int SETTLE_CYCLES = 32;     // synchronizers and the first gated edges
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic [LANES-1:0] pkt_valid;
  logic [32*LANES-1:0] pkt_data;
  logic [8*LANES-1:0] pkt_path;
  logic [LANES-1:0] pkt_sop;
  logic [LANES-1:0] pkt_eop;
  logic [3*LANES-1:0] pkt_bytes;
  logic [3*LANES-1:0] pkt_status;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [2*LANES+1:0] test_scan_out;
  logic test_bist_done;
  logic test_bist_fail;

  always #0.357 clk = ~clk;
  always #2.0 apb_pclk = ~apb_pclk;

  prx #(.LANES(LANES)) dut (
    .clk,
    .rst_n,
    .lane_valid('0),
    .lane_data('0),
    .lane_path('0),
    .pkt_valid,
    .pkt_data,
    .pkt_path,
    .pkt_sop,
    .pkt_eop,
    .pkt_bytes,
    .pkt_status,
    .apb_pclk,
    .apb_presetn,
    .apb_paddr('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata('0),
    .apb_pstrb('0),
    .apb_pprot('0),
    .apb_prdata,
    .apb_pready,
    .apb_pslverr,
    .test_mode(1'b0),
    .test_scan_en(1'b0),
    .test_scan_in('0),
    .test_scan_out,
    .test_bist_en(1'b0),
    .test_bist_done,
    .test_bist_fail
  );

  // CHECKS
  int unknown_cycles = 0;
  int nonzero_cycles = 0;
  int checked_cycles = 0;

  task automatic check_outputs(int cycle);
    logic [7*LANES+3:0] control;
    control = {pkt_valid, pkt_sop, pkt_eop, apb_pready, apb_pslverr, test_bist_done, test_bist_fail};
    checked_cycles++;
    if ($isunknown(control)) begin
      if (unknown_cycles++ < 8) begin
        $display("cycle %0d: unknown control output: pkt_valid %b pkt_sop %b pkt_eop %b pready %b pslverr %b bist_done %b bist_fail %b",
                 cycle, pkt_valid, pkt_sop, pkt_eop, apb_pready, apb_pslverr, test_bist_done, test_bist_fail);
      end
    end
    if (pkt_valid !== '0 || pkt_data !== '0 || pkt_path !== '0 || pkt_bytes !== '0 || pkt_status !== '0) begin
      if (nonzero_cycles++ < 8) begin
        $display("cycle %0d: idle pkt_ outputs not zero: valid %h data %h path %h bytes %h status %h",
                 cycle, pkt_valid, pkt_data, pkt_path, pkt_bytes, pkt_status);
      end
    end
  endtask

  // A start that is already known would make the check empty.
  initial begin
    #0.1;
    if (!$isunknown({pkt_valid, pkt_sop, pkt_eop, apb_pready, apb_pslverr, test_bist_done, test_bist_fail})) begin
      $error("X CHECK FAIL: control outputs known before any reset, so the run did not start from X");
      $finish;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge apb_pclk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
    end

    $display("FIGURE x_checked_cycles %0d", checked_cycles);
    $display("FIGURE x_unknown_cycles %0d", unknown_cycles);
    $display("FIGURE x_nonzero_cycles %0d", nonzero_cycles);
    if (unknown_cycles != 0 || nonzero_cycles != 0) begin
      $error("X CHECK FAIL: %0d cycles with unknown control outputs, %0d with pkt_ fields not zero",
             unknown_cycles, nonzero_cycles);
    end else begin
      $display("X CHECK PASS: %0d idle cycles after reset, every control output known, pkt_ fields zero",
               checked_cycles);
    end
    $finish;
  end

  initial begin
    #2000;
    $error("X CHECK FAIL: watchdog");
    $finish;
  end
endmodule
