// IN stage: the lane pins registered on the free clock.
module prx_lane_in (
  input  logic         clk_free,
  input  logic         rst,
  input  logic         test_scan_en,

  input  logic         lane_valid,
  input  logic [31:0]  lane_data,
  input  logic [7:0]   lane_path,

  output logic         in_valid,
  output logic [31:0]  in_data,
  output logic [7:0]   in_path
);

  // The pin valid opens the data gate in its own cycle, so no word waits for the lane clock.
  logic data_clock;
  prx_clock_gate u_data_gate (
    .clk(clk_free),
    .enable(lane_valid),
    .test_enable(test_scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge clk_free) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lane_valid;
    end
  end

  always_ff @(posedge data_clock) begin
    in_data <= lane_data;
    in_path <= lane_path;
  end

endmodule
