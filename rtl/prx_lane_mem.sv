// Context banks of one lane with their clock gates and memory BIST.
module prx_lane_mem (
  input  logic         clk_free,
  input  logic         clk_lane,
  input  logic         rst,
  input  logic         test_scan_en,

  // functional port
  input  logic         a_access,
  input  logic         a_write,
  input  logic [7:0]   a_addr,
  input  logic         b_access,
  input  logic         b_write,
  input  logic [7:0]   b_addr,
  input  logic [127:0] write_data,
  output logic [127:0] a_read_data,
  output logic [127:0] b_read_data,

  // BIST
  input  logic         bist_enable,
  output logic         bist_active,
  output logic         bist_clear,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [1:0]   bist_map
);

  logic bist_select;
  logic bist_access;
  logic bist_write;
  logic [7:0] bist_addr;
  logic bist_data;

  logic bank_a_enable;
  logic bank_a_write;
  logic [7:0] bank_a_addr;
  logic bank_a_clk;
  logic bank_b_enable;
  logic bank_b_write;
  logic [7:0] bank_b_addr;
  logic bank_b_clk;
  logic [127:0] bank_write_data;

  prx_bist_march u_bist (
    .clk(clk_lane),
    .rst(rst),
    .bist_enable(bist_enable),
    .a_read_data(a_read_data),
    .b_read_data(b_read_data),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_select(bist_select),
    .mem_access(bist_access),
    .mem_write(bist_write),
    .mem_addr(bist_addr),
    .mem_data(bist_data),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_map(bist_map)
  );

  // BIST MUX
  assign bank_a_enable = bist_select ? bist_access : a_access;
  assign bank_a_write = bist_select ? bist_write : a_write;
  assign bank_a_addr = bist_select ? bist_addr : a_addr;
  assign bank_b_enable = bist_select ? bist_access : b_access;
  assign bank_b_write = bist_select ? bist_write : b_write;
  assign bank_b_addr = bist_select ? bist_addr : b_addr;
  assign bank_write_data = bist_select ? {128{bist_data}} : write_data;

  // BANK ACCESS CHECKS
  // The engine drives the banks only while the functional port is idle.
  always_ff @(posedge clk_free) begin
    if (!rst) begin
      assert (!bist_select || !(a_access || b_access));
      assert (!bist_select || bist_active);
    end
  end

  // BANK A
  prx_clock_gate u_bank_a_gate (
    .clk(clk_free),
    .enable(bank_a_enable || rst),
    .test_enable(test_scan_en),
    .gated_clk(bank_a_clk)
  );

  fakeram_256x128 u_bank_a (
    .rd_out(a_read_data),
    .addr_in(bank_a_addr),
    .we_in(bank_a_write),
    .wd_in(bank_write_data),
    .clk(bank_a_clk),
    .ce_in(bank_a_enable)
  );

  // BANK B
  prx_clock_gate u_bank_b_gate (
    .clk(clk_free),
    .enable(bank_b_enable || rst),
    .test_enable(test_scan_en),
    .gated_clk(bank_b_clk)
  );

  fakeram_256x128 u_bank_b (
    .rd_out(b_read_data),
    .addr_in(bank_b_addr),
    .we_in(bank_b_write),
    .wd_in(bank_write_data),
    .clk(bank_b_clk),
    .ce_in(bank_b_enable)
  );

endmodule
