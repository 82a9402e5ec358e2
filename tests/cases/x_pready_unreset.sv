// Stand-in for prx whose apb_pready register has no reset, so it stays unknown after reset.
module prx #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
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
  input  logic                 test_mode,
  input  logic                 test_scan_en,
  input  logic [2*LANES+1:0]   test_scan_in,
  output logic [2*LANES+1:0]   test_scan_out,
  input  logic                 test_bist_en,
  output logic                 test_bist_done,
  output logic                 test_bist_fail
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid <= '0;
      pkt_data <= '0;
      pkt_path <= '0;
      pkt_sop <= '0;
      pkt_eop <= '0;
      pkt_bytes <= '0;
      pkt_status <= '0;
      test_bist_done <= 1'b0;
      test_bist_fail <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end
    apb_pready <= apb_pready ^ (apb_psel & apb_penable);
  end

  assign test_scan_out = test_scan_in;

endmodule
