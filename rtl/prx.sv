// Channelized POS/PPP receive engine, top level.
module prx #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // lane streams
  input  logic [LANES-1:0]     lane_valid,
  input  logic [32*LANES-1:0]  lane_data,
  input  logic [8*LANES-1:0]   lane_path,
  output logic [LANES-1:0]     pkt_valid,
  output logic [32*LANES-1:0]  pkt_data,
  output logic [8*LANES-1:0]   pkt_path,
  output logic [LANES-1:0]     pkt_sop,
  output logic [LANES-1:0]     pkt_eop,
  output logic [3*LANES-1:0]   pkt_bytes,
  output logic [3*LANES-1:0]   pkt_status,

  // APB
  input  logic                 apb_pclk,
  input  logic                 apb_presetn,
  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  input  logic [3:0]           apb_pstrb,
  input  logic [2:0]           apb_pprot,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // test
  input  logic                 test_mode,
  input  logic                 test_scan_en,
  input  logic [2*LANES+1:0]   test_scan_in,
  output logic [2*LANES+1:0]   test_scan_out,
  input  logic                 test_bist_en,
  output logic                 test_bist_done,
  output logic                 test_bist_fail
);

  logic core_rst;
  logic shared_wake;
  logic shared_gate_enable;
  logic clk_shared;
  logic bist_enable;
  logic unused_inputs;

  logic [LANES-1:0] lane_bist_done;
  logic [LANES-1:0] lane_bist_fail;
  logic [2*LANES-1:0] lane_bist_map;
  logic [LANES-1:0] lane_request;
  logic [LANES-1:0] cmd_valid;
  logic cmd_write;
  logic [7:0] cmd_path;
  logic [4:0] cmd_wdata;
  logic [LANES-1:0] cmd_accept;
  logic [LANES-1:0] cmd_done;
  logic [128*LANES-1:0] cmd_result;
  logic [LANES-1:0] setting_write;
  logic [2:0] setting_index;
  logic [13:0] setting_value;
  logic [14*LANES-1:0] setting_readback;
  logic [2:0] counter_index;
  logic [32*LANES-1:0] counter_value;

  // SHARED TILE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      shared_gate_enable <= 1'b1;
    end else begin
      shared_gate_enable <= shared_wake;
    end
  end

  prx_clock_gate u_shared_gate (
    .clk(clk),
    .enable(shared_gate_enable),
    .test_enable(test_scan_en),
    .gated_clk(clk_shared)
  );

  prx_shared #(
    .LANES(LANES)
  ) u_shared (
    .clk(clk),
    .clk_shared(clk_shared),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .core_rst(core_rst),
    .shared_wake(shared_wake),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_bist_en(test_bist_en),
    .bist_enable(bist_enable),
    .lane_bist_done(lane_bist_done),
    .lane_bist_fail(lane_bist_fail),
    .lane_bist_map(lane_bist_map),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail),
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

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic lane_wake;
    logic lane_gate_enable;
    logic clk_lane;

    // A lane command also opens the gate, so setting writes and readbacks
    // reach a lane that has no traffic.
    always_ff @(posedge clk) begin
      if (core_rst) begin
        lane_gate_enable <= 1'b1;
      end else begin
        lane_gate_enable <= lane_wake || lane_request[l];
      end
    end

    prx_clock_gate u_lane_gate (
      .clk(clk),
      .enable(lane_gate_enable),
      .test_enable(test_scan_en),
      .gated_clk(clk_lane)
    );

    prx_lane #(
      .LANE(l)
    ) u_lane (
      .clk_free(clk),
      .clk_lane(clk_lane),
      .lane_clock_on(lane_gate_enable),
      .rst(core_rst),
      .test_scan_en(test_scan_en),
      .in_valid(lane_valid[l]),
      .in_data(lane_data[32*l +: 32]),
      .in_path(lane_path[8*l +: 8]),
      .pkt_valid(pkt_valid[l]),
      .pkt_data(pkt_data[32*l +: 32]),
      .pkt_path(pkt_path[8*l +: 8]),
      .pkt_sop(pkt_sop[l]),
      .pkt_eop(pkt_eop[l]),
      .pkt_bytes(pkt_bytes[3*l +: 3]),
      .pkt_status(pkt_status[3*l +: 3]),
      .lane_wake(lane_wake),
      .cmd_valid(cmd_valid[l]),
      .cmd_write(cmd_write),
      .cmd_path(cmd_path),
      .cmd_wdata(cmd_wdata),
      .cmd_accept(cmd_accept[l]),
      .cmd_done(cmd_done[l]),
      .cmd_result(cmd_result[128*l +: 128]),
      .setting_write(setting_write[l]),
      .setting_index(setting_index),
      .setting_value(setting_value),
      .setting_readback(setting_readback[14*l +: 14]),
      .counter_index(counter_index),
      .counter_value(counter_value[32*l +: 32]),
      .bist_enable(bist_enable),
      .bist_done(lane_bist_done[l]),
      .bist_fail(lane_bist_fail[l]),
      .bist_map(lane_bist_map[2*l +: 2])
    );
  end

  // SCAN
  // Chains are stitched after placement.
  assign test_scan_out = '0;
  assign unused_inputs = ^{apb_pprot, test_scan_in};

endmodule
