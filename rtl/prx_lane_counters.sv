// Lane settings, frame counters and their read-back registers.
module prx_lane_counters
  import prx_pkg::*;
(
  input  logic               clk_free,
  input  logic               clk_lane,
  input  logic               rst,
  input  logic [1:0]         rst_count,    // copies of rst for the counters
  input  logic               test_scan_en,

  // settings
  input  logic               setting_write,
  input  logic [2:0]         setting_index,
  input  logic [13:0]        setting_value,
  output logic [13:0]        setting_readback,
  output logic               lane_enable,
  output logic [13:0]        min_length,
  output logic [3:0][13:0]   max_lengths,

  // counters
  input  logic [1:0]         good_count,
  input  logic [1:0]         fcs_count,
  input  logic [1:0]         abort_count,
  input  logic [1:0]         length_count,
  input  logic               overflow_count,
  input  logic               count_any,
  input  logic [2:0]         counter_index,
  output logic [31:0]        counter_value,
  output logic               pending
);

  localparam int SETTINGS = 6;
  localparam int COUNTERS = 5;
  localparam logic [SETTINGS-1:0][13:0] SETTING_RESET = {
    MAX_LENGTH3_RESET, MAX_LENGTH2_RESET, MAX_LENGTH1_RESET, MAX_LENGTH0_RESET, MIN_LENGTH_RESET, 14'd1
  };

  // SETTINGS
  // Settings sit on the free clock because a write can come while the lane clock is stopped.
  logic [SETTINGS-1:0][13:0] settings;

  for (genvar index = 0; index < SETTINGS; index++) begin : gen_setting
    localparam int WIDTH = index == 0 ? 1 : 14;
    logic selected;
    logic setting_clock;
    logic [WIDTH-1:0] value;
    assign selected = setting_write && setting_index == 3'(index);

    prx_clock_gate u_setting_gate (
      .clk(clk_free),
      .enable(selected | rst),
      .test_enable(test_scan_en),
      .gated_clk(setting_clock)
    );

    always_ff @(posedge setting_clock) begin
      if (rst) begin
        value <= SETTING_RESET[index][WIDTH-1:0];
      end else begin
        value <= setting_value[WIDTH-1:0];
      end
    end

    assign settings[index] = 14'(value);
  end

  assign lane_enable = settings[0][0];
  assign min_length = settings[1];
  assign max_lengths = settings[5:2];

  // READ-BACK
  // The indexes cross the die from the command unit, so they are registered here before the selects.
  logic [2:0] readback_index;
  logic [2:0] count_index;
  always_ff @(posedge clk_free) begin
    readback_index <= setting_index;
    count_index <= counter_index;
  end

  always_ff @(posedge clk_free) begin
    if (int'(readback_index) < SETTINGS) begin
      setting_readback <= settings[readback_index];
    end else begin
      setting_readback <= '0;
    end
  end

  // INCREMENTS
  logic [COUNTERS-1:0][1:0] increments;
  // The wake term has a register of its own, to keep the OR of lane_wake shallow.
  always_ff @(posedge clk_lane) begin
    if (rst) begin
      increments <= '0;
      pending <= 1'b0;
    end else begin
      increments <= {{1'b0, overflow_count}, length_count, abort_count, fcs_count, good_count};
      pending <= count_any;
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0][31:0] counters;

  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic counter_clock;
    logic [31:0] value;
    logic [31:0] incremented;
    logic carry;
    logic [7:0] group_ones;
    logic [7:0] group_carry;

    // An increment of one or two is bit 0 and a carry into an incrementer. The carry is spelled out as groups
    // of four bits with a lookahead across the groups, because the adder operator was built as a ripple.
    always_comb begin
      logic run;
      carry = increments[index][1] | (increments[index][0] & value[0]);
      group_ones[0] = &value[3:1];
      for (int group = 1; group < 8; group++) begin
        group_ones[group] = &value[4 * group +: 4];
      end
      for (int group = 0; group < 8; group++) begin
        run = carry;
        for (int lower = 0; lower < group; lower++) begin
          run = run & group_ones[lower];
        end
        group_carry[group] = run;
      end
      incremented[0] = value[0] ^ increments[index][0];
      for (int bit_index = 1; bit_index < 32; bit_index++) begin
        run = group_carry[bit_index / 4];
        for (int lower = (bit_index < 4 ? 1 : 4 * (bit_index / 4)); lower < bit_index; lower++) begin
          run = run & value[lower];
        end
        incremented[bit_index] = value[bit_index] ^ run;
      end
    end

    prx_clock_gate u_counter_gate (
      .clk(clk_lane),
      .enable((increments[index] != 2'd0) | rst_count[index / 3]),
      .test_enable(test_scan_en),
      .gated_clk(counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (rst_count[index / 3]) begin
        value <= '0;
      end else begin
        value <= incremented;
      end
    end

    assign counters[index] = value;
  end

  always_ff @(posedge clk_free) begin
    if (int'(count_index) < COUNTERS) begin
      counter_value <= counters[count_index];
    end else begin
      counter_value <= '0;
    end
  end

endmodule
