// Reset synchronizer that stretches every reset request to several cycles.
module prx_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic rst
);

  logic reset_n_sync;
  logic [2:0] hold_count;
  logic rst_q;

  prx_sync u_sync (
    .clk(clk),
    .rst(1'b0),
    .d(async_reset_n),
    .q(reset_n_sync)
  );

  // STRETCH
  // A request seen for a single cycle reloads the count, so the reset is held
  // for at least four cycles after the pin rises whatever the pulse width.
  always_ff @(posedge clk) begin
    if (!reset_n_sync) begin
      hold_count <= 3'd4;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    rst_q <= !reset_n_sync || hold_count != 3'd0;
  end

  // SCAN BYPASS
  // The bypass is a kit AND cell of its own, so that test_mode at 0 holds its
  // output at a constant and timing and the crossing search see the pin cut
  // off from every flop; synthesis had merged a plain mux into later logic.
  logic reset_request;
  logic bypass;
  assign reset_request = !async_reset_n;

  AND2x2_ASAP7_75t_R u_bypass (
    .A(test_mode),
    .B(reset_request),
    .Y(bypass)
  );

  assign rst = bypass | (rst_q && !test_mode);

endmodule
