// Top for the power runs of the routed netlist: the bench, an activity window and SRAM enable counts.
module power_top;

  prx_tb bench ();

  bit in_window = 1'b0;

  // ACTIVITY WINDOW
  // With +power_trace the trace opens at the start of the bench's window and the run ends
  // at its end, because the simulator ignores $dumpoff. Without it the bench runs to its
  // own end and only the SRAM enables of the window are counted.
  initial begin
    string trace_file;
    bit tracing;
    tracing = $value$plusargs("power_trace=%s", trace_file);
    @(bench.window_start);
    if (tracing) begin
      $dumpfile(trace_file);
      $dumpvars(0, bench.dut);
    end
    in_window = 1'b1;
    $display("POWER_WINDOW start %0.3f ns %0d cycle", $realtime, bench.cycle);
    @(bench.window_end);
    in_window = 1'b0;
    $display("POWER_WINDOW end %0.3f ns %0d cycle", $realtime, bench.cycle);
    if (tracing)
      $finish;
  end

endmodule

module power_sram_count (
  input logic clk,
  input logic ce_in
);

  longint window_enables = 0;

  always @(posedge clk)
    if (ce_in && power_top.in_window)
      window_enables <= window_enables + 1;

  final
    $display("SRAM_WINDOW_ENABLES %m %0d", window_enables);

endmodule

bind fakeram_256x128 power_sram_count window_count (.clk(clk), .ce_in(ce_in));
