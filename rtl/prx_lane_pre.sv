// PRE stage: context merge, descrambling and the word-only work ahead of the EX loop.
module prx_lane_pre
  import prx_pkg::*;
  import prx_lane_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_scan_en,

  // word or command from RD
  input  logic                    word_valid,
  input  logic [7:0]              word_path,
  input  logic                    word_command,
  input  logic                    word_command_write,
  input  logic                    word_enabled,
  input  logic [31:0]             word_line,
  input  logic [42:0]             word_history,
  input  config_t                 word_settings,
  input  logic                    word_forward,
  input  logic                    word_from_wb,
  input  logic                    word_from_recent,
  input  logic                    word_from_older,
  input  loop_t                   read_loop,

  // newer loop fields
  input  context_t                wb_context,
  input  context_t                recent_context,
  input  context_t                older_context,

  // lane settings
  input  logic [13:0]             min_length,
  input  logic [3:0][13:0]        max_lengths,

  output logic                    ex_valid,
  output pre_ex_t                 ex_record
);

  localparam logic [13:0] LENGTH_TOP = 14'h3FFF;

  // HEAD SEGMENT
  function automatic head_t scan_head(input logic [31:0] word, input logic escape_in, input logic wide,
                                      input logic [13:0] max_length);
    head_t head;
    logic escape;
    logic done;
    logic [31:0] right;
    logic [7:0] value;
    head = '0;
    escape = escape_in;
    done = 1'b0;
    right = '0;
    for (int position = 0; position < 4; position++) begin
      value = word[31 - 8 * position -: 8];
      if (!done) begin
        if (value == FLAG) begin
          done = 1'b1;
          head.aborted = escape;
          escape = 1'b0;
        end else if (escape) begin
          escape = 1'b0;
          right = {right[23:0], value ^ 8'h20};
          head.bytes = head.bytes + 3'd1;
        end else if (value == ESCAPE) begin
          escape = 1'b1;
        end else begin
          right = {right[23:0], value};
          head.bytes = head.bytes + 3'd1;
        end
      end
    end
    head.escape = escape;
    head.crc = crc_of_bytes(right, wide);
    case (head.bytes)
      3'd0: head.data = '0;
      3'd1: head.data = {right[7:0], 24'h0};
      3'd2: head.data = {right[15:0], 16'h0};
      3'd3: head.data = {right[23:0], 8'h0};
      default: head.data = right;
    endcase
    if (max_length == LENGTH_TOP) begin
      head.limit = {1'b0, LENGTH_TOP};
    end else begin
      head.limit = {1'b0, max_length} - {12'h0, head.bytes};
    end
    return head;
  endfunction

  // MERGE
  loop_t merged;
  always_comb begin
    if (word_from_wb) begin
      merged = loop_of(wb_context);
    end else if (word_from_recent) begin
      merged = loop_of(recent_context);
    end else if (word_from_older) begin
      merged = loop_of(older_context);
    end else begin
      merged = read_loop;
    end
  end

  config_t settings;
  logic [31:0] line;
  assign settings = word_settings;
  assign line = word_line;

  // HEADS FOR BOTH INCOMING ESCAPES
  logic [13:0] max_length;
  assign max_length = max_lengths[settings.max_select];

  head_t head0;
  head_t head1;
  // The minimum is compared in EX against the length before the word, like the maximum.
  always_comb begin
    head0 = scan_head(line, 1'b0, settings.crc32, max_length);
    head1 = scan_head(line, 1'b1, settings.crc32, max_length);
    head0.floor = {1'b0, min_length} - {12'h0, head0.bytes};
    head1.floor = {1'b0, min_length} - {12'h0, head1.bytes};
  end

  // FRAMES AFTER THE FIRST FLAG
  // Every 0x7E is a flag whatever the escape or hunt state, so the frames behind the first one are common.
  logic flag;
  logic inner_found;
  logic inner_abort;
  logic [1:0] inner_bytes;
  logic [15:0] inner_right;
  logic [1:0] tail_bytes;
  logic [23:0] tail_right;
  logic tail_escape;
  always_comb begin
    logic opened;
    logic escape;
    logic close;
    logic abort;
    logic [7:0] value;
    logic [2:0] count;
    logic [23:0] right;
    opened = 1'b0;
    escape = 1'b0;
    count = '0;
    right = '0;
    inner_found = 1'b0;
    inner_abort = 1'b0;
    inner_bytes = '0;
    inner_right = '0;
    for (int position = 0; position < 4; position++) begin
      value = line[31 - 8 * position -: 8];
      close = 1'b0;
      abort = 1'b0;
      if (!opened) begin
        opened = value == FLAG;
      end else if (escape) begin
        escape = 1'b0;
        if (value == FLAG) begin
          close = 1'b1;
          abort = 1'b1;
        end else begin
          right = {right[15:0], value ^ 8'h20};
          count = count + 3'd1;
        end
      end else if (value == FLAG) begin
        close = 1'b1;
      end else if (value == ESCAPE) begin
        escape = 1'b1;
      end else begin
        right = {right[15:0], value};
        count = count + 3'd1;
      end
      if (close) begin
        if (count != 0) begin
          inner_found = 1'b1;
          inner_abort = abort;
          inner_bytes = count[1:0];
          inner_right = right[15:0];
        end
        count = '0;
        right = '0;
      end
    end
    flag = opened;
    tail_bytes = count[1:0];
    tail_right = right;
    tail_escape = escape;
  end

  // INNER FRAME
  inner_t inner;
  always_comb begin
    logic [31:0] expected;
    if (inner_bytes == 2'd1) begin
      expected = crc_residue(settings.crc32) ^ crc_advance(crc_start(settings.crc32), 1, settings.crc32);
    end else begin
      expected = crc_residue(settings.crc32) ^ crc_advance(crc_start(settings.crc32), 2, settings.crc32);
    end
    inner.check = crc_of_bytes({16'h0, inner_right}, settings.crc32) ^ expected;
    inner.push = inner_found && {12'h0, inner_bytes} <= max_length;
    if (inner_bytes == 2'd1) begin
      inner.data = {inner_right[7:0], 8'h0};
    end else begin
      inner.data = inner_right;
    end
    inner.bytes = inner_bytes;
    inner.aborted = inner_abort;
    inner.below_minimum = {12'h0, inner_bytes} < min_length;
  end

  // TAIL FRAME
  tail_t tail;
  always_comb begin
    logic [31:0] start;
    case (tail_bytes)
      2'd0: start = crc_start(settings.crc32);
      2'd1: start = crc_advance(crc_start(settings.crc32), 1, settings.crc32);
      2'd2: start = crc_advance(crc_start(settings.crc32), 2, settings.crc32);
      default: start = crc_advance(crc_start(settings.crc32), 3, settings.crc32);
    endcase
    tail.crc = start ^ crc_of_bytes({8'h0, tail_right}, settings.crc32);
    case (tail_bytes)
      2'd0: tail.data = '0;
      2'd1: tail.data = {tail_right[7:0], 16'h0};
      2'd2: tail.data = {tail_right[15:0], 8'h0};
      default: tail.data = tail_right;
    endcase
    tail.bytes = tail_bytes;
    tail.violation = {12'h0, tail_bytes} > max_length;
    tail.escape = tail_escape;
  end

  // PRE TO EX
  pre_ex_t next;
  always_comb begin
    next.path = word_path;
    next.command = word_command;
    next.command_write = word_command & word_command_write;
    next.enabled = word_enabled;
    next.forward = word_forward;
    next.forward_copy = {4{word_forward}};
    next.escape_copy = {4{merged.escape}};
    next.state = merged;
    next.history = word_history;
    next.settings = settings;
    next.flag = flag;
    next.head0 = head0;
    next.head1 = head1;
    next.tail = tail;
    next.inner = inner;
    // A context read passes EX as a word without bytes, which keeps the context and pushes an owed abort.
    if (word_command) begin
      next.flag = 1'b0;
      next.head0 = '0;
      next.head0.limit = {1'b0, LENGTH_TOP};
      next.head1 = next.head0;
      next.head1.escape = 1'b1;
      next.inner.push = 1'b0;
    end
  end

  logic stage_clock;
  prx_clock_gate u_stage_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(test_scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ex_valid <= 1'b0;
    end else begin
      ex_valid <= word_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    ex_record <= next;
  end

endmodule
