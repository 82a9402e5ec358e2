// Command unit on the core side of the control handshake.
module prx_cmd_core #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_scan_en,
  output logic                 wake,

  // handshake
  input  logic                 request_sync,
  input  logic [2:0]           command_op,
  input  logic [11:0]          command_target,
  input  logic [13:0]          command_wdata,
  output logic                 acknowledge_toggle,
  output logic [127:0]         command_result,
  output logic                 command_error,

  // reset notification
  output logic                 core_reset_held,
  output logic                 apb_reset_held_seen,
  input  logic                 apb_reset_held_sync,
  input  logic                 core_reset_held_seen_sync,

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

  import prx_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    WAKE,
    OFFER,
    WAIT,
    CAPTURE,
    FINISH
  } state_t;

  localparam logic [2:0] WAKE_LAST = 3'd3;

  state_t state;
  logic [2:0] wake_count;
  logic request_seen;
  logic reset_request;
  logic link_clear;
  logic accept;
  logic drop;
  logic offering;

  logic [2:0] op;
  logic [3:0] lane;
  logic [7:0] index;
  logic bad;
  logic lane_accept;
  logic lane_done;
  logic [127:0] lane_result;
  logic [13:0] lane_setting;
  logic [31:0] lane_counter;

  logic result_write;
  logic [127:0] result_next;
  logic error_next;
  logic copy_clk;
  logic result_clk;

  // RESET NOTIFICATION
  // Requests are ignored while either side is in reset or the other side has
  // not yet dropped its confirmation. Our own flag is raised only after the
  // confirmation of the previous one has gone, so a confirmation is never
  // stale, and it falls only when the APB side has cleared both toggles.
  assign link_clear = rst || reset_request || core_reset_held || core_reset_held_seen_sync
                   || apb_reset_held_sync || apb_reset_held_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_request <= 1'b1;
    end else if (core_reset_held) begin
      reset_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_request && !core_reset_held && !core_reset_held_seen_sync) begin
      core_reset_held <= 1'b1;
    end else if (!rst && !reset_request && core_reset_held_seen_sync && !request_sync && !acknowledge_toggle) begin
      core_reset_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    apb_reset_held_seen <= apb_reset_held_sync;
  end

  // HANDSHAKE
  assign accept = state == IDLE && !link_clear && request_sync != request_seen;

  always_ff @(posedge clk) begin
    if (link_clear) begin
      request_seen <= 1'b0;
    end else if (accept) begin
      request_seen <= request_sync;
    end
  end

  // The acknowledge toggle is not reset directly. It is cleared only while
  // the APB side ignores acknowledges, so a reset cannot complete a command.
  always_ff @(posedge clk) begin
    if (core_reset_held_seen_sync || apb_reset_held_sync || apb_reset_held_seen) begin
      acknowledge_toggle <= 1'b0;
    end else if (state == FINISH && !drop && !link_clear) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (link_clear) begin
      drop <= 1'b1;
    end else if (accept) begin
      drop <= 1'b0;
    end
  end

  // COMMAND COPY
  // The copy and the lane-facing fields are data, qualified by the state and
  // by cmd_valid or setting_write, so they have no reset. The lane fields are
  // separate registers to keep the far fan-out off the local decode.
  prx_clock_gate u_copy_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    op <= command_op;
    lane <= command_target[11:8];
    index <= command_target[7:0];
    cmd_write <= command_op == OP_PATH_WRITE;
    cmd_path <= command_target[7:0];
    cmd_wdata <= command_wdata[4:0];
    setting_index <= command_target[2:0];
    setting_value <= command_wdata;
    counter_index <= command_target[2:0];
  end

  always_comb begin
    bad = 32'(lane) >= LANES;
    case (op)
      OP_PATH_WRITE,
      OP_PATH_READ: begin
      end
      OP_SETTING_WRITE,
      OP_SETTING_READ: begin
        bad = bad || index > 8'd5;
      end
      OP_COUNTER_READ: begin
        bad = bad || index > 8'd4;
      end
      default: begin
        bad = 1'b1;
      end
    endcase
  end

  // LANE SELECT
  always_comb begin
    lane_accept = 1'b0;
    lane_done = 1'b0;
    lane_result = 128'd0;
    lane_setting = 14'd0;
    lane_counter = 32'd0;
    for (int l = 0; l < LANES; l++) begin
      if (32'(lane) == l) begin
        lane_accept = cmd_accept[l];
        lane_done = cmd_done[l];
        lane_result = cmd_result[128*l +: 128];
        lane_setting = setting_readback[14*l +: 14];
        lane_counter = counter_value[32*l +: 32];
      end
    end
  end

  // SEQUENCE
  // The lane's clock is requested first and the lane is touched only from the
  // fourth cycle on, when every lane edge passes, so setting pulses and
  // readbacks need no wake term inside the lane.
  assign offering = |cmd_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wake_count <= 3'd0;
      cmd_valid <= '0;
      setting_write <= '0;
    end else begin
      setting_write <= '0;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= WAKE;
            wake_count <= 3'd0;
          end
        end

        WAKE: begin
          wake_count <= wake_count + 3'd1;
          if (wake_count == WAKE_LAST) begin
            if (bad || op == OP_SETTING_WRITE || op == OP_SETTING_READ || op == OP_COUNTER_READ) begin
              state <= FINISH;
              for (int l = 0; l < LANES; l++) begin
                setting_write[l] <= !bad && op == OP_SETTING_WRITE && 32'(lane) == l;
              end
            end else begin
              state <= OFFER;
            end
          end
        end

        // A new offer waits for the lane to drop its accept of the last one.
        OFFER: begin
          if (!offering && !lane_accept) begin
            for (int l = 0; l < LANES; l++) begin
              cmd_valid[l] <= 32'(lane) == l;
            end
          end else if (offering && lane_accept) begin
            state <= WAIT;
            cmd_valid <= '0;
          end
        end

        WAIT: begin
          if (lane_done) begin
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          state <= FINISH;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULT
  // The result is not reset: the APB side may still be copying it when a
  // core reset arrives, and it is read only after an acknowledge.
  assign result_write = (state == WAKE && wake_count == WAKE_LAST && (bad || op != OP_PATH_WRITE && op != OP_PATH_READ))
                     || state == CAPTURE;

  always_comb begin
    result_next = 128'd0;
    error_next = 1'b0;
    if (state == CAPTURE) begin
      if (op == OP_PATH_READ) begin
        result_next = lane_result;
      end
    end else if (bad) begin
      error_next = 1'b1;
    end else if (op == OP_SETTING_READ) begin
      result_next = {114'd0, lane_setting};
    end else if (op == OP_COUNTER_READ) begin
      result_next = {96'd0, lane_counter};
    end
  end

  prx_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_write),
    .test_enable(test_scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    command_result <= result_next;
    command_error <= error_next;
  end

  // LANE REQUESTS
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_request[l] = state != IDLE && !bad && 32'(lane) == l;
    end
  end

  assign wake = link_clear || state != IDLE || request_sync != request_seen;

endmodule
