// Table of one bit a path in flip-flops, with one write and one read port.
module prx_lane_table
  import prx_pkg::*;
#(
  parameter int GROUPS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_scan_en,

  input  logic                  clear,
  input  logic                  write,
  input  logic [PATH_BITS-1:0]  write_index,
  input  logic                  write_value,

  input  logic [PATH_BITS-1:0]  read_index,
  output logic                  read_value
);

  localparam int GROUP_SIZE = PATHS / GROUPS;
  localparam int ENTRY_BITS = $clog2(GROUP_SIZE);

  logic [PATHS-1:0] bits;

  // Each group of entries has its own gate, opened by a write into it or a clear.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic group_write;
    logic group_clock;
    logic [GROUP_SIZE-1:0] value;
    assign group_write = write && write_index[PATH_BITS-1:ENTRY_BITS] == (PATH_BITS - ENTRY_BITS)'(group);

    prx_clock_gate u_group_gate (
      .clk(clk),
      .enable(group_write | clear | rst),
      .test_enable(test_scan_en),
      .gated_clk(group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (rst || clear) begin
        value <= '0;
      end else begin
        for (int entry = 0; entry < GROUP_SIZE; entry++) begin
          if (write_index[ENTRY_BITS-1:0] == ENTRY_BITS'(entry)) begin
            value[entry] <= write_value;
          end
        end
      end
    end

    assign bits[group * GROUP_SIZE +: GROUP_SIZE] = value;
  end

  assign read_value = bits[read_index];

endmodule
