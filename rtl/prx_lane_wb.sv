// WB stage: frame check, output pushes, write-back, update history and command result.
module prx_lane_wb
  import prx_pkg::*;
  import prx_lane_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          test_scan_en,

  input  logic          wb_valid,
  input  ex_wb_t        wb_record,


  // output queue
  output logic          push_a,
  output logic          push_b,
  output queue_entry_t  entry_a,
  output queue_entry_t  entry_b,

  // write-back
  output logic          write_valid,
  output logic [7:0]    write_path,
  output logic [127:0]  write_data,

  // older updates for PRE
  output logic          recent_valid,
  output context_t      recent_context,
  output logic          older_valid,
  output context_t      older_context,

  // counter increments
  output logic [1:0]    good_count,
  output logic [1:0]    fcs_count,
  output logic [1:0]    abort_count,
  output logic [1:0]    length_count,
  output logic          overflow_count,
  output logic          count_any,       // every end word and overflow counts somewhere

  // commands
  output logic          cmd_done,
  output logic [127:0]  cmd_result
);

  // FRAME CHECK
  logic fcs_bad;
  logic below_minimum;
  always_comb begin
    if (wb_record.update.crc32) begin
      fcs_bad = wb_record.close_crc != CRC32_RESIDUE;
    end else begin
      fcs_bad = wb_record.close_crc[15:0] != CRC16_RESIDUE[15:0];
    end
    below_minimum = wb_record.close_short;
  end

  function automatic queue_entry_t entry_of(input out_word_t word, input logic [7:0] path,
                                            input logic fcs_bad_in, input logic below_minimum_in);
    queue_entry_t entry;
    logic [31:0] mask;
    case (word.bytes)
      3'd0: mask = 32'h0000_0000;
      3'd1: mask = 32'hFF00_0000;
      3'd2: mask = 32'hFFFF_0000;
      3'd3: mask = 32'hFFFF_FF00;
      default: mask = 32'hFFFF_FFFF;
    endcase
    entry.data = word.data & mask;
    entry.path = path;
    entry.sop = word.sop;
    entry.eop = word.eop;
    entry.bytes = word.bytes;
    if (word.check) begin
      entry.status = {below_minimum_in, 1'b0, fcs_bad_in};
    end else begin
      entry.status = word.status;
    end
    return entry;
  endfunction

  // PUSHES
  assign push_a = wb_valid & wb_record.push_a;
  assign push_b = wb_valid & wb_record.push_b;
  assign entry_a = entry_of(wb_record.word_a, wb_record.path, fcs_bad, below_minimum);
  assign entry_b = entry_of(wb_record.word_b, wb_record.path, fcs_bad, below_minimum);

  // COUNTS
  always_comb begin
    logic [2:0] status_a;
    logic [2:0] status_b;
    logic end_a;
    logic end_b;
    status_a = entry_a.status;
    status_b = entry_b.status;
    end_a = push_a & entry_a.eop;
    end_b = push_b & entry_b.eop;
    good_count = {1'b0, end_a & (status_a == 3'b000)} + {1'b0, end_b & (status_b == 3'b000)};
    fcs_count = {1'b0, end_a & status_a[STATUS_FCS]} + {1'b0, end_b & status_b[STATUS_FCS]};
    abort_count = {1'b0, end_a & status_a[STATUS_ABORT]} + {1'b0, end_b & status_b[STATUS_ABORT]};
    length_count = {1'b0, end_a & status_a[STATUS_LENGTH]} + {1'b0, end_b & status_b[STATUS_LENGTH]};
    overflow_count = wb_valid & wb_record.overflow;
    count_any = end_a | end_b | overflow_count;
  end

  // WRITE-BACK
  assign write_valid = wb_valid;
  assign write_path = wb_record.path;
  assign write_data = wb_record.update;

  // UPDATE HISTORY
  logic recent_clock;
  logic older_clock;
  prx_clock_gate u_recent_gate (
    .clk(clk),
    .enable(wb_valid),
    .test_enable(test_scan_en),
    .gated_clk(recent_clock)
  );
  prx_clock_gate u_older_gate (
    .clk(clk),
    .enable(recent_valid),
    .test_enable(test_scan_en),
    .gated_clk(older_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      recent_valid <= wb_valid;
      older_valid <= recent_valid;
    end
  end

  always_ff @(posedge recent_clock) begin
    recent_context <= wb_record.update;
  end

  always_ff @(posedge older_clock) begin
    older_context <= recent_context;
  end

  // COMMAND RESULT
  // A context read returns the context that the command found, before its own owed abort was pushed.
  logic command_in_wb;
  logic result_clock;
  context_t found;
  assign command_in_wb = wb_valid & wb_record.command;

  always_comb begin
    found = wb_record.update;
    found.abort_owed = wb_record.owed_before;
  end

  prx_clock_gate u_result_gate (
    .clk(clk),
    .enable(command_in_wb),
    .test_enable(test_scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= command_in_wb;
    end
  end

  always_ff @(posedge result_clock) begin
    cmd_result <= found;
  end

endmodule
