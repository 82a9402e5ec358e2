// Shared control tile: resets, APB registers, command handshake and BIST result.
module prx_shared #(
  parameter int LANES = 8
) (
  // core clock
  input  logic                 clk,
  input  logic                 clk_shared,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 test_scan_en,
  output logic                 core_rst,
  output logic                 shared_wake,

  // APB
  input  logic                 apb_pclk,
  input  logic                 apb_presetn,
  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  input  logic [3:0]           apb_pstrb,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // BIST
  input  logic                 test_bist_en,
  output logic                 bist_enable,
  input  logic [LANES-1:0]     lane_bist_done,
  input  logic [LANES-1:0]     lane_bist_fail,
  input  logic [2*LANES-1:0]   lane_bist_map,
  output logic                 test_bist_done,
  output logic                 test_bist_fail,

  // lanes
  output logic [LANES-1:0]     lane_request,
  output logic [LANES-1:0]     cmd_valid,
  output logic                 cmd_write,
  output logic [7:0]           cmd_path,
  output logic [4:0]           cmd_wdata,
  input  logic [LANES-1:0]     cmd_accept,
  input  logic [LANES-1:0]     cmd_done,
  input  logic [128*LANES-1:0] cmd_result,
  output logic [LANES-1:0]     setting_write,
  output logic [2:0]           setting_index,
  output logic [13:0]          setting_value,
  input  logic [14*LANES-1:0]  setting_readback,
  output logic [2:0]           counter_index,
  input  logic [32*LANES-1:0]  counter_value
);

  logic apb_rst;

  logic request_toggle;
  logic request_sync;
  logic [2:0] command_op;
  logic [11:0] command_target;
  logic [13:0] command_wdata;
  logic acknowledge_toggle;
  logic acknowledge_sync;
  logic [127:0] command_result;
  logic command_error;

  logic core_reset_held;
  logic core_reset_held_sync;
  logic core_reset_held_seen;
  logic core_reset_held_seen_sync;
  logic apb_reset_held;
  logic apb_reset_held_sync;
  logic apb_reset_held_seen;
  logic apb_reset_held_seen_sync;

  logic bist_done_sync;

  // RESETS
  prx_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_reset_n(rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  prx_reset_sync u_apb_reset_sync (
    .clk(apb_pclk),
    .async_reset_n(apb_presetn),
    .test_mode(test_mode),
    .rst(apb_rst)
  );

  // INTO THE CORE
  prx_sync u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(request_toggle),
    .q(request_sync)
  );

  prx_sync u_apb_reset_held_sync (
    .clk(clk),
    .rst(1'b0),
    .d(apb_reset_held),
    .q(apb_reset_held_sync)
  );

  prx_sync u_core_reset_held_seen_sync (
    .clk(clk),
    .rst(1'b0),
    .d(core_reset_held_seen),
    .q(core_reset_held_seen_sync)
  );

  // INTO THE APB SIDE
  prx_sync u_acknowledge_sync (
    .clk(apb_pclk),
    .rst(1'b0),
    .d(acknowledge_toggle),
    .q(acknowledge_sync)
  );

  prx_sync u_core_reset_held_sync (
    .clk(apb_pclk),
    .rst(1'b0),
    .d(core_reset_held),
    .q(core_reset_held_sync)
  );

  prx_sync u_apb_reset_held_seen_sync (
    .clk(apb_pclk),
    .rst(1'b0),
    .d(apb_reset_held_seen),
    .q(apb_reset_held_seen_sync)
  );

  prx_sync u_bist_done_sync (
    .clk(apb_pclk),
    .rst(1'b0),
    .d(test_bist_done),
    .q(bist_done_sync)
  );

  // APB SIDE
  prx_apb_regs #(
    .LANES(LANES)
  ) u_apb_regs (
    .clk(apb_pclk),
    .rst(apb_rst),
    .test_scan_en(test_scan_en),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request_toggle(request_toggle),
    .command_op(command_op),
    .command_target(command_target),
    .command_wdata(command_wdata),
    .acknowledge_sync(acknowledge_sync),
    .result(command_result),
    .result_error(command_error),
    .apb_reset_held(apb_reset_held),
    .core_reset_held_seen(core_reset_held_seen),
    .core_reset_held_sync(core_reset_held_sync),
    .apb_reset_held_seen_sync(apb_reset_held_seen_sync),
    .bist_done_sync(bist_done_sync),
    .bist_map(lane_bist_map)
  );

  // CORE SIDE
  prx_cmd_core #(
    .LANES(LANES)
  ) u_cmd_core (
    .clk(clk_shared),
    .rst(core_rst),
    .test_scan_en(test_scan_en),
    .wake(shared_wake),
    .request_sync(request_sync),
    .command_op(command_op),
    .command_target(command_target),
    .command_wdata(command_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .command_result(command_result),
    .command_error(command_error),
    .core_reset_held(core_reset_held),
    .apb_reset_held_seen(apb_reset_held_seen),
    .apb_reset_held_sync(apb_reset_held_sync),
    .core_reset_held_seen_sync(core_reset_held_seen_sync),
    .lane_request(lane_request),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_path(cmd_path),
    .cmd_wdata(cmd_wdata),
    .cmd_accept(cmd_accept),
    .cmd_done(cmd_done),
    .cmd_result(cmd_result),
    .setting_write(setting_write),
    .setting_index(setting_index),
    .setting_value(setting_value),
    .setting_readback(setting_readback),
    .counter_index(counter_index),
    .counter_value(counter_value)
  );

  // BIST
  // These flops sit on the free clock because the shared gate may be closed
  // when test_bist_en rises.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      bist_enable <= 1'b0;
      test_bist_done <= 1'b0;
      test_bist_fail <= 1'b0;
    end else begin
      bist_enable <= test_bist_en;
      test_bist_done <= &lane_bist_done;
      test_bist_fail <= (&lane_bist_done) && (|lane_bist_fail);
    end
  end

endmodule
