// RD stage: read data of the live bank, history and configuration merge, and descrambling.
module prx_lane_rd
  import prx_pkg::*;
  import prx_lane_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          test_scan_en,

  input  logic          rd_valid,
  input  logic [7:0]    rd_path,
  input  logic [31:0]   rd_data,
  input  logic [3:0]    rd_bank,
  input  logic          rd_match_pre,
  input  logic          rd_match_ex,
  input  logic          rd_match_wb,
  input  logic          rd_match_recent,
  input  logic          rd_command,
  input  logic          rd_command_write,
  input  logic [3:0]    rd_command_data,
  input  logic          rd_enabled,
  input  logic [127:0]  a_read_data,
  input  logic [127:0]  b_read_data,

  // newer words, newest first (the word in PRE is this module's own output)
  input  logic [42:0]   ex_history,
  input  config_t       ex_settings,
  input  context_t      wb_context,
  input  context_t      recent_context,

  output logic          word_valid,
  output logic [7:0]    word_path,
  output logic          word_command,
  output logic          word_command_write,
  output logic          word_enabled,
  output logic [31:0]   word_line,
  output logic [42:0]   word_history,
  output config_t       word_settings,
  output logic          word_forward,     // the word now in PRE is of the same path
  output logic          word_from_wb,     // the loop fields are found in WB, the newest first
  output logic          word_from_recent,
  output logic          word_from_older,
  output loop_t         read_loop
);

  // READ DATA
  context_t read_context;
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      read_context[32 * quarter +: 32] = rd_bank[quarter] ? b_read_data[32 * quarter +: 32]
                                                          : a_read_data[32 * quarter +: 32];
    end
  end

  // MATCHES
  // The path compares are made a stage earlier, in TAG.
  logic match_pre;
  logic match_ex;
  logic match_wb;
  logic match_recent;
  assign match_pre = rd_match_pre;
  assign match_ex = rd_match_ex;
  assign match_wb = rd_match_wb;
  assign match_recent = rd_match_recent;

  // HISTORY AND CONFIGURATION
  logic [42:0] history_in;
  config_t settings_in;
  always_comb begin
    if (match_pre) begin
      history_in = word_history;
      settings_in = word_settings;
    end else if (match_ex) begin
      history_in = ex_history;
      settings_in = ex_settings;
    end else if (match_wb) begin
      history_in = wb_context.history;
      settings_in = settings_of(wb_context);
    end else if (match_recent) begin
      history_in = recent_context.history;
      settings_in = settings_of(recent_context);
    end else begin
      history_in = read_context.history;
      settings_in = settings_of(read_context);
    end
  end

  // DESCRAMBLE
  logic [31:0] line;
  logic [42:0] history_out;
  config_t settings;
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      line[bit_index] = rd_data[bit_index] ^ (settings_in.descramble & history_in[bit_index + 11]);
    end
    if (!rd_command) begin
      history_out = {history_in[10:0], rd_data};
    end else if (rd_command_write) begin
      history_out = '0;
    end else begin
      history_out = history_in;
    end
    if (rd_command && rd_command_write) begin
      settings.crc32 = rd_command_data[0];
      settings.descramble = rd_command_data[1];
      settings.max_select = rd_command_data[3:2];
    end else begin
      settings = settings_in;
    end
  end

  // RD TO PRE
  logic data_clock;
  prx_clock_gate u_data_gate (
    .clk(clk),
    .enable(rd_valid),
    .test_enable(test_scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rd_valid;
    end
  end

  always_ff @(posedge data_clock) begin
    word_path <= rd_path;
    word_command <= rd_command;
    word_command_write <= rd_command_write;
    word_enabled <= rd_enabled;
    word_line <= line;
    word_history <= history_out;
    word_settings <= settings;
    word_forward <= match_pre;
    word_from_wb <= match_ex;
    word_from_recent <= match_wb;
    word_from_older <= match_recent;
    read_loop <= loop_of(read_context);
  end

endmodule
