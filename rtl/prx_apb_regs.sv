// APB register block and the APB side of the command handshake.
module prx_apb_regs #(
  parameter int LANES = 8
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_scan_en,

  // APB
  input  logic [11:0]    apb_paddr,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [31:0]    apb_pwdata,
  input  logic [3:0]     apb_pstrb,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,

  // handshake
  output logic           request_toggle,
  output logic [2:0]     command_op,
  output logic [11:0]    command_target,
  output logic [13:0]    command_wdata,
  input  logic           acknowledge_sync,
  input  logic [127:0]   result,
  input  logic           result_error,

  // reset notification
  output logic           apb_reset_held,
  output logic           core_reset_held_seen,
  input  logic           core_reset_held_sync,
  input  logic           apb_reset_held_seen_sync,

  // BIST
  input  logic           bist_done_sync,
  input  logic [2*LANES-1:0] bist_map
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST_MAP = 12'h008;
  localparam logic [11:0] ADDR_CMD_TARGET = 12'h010;
  localparam logic [11:0] ADDR_CMD_WDATA = 12'h014;
  localparam logic [11:0] ADDR_CMD_OP = 12'h018;
  localparam logic [11:0] ADDR_RESULT0 = 12'h020;
  localparam logic [11:0] ADDR_RESULT1 = 12'h024;
  localparam logic [11:0] ADDR_RESULT2 = 12'h028;
  localparam logic [11:0] ADDR_RESULT3 = 12'h02C;

  logic link_reset;
  logic bus_select;
  logic bus_enable;
  logic bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [3:0] bus_strobe;
  logic ready_seen;
  logic served;
  logic serve;
  logic finish;
  logic write_access;
  logic [31:0] read_data;
  logic address_known;
  logic issue_request;
  logic issue;
  logic refuse;
  logic busy;
  logic acknowledge_seen;
  logic complete;
  logic [1:0] cleared_count;
  logic apb_reset_request;

  logic [11:0] cmd_target;
  logic [31:0] cmd_wdata;
  logic [127:0] result_words;
  logic error;
  logic bist_done_seen;
  logic bist_capture;
  logic [2*LANES-1:0] bist_map_copy;

  logic target_clk;
  logic wdata_clk;
  logic command_clk;
  logic result_clk;
  logic bist_clk;
  logic read_clk;

  // BUS INPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_select <= 1'b0;
      bus_enable <= 1'b0;
    end else begin
      bus_select <= apb_psel;
      bus_enable <= apb_penable;
    end
  end

  always_ff @(posedge clk) begin
    bus_write <= apb_pwrite;
    bus_addr <= apb_paddr;
    bus_wdata <= apb_pwdata;
    bus_strobe <= apb_pstrb;
  end

  // TRANSFER
  // Decode works on the registered bus, so every transfer has one wait state.
  // A transfer is served once, as soon as its select is seen with the link
  // up, and it ends when the registered bus shows the access cycle that had
  // pready high. A transfer that starts during a reset waits for the link.
  assign link_reset = rst || apb_reset_request || apb_reset_held || apb_reset_held_seen_sync;
  assign serve = bus_select && !served && !link_reset;
  assign finish = bus_select && bus_enable && ready_seen;
  assign write_access = serve && bus_write;

  always_ff @(posedge clk) begin
    if (link_reset) begin
      served <= 1'b0;
    end else if (serve) begin
      served <= 1'b1;
    end else if (finish) begin
      served <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_pready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      apb_pready <= serve;
      ready_seen <= apb_pready;
    end
  end

  // ADDRESS DECODE
  always_comb begin
    address_known = 1'b1;
    read_data = 32'd0;
    case (bus_addr)
      ADDR_ID: begin
        read_data = {16'h5052, 8'd0, 8'(LANES)};
      end
      ADDR_STATUS: begin
        read_data = {26'd0, bist_done_sync && bist_map_copy != '0, bist_done_sync, 1'b0, error, core_reset_held_seen, busy};
      end
      ADDR_BIST_MAP: begin
        read_data = 32'(bist_map_copy);
      end
      ADDR_CMD_TARGET: begin
        read_data = {20'd0, cmd_target};
      end
      ADDR_CMD_WDATA: begin
        read_data = cmd_wdata;
      end
      ADDR_CMD_OP: begin
        read_data = 32'd0;
      end
      ADDR_RESULT0: begin
        read_data = result_words[31:0];
      end
      ADDR_RESULT1: begin
        read_data = result_words[63:32];
      end
      ADDR_RESULT2: begin
        read_data = result_words[95:64];
      end
      ADDR_RESULT3: begin
        read_data = result_words[127:96];
      end
      default: begin
        address_known = 1'b0;
      end
    endcase
  end

  // RESPONSE
  // Read data is valid only with pready, so it has no reset.
  prx_clock_gate u_read_gate (
    .clk(clk),
    .enable(serve),
    .test_enable(test_scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    apb_prdata <= bus_write ? 32'd0 : read_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_pslverr <= 1'b0;
    end else begin
      apb_pslverr <= serve && (!address_known || refuse);
    end
  end

  // COMMAND TARGET AND DATA
  prx_clock_gate u_target_gate (
    .clk(clk),
    .enable((write_access && bus_addr == ADDR_CMD_TARGET) || rst),
    .test_enable(test_scan_en),
    .gated_clk(target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (rst) begin
      cmd_target <= 12'd0;
    end else begin
      if (bus_strobe[0]) begin
        cmd_target[7:0] <= bus_wdata[7:0];
      end
      if (bus_strobe[1]) begin
        cmd_target[11:8] <= bus_wdata[11:8];
      end
    end
  end

  prx_clock_gate u_wdata_gate (
    .clk(clk),
    .enable((write_access && bus_addr == ADDR_CMD_WDATA) || rst),
    .test_enable(test_scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (rst) begin
      cmd_wdata <= 32'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bus_strobe[b]) begin
          cmd_wdata[8*b +: 8] <= bus_wdata[8*b +: 8];
        end
      end
    end
  end

  // COMMAND ISSUE
  // CMD_OP starts a command only when its operation byte is written.
  assign issue_request = write_access && bus_addr == ADDR_CMD_OP && bus_strobe[0];
  assign refuse = issue_request && (busy || core_reset_held_seen || core_reset_held_sync);
  assign issue = issue_request && !refuse;

  prx_clock_gate u_command_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_scan_en),
    .gated_clk(command_clk)
  );

  // The copy is qualified by the request toggle, so it has no reset.
  always_ff @(posedge command_clk) begin
    command_op <= bus_wdata[2:0];
    command_target <= cmd_target;
    command_wdata <= cmd_wdata[13:0];
  end

  // HANDSHAKE
  // The request toggle is never reset directly. It is cleared only while the
  // core shows that it is ignoring requests, so a reset cannot look like one.
  always_ff @(posedge clk) begin
    if (core_reset_held_sync || core_reset_held_seen || (apb_reset_held && apb_reset_held_seen_sync)) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
    end
  end

  // Acknowledges are tracked while idle, so only a toggle that arrives while
  // busy completes a command.
  assign complete = busy && acknowledge_sync != acknowledge_seen && !link_reset && !core_reset_held_seen && !core_reset_held_sync;

  always_ff @(posedge clk) begin
    acknowledge_seen <= acknowledge_sync;
  end

  always_ff @(posedge clk) begin
    if (link_reset || core_reset_held_sync || core_reset_held_seen) begin
      busy <= 1'b0;
    end else if (issue) begin
      busy <= 1'b1;
    end else if (complete) begin
      busy <= 1'b0;
    end
  end

  // RESULT
  prx_clock_gate u_result_gate (
    .clk(clk),
    .enable(complete || rst),
    .test_enable(test_scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      result_words <= 128'd0;
      error <= 1'b0;
    end else begin
      result_words <= result;
      error <= result_error;
    end
  end

  // RESET NOTIFICATION
  // A reset is latched and raised towards the core only once the core has
  // dropped its confirmation of the previous one, so a confirmation is never
  // stale. The flag falls when the core has cleared its side and its
  // acknowledge toggle, two cycles after our request toggle was cleared so
  // that the core sees the cleared toggle first.
  always_ff @(posedge clk) begin
    if (rst) begin
      apb_reset_request <= 1'b1;
    end else if (apb_reset_held) begin
      apb_reset_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (apb_reset_request && !apb_reset_held && !apb_reset_held_seen_sync) begin
      apb_reset_held <= 1'b1;
    end else if (!rst && !apb_reset_request && cleared_count == 2'd2 && !acknowledge_sync) begin
      apb_reset_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!apb_reset_held || !apb_reset_held_seen_sync) begin
      cleared_count <= 2'd0;
    end else if (cleared_count != 2'd2) begin
      cleared_count <= cleared_count + 2'd1;
    end
  end

  // A core reset is confirmed at once, since everything here that it affects
  // is cleared in the same cycle. The confirmation is withdrawn when the core
  // has dropped its flag and its acknowledge toggle.
  always_ff @(posedge clk) begin
    core_reset_held_seen <= core_reset_held_sync || (core_reset_held_seen && acknowledge_sync);
  end

  // BIST RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done_seen <= 1'b0;
    end else begin
      bist_done_seen <= bist_done_sync;
    end
  end

  assign bist_capture = bist_done_sync && !bist_done_seen;

  prx_clock_gate u_bist_gate (
    .clk(clk),
    .enable(bist_capture || core_reset_held_seen || rst),
    .test_enable(test_scan_en),
    .gated_clk(bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    if (rst || core_reset_held_seen) begin
      bist_map_copy <= '0;
    end else begin
      bist_map_copy <= bist_map;
    end
  end

endmodule
