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
  input  logic [31:0]             word_data,
  input  logic                    word_command,
  input  logic                    word_command_write,
  input  logic [4:0]              word_command_data,
  input  logic                    word_enabled,
  input  context_t                read_context,

  // newer updates, newest first
  input  logic                    wb_valid,
  input  logic [7:0]              wb_path,
  input  context_t                wb_context,
  input  logic                    recent_valid,
  input  logic [7:0]              recent_path,
  input  context_t                recent_context,
  input  logic                    older_valid,
  input  logic [7:0]              older_path,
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
          head.abort = escape;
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
  context_t merged;
  always_comb begin
    merged = read_context;
    if (older_valid && older_path == word_path) begin
      merged = older_context;
    end
    if (recent_valid && recent_path == word_path) begin
      merged = recent_context;
    end
    if (wb_valid && wb_path == word_path) begin
      merged = wb_context;
    end
  end

  // History and configuration of the previous word of the path may still be in EX.
  logic same_as_ex;
  assign same_as_ex = ex_valid && ex_record.path == word_path;

  logic [42:0] history_in;
  config_t settings_in;
  config_t settings;
  always_comb begin
    if (same_as_ex) begin
      history_in = ex_record.history;
      settings_in = ex_record.settings;
    end else begin
      history_in = merged.history;
      settings_in.crc32 = merged.crc32;
      settings_in.descramble = merged.descramble;
      settings_in.max_select = merged.max_select;
    end
    if (word_command && word_command_write) begin
      settings.crc32 = word_command_data[0];
      settings.descramble = word_command_data[1];
      settings.max_select = word_command_data[3:2];
    end else begin
      settings = settings_in;
    end
  end

  // DESCRAMBLE
  logic [31:0] line;
  logic [42:0] history_out;
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      line[bit_index] = word_data[bit_index] ^ (settings_in.descramble & history_in[bit_index + 11]);
    end
    if (!word_command) begin
      history_out = {history_in[10:0], word_data};
    end else if (word_command_write) begin
      history_out = '0;
    end else begin
      history_out = history_in;
    end
  end

  // HEADS FOR BOTH INCOMING ESCAPES
  logic [13:0] max_length;
  assign max_length = max_lengths[settings.max_select];

  head_t head0;
  head_t head1;
  assign head0 = scan_head(line, 1'b0, settings.crc32, max_length);
  assign head1 = scan_head(line, 1'b1, settings.crc32, max_length);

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
    logic [31:0] check;
    logic [31:0] expected;
    logic fcs_bad;
    check = crc_of_bytes({16'h0, inner_right}, settings.crc32);
    if (inner_bytes == 2'd1) begin
      expected = crc_residue(settings.crc32) ^ crc_advance(crc_start(settings.crc32), 1, settings.crc32);
    end else begin
      expected = crc_residue(settings.crc32) ^ crc_advance(crc_start(settings.crc32), 2, settings.crc32);
    end
    fcs_bad = check != expected;
    inner.push = inner_found && {12'h0, inner_bytes} <= max_length;
    if (inner_bytes == 2'd1) begin
      inner.data = {inner_right[7:0], 8'h0};
    end else begin
      inner.data = inner_right;
    end
    inner.bytes = inner_bytes;
    if (inner_abort) begin
      inner.status = 3'b010;
    end else begin
      inner.status = {{12'h0, inner_bytes} < min_length, 1'b0, fcs_bad};
    end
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
    next.command_write = word_command_write;
    next.enabled = word_enabled;
    next.forward = same_as_ex;
    next.state.abort_owed = merged.abort_owed;
    next.state.length = merged.length;
    next.state.start_pending = merged.start_pending;
    next.state.hunt = merged.hunt;
    next.state.escape = merged.escape;
    next.state.count = merged.count;
    next.state.partial = merged.partial;
    next.state.crc = merged.crc;
    next.history = history_out;
    next.settings = settings;
    next.flag = flag;
    next.head0 = head0;
    next.head1 = head1;
    next.tail = tail;
    next.inner = inner;
  end

  logic stage_clock;
  prx_clock_gate u_stage_gate (
    .clk(clk),
    .enable(word_valid | rst),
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
    if (rst) begin
      ex_record <= '0;
    end else begin
      ex_record <= next;
    end
  end

endmodule
