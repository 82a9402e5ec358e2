// One lane of the receive engine: seven stages, two context banks and the output queue.
module prx_lane
  import prx_pkg::*;
  import prx_lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic          clk_free,
  input  logic          clk_lane,
  input  logic          lane_clock_on,
  input  logic          rst,
  input  logic          test_scan_en,

  input  logic          in_valid,
  input  logic [31:0]   in_data,
  input  logic [7:0]    in_path,

  output logic          pkt_valid,
  output logic [31:0]   pkt_data,
  output logic [7:0]    pkt_path,
  output logic          pkt_sop,
  output logic          pkt_eop,
  output logic [2:0]    pkt_bytes,
  output logic [2:0]    pkt_status,

  output logic          lane_wake,

  input  logic          cmd_valid,
  input  logic          cmd_write,
  input  logic [7:0]    cmd_path,
  input  logic [4:0]    cmd_wdata,
  output logic          cmd_accept,
  output logic          cmd_done,
  output logic [127:0]  cmd_result,

  input  logic          setting_write,
  input  logic [2:0]    setting_index,
  input  logic [13:0]   setting_value,
  output logic [13:0]   setting_readback,

  input  logic [2:0]    counter_index,
  output logic [31:0]   counter_value,

  input  logic          bist_enable,
  output logic          bist_done,
  output logic          bist_fail,
  output logic [1:0]    bist_map
);

  // LOCAL COPIES
  // Reset, the gate's state and the BIST request are registered in the tile, so no lane path starts at the root.
  logic rst_local;
  logic clock_on;
  logic bist_request;
  logic unused_clock_on;
  assign unused_clock_on = lane_clock_on;

  // Each group of stages has its own copy of the reset, which keeps the fan-out of each one small.
  logic [10:0] rst_unit;

  always_ff @(posedge clk_free) begin
    rst_local <= rst;
    rst_unit <= {11{rst}};
    clock_on <= lane_wake;
  end

  always_ff @(posedge clk_free) begin
    if (rst_local) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= bist_enable;
    end
  end

  // IN
  logic word_in_valid;
  logic [31:0] word_in_data;
  logic [7:0] word_in_path;

  prx_lane_in u_in (
    .clk_free(clk_free),
    .rst(rst_unit[0]),
    .test_scan_en(test_scan_en),
    .lane_valid(in_valid),
    .lane_data(in_data),
    .lane_path(in_path),
    .in_valid(word_in_valid),
    .in_data(word_in_data),
    .in_path(word_in_path)
  );

  // TAG
  logic word_valid;
  logic [7:0] word_path;
  logic ex_valid;
  pre_ex_t ex_record;
  logic wb_valid;
  ex_wb_t wb_record;
  logic lane_enable;
  logic [13:0] min_length;
  logic [3:0][13:0] max_lengths;
  logic bist_active;
  logic bist_clear;
  logic write_valid;
  logic [7:0] write_path;
  logic [127:0] write_data;
  logic a_access;
  logic a_write;
  logic [7:0] a_addr;
  logic b_access;
  logic b_write;
  logic [7:0] b_addr;
  logic rd_valid;
  logic [7:0] rd_path;
  logic [31:0] rd_data;
  logic [3:0] rd_bank;
  logic rd_match_pre;
  logic rd_match_ex;
  logic rd_match_wb;
  logic rd_match_recent;
  logic rd_command;
  logic rd_command_write;
  logic [3:0] rd_command_data;
  logic rd_enabled;
  logic slot_valid;

  prx_lane_tag u_tag (
    .clk_free(clk_free),
    .clk_lane(clk_lane),
    .clock_on(clock_on),
    .rst(rst_unit[1]),
    .rst_table(rst_unit[10:9]),
    .test_scan_en(test_scan_en),
    .in_valid(word_in_valid),
    .in_data(word_in_data),
    .in_path(word_in_path),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_path(cmd_path),
    .cmd_wdata(cmd_wdata),
    .cmd_accept(cmd_accept),
    .lane_enable(lane_enable),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .word_valid(word_valid),
    .word_path(word_path),
    .ex_valid(ex_valid),
    .ex_path(ex_record.path),
    .wb_valid(wb_valid),
    .wb_path(wb_record.path),
    .write_valid(write_valid),
    .write_path(write_path),
    .a_access(a_access),
    .a_write(a_write),
    .a_addr(a_addr),
    .b_access(b_access),
    .b_write(b_write),
    .b_addr(b_addr),
    .rd_valid(rd_valid),
    .rd_path(rd_path),
    .rd_data(rd_data),
    .rd_bank(rd_bank),
    .rd_match_pre(rd_match_pre),
    .rd_match_ex(rd_match_ex),
    .rd_match_wb(rd_match_wb),
    .rd_match_recent(rd_match_recent),
    .rd_command(rd_command),
    .rd_command_write(rd_command_write),
    .rd_command_data(rd_command_data),
    .rd_enabled(rd_enabled),
    .slot_valid(slot_valid)
  );

  // CONTEXT BANKS
  logic [127:0] a_read_data;
  logic [127:0] b_read_data;

  prx_lane_mem u_mem (
    .clk_free(clk_free),
    .clk_lane(clk_lane),
    .rst(rst_unit[2]),
    .test_scan_en(test_scan_en),
    .a_access(a_access),
    .a_write(a_write),
    .a_addr(a_addr),
    .b_access(b_access),
    .b_write(b_write),
    .b_addr(b_addr),
    .write_data(write_data),
    .a_read_data(a_read_data),
    .b_read_data(b_read_data),
    .bist_enable(bist_request),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_map(bist_map)
  );

  // RD
  logic word_command;
  logic word_command_write;
  logic word_enabled;
  logic [31:0] word_line;
  logic [42:0] word_history;
  config_t word_settings;
  logic word_forward;
  logic word_from_wb;
  logic word_from_recent;
  logic word_from_older;
  loop_t read_loop;
  logic recent_valid;
  context_t recent_context;
  context_t older_context;

  prx_lane_rd u_rd (
    .clk(clk_lane),
    .rst(rst_unit[3]),
    .test_scan_en(test_scan_en),
    .rd_valid(rd_valid),
    .rd_path(rd_path),
    .rd_data(rd_data),
    .rd_bank(rd_bank),
    .rd_match_pre(rd_match_pre),
    .rd_match_ex(rd_match_ex),
    .rd_match_wb(rd_match_wb),
    .rd_match_recent(rd_match_recent),
    .rd_command(rd_command),
    .rd_command_write(rd_command_write),
    .rd_command_data(rd_command_data),
    .rd_enabled(rd_enabled),
    .a_read_data(a_read_data),
    .b_read_data(b_read_data),
    .ex_history(ex_record.history),
    .ex_settings(ex_record.settings),
    .wb_context(wb_record.update),
    .recent_context(recent_context),
    .word_valid(word_valid),
    .word_path(word_path),
    .word_command(word_command),
    .word_command_write(word_command_write),
    .word_enabled(word_enabled),
    .word_line(word_line),
    .word_history(word_history),
    .word_settings(word_settings),
    .word_forward(word_forward),
    .word_from_wb(word_from_wb),
    .word_from_recent(word_from_recent),
    .word_from_older(word_from_older),
    .read_loop(read_loop)
  );

  // PRE
  prx_lane_pre u_pre (
    .clk(clk_lane),
    .rst(rst_unit[3]),
    .test_scan_en(test_scan_en),
    .word_valid(word_valid),
    .word_path(word_path),
    .word_command(word_command),
    .word_command_write(word_command_write),
    .word_enabled(word_enabled),
    .word_line(word_line),
    .word_history(word_history),
    .word_settings(word_settings),
    .word_forward(word_forward),
    .word_from_wb(word_from_wb),
    .word_from_recent(word_from_recent),
    .word_from_older(word_from_older),
    .read_loop(read_loop),
    .wb_context(wb_record.update),
    .recent_context(recent_context),
    .older_context(older_context),
    .min_length(min_length),
    .max_lengths(max_lengths),
    .ex_valid(ex_valid),
    .ex_record(ex_record)
  );

  // EX
  logic [2:0] queue_count;

  prx_lane_ex u_ex (
    .clk(clk_lane),
    .rst(rst_unit[4]),
    .test_scan_en(test_scan_en),
    .ex_valid(ex_valid),
    .ex_record(ex_record),
    .queue_count(queue_count),
    .wb_valid(wb_valid),
    .wb_record(wb_record)
  );

  // WB
  logic older_valid;
  logic push_a;
  logic push_b;
  queue_entry_t entry_a;
  queue_entry_t entry_b;
  logic [1:0] good_count;
  logic [1:0] fcs_count;
  logic [1:0] abort_count;
  logic [1:0] length_count;
  logic overflow_count;
  logic count_any;

  prx_lane_wb u_wb (
    .clk(clk_lane),
    .rst(rst_unit[4]),
    .test_scan_en(test_scan_en),
    .wb_valid(wb_valid),
    .wb_record(wb_record),
    .push_a(push_a),
    .push_b(push_b),
    .entry_a(entry_a),
    .entry_b(entry_b),
    .write_valid(write_valid),
    .write_path(write_path),
    .write_data(write_data),
    .recent_valid(recent_valid),
    .recent_context(recent_context),
    .older_valid(older_valid),
    .older_context(older_context),
    .good_count(good_count),
    .fcs_count(fcs_count),
    .abort_count(abort_count),
    .length_count(length_count),
    .overflow_count(overflow_count),
    .count_any(count_any),
    .cmd_done(cmd_done),
    .cmd_result(cmd_result)
  );

  // OUT
  logic queue_nonempty;

  prx_lane_queue u_queue (
    .clk(clk_lane),
    .rst(rst_unit[5]),
    .test_scan_en(test_scan_en),
    .push_a(push_a),
    .push_b(push_b),
    .entry_a(entry_a),
    .entry_b(entry_b),
    .count(queue_count),
    .nonempty(queue_nonempty),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .pkt_path(pkt_path),
    .pkt_sop(pkt_sop),
    .pkt_eop(pkt_eop),
    .pkt_bytes(pkt_bytes),
    .pkt_status(pkt_status)
  );

  // SETTINGS AND COUNTERS
  logic counts_pending;

  prx_lane_counters u_counters (
    .clk_free(clk_free),
    .clk_lane(clk_lane),
    .rst(rst_unit[6]),
    .rst_count(rst_unit[8:7]),
    .test_scan_en(test_scan_en),
    .setting_write(setting_write),
    .setting_index(setting_index),
    .setting_value(setting_value),
    .setting_readback(setting_readback),
    .lane_enable(lane_enable),
    .min_length(min_length),
    .max_lengths(max_lengths),
    .good_count(good_count),
    .fcs_count(fcs_count),
    .abort_count(abort_count),
    .length_count(length_count),
    .overflow_count(overflow_count),
    .count_any(count_any),
    .counter_index(counter_index),
    .counter_value(counter_value),
    .pending(counts_pending)
  );

  // WAKE
  // Every register on the lane clock that holds a valid word, a count or a command pulse keeps the clock running.
  // The incoming reset and BIST enable are left out: both come from beside the root, and the root register
  // already opens the gate during reset, so only the local copies take part and no path returns to the root.
  assign lane_wake = word_in_valid | rd_valid | word_valid | ex_valid | wb_valid | recent_valid | older_valid
                   | queue_nonempty | pkt_valid | counts_pending | slot_valid | cmd_done
                   | bist_request | bist_active | rst_local;

endmodule
