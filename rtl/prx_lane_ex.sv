// EX stage: the per-path loop that advances CRC, partial word and length and decides the output words.
module prx_lane_ex
  import prx_pkg::*;
  import prx_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_scan_en,

  input  logic        ex_valid,
  input  pre_ex_t     ex_record,

  input  logic [2:0]  queue_count,    // occupancy after the last edge

  output logic        wb_valid,
  output ex_wb_t      wb_record
);

  localparam logic [13:0] LENGTH_TOP = 14'h3FFF;

  function automatic logic [13:0] saturate(input logic [14:0] sum);
    return sum[14] ? LENGTH_TOP : sum[13:0];
  endfunction

  // FORWARD
  // The loop fields have a register copy of their own, which feeds the forward mux and nothing else.
  // The forward select and the escape have several register copies, so that no select drives the whole record.
  loop_t carried;
  logic [3:0] carried_escape;
  loop_t state;
  logic [31:0] crc_in;
  logic [13:0] length_in;
  logic [3:0] escape;
  assign state = ex_record.forward ? carried : ex_record.state;
  assign crc_in = ex_record.forward_copy[0] ? carried.crc : ex_record.state.crc;
  assign length_in = ex_record.forward_copy[1] ? carried.length : ex_record.state.length;

  always_comb begin
    for (int copy = 0; copy < 4; copy++) begin
      escape[copy] = ex_record.forward_copy[copy] ? carried_escape[copy] : ex_record.escape_copy[copy];
    end
  end

  // QUEUE ROOM
  // Entries at the edge before this word's push, counting the word now in WB and one pop per edge.
  // Four entries leave room for one word at least, so only a pair of words can overflow.
  logic [2:0] queue_next;
  logic room_for_one;
  always_comb begin
    queue_next = queue_count;
    if (queue_count != 0) begin
      queue_next = queue_next - 3'd1;
    end
    if (wb_valid && wb_record.push_a) begin
      queue_next = queue_next + 3'd1;
    end
    if (wb_valid && wb_record.push_b) begin
      queue_next = queue_next + 3'd1;
    end
    room_for_one = queue_next >= 3'd4;
  end

  // CRC
  // Every advance of both widths is built flat. Byte counts and width select from registers, and the
  // escape, which comes late through the forward mux, picks between the two results last.
  logic wide;
  assign wide = ex_record.settings.crc32;

  logic [4:0][31:0] advanced16;
  logic [4:0][31:0] advanced32;
  always_comb begin
    for (int bytes = 0; bytes < 5; bytes++) begin
      advanced16[bytes] = apply(ADVANCE16[bytes], crc_in);
      advanced32[bytes] = apply(ADVANCE32[bytes], crc_in);
    end
  end

  function automatic logic [31:0] pick(input logic [4:0][31:0] narrow, input logic [4:0][31:0] broad,
                                       input logic [2:0] bytes, input logic broad_select, input logic [31:0] part_in);
    logic [31:0] result;
    result = '0;
    for (int count = 0; count < 5; count++) begin
      if (bytes == 3'(count)) begin
        result = result | (broad_select ? broad[count] : narrow[count]);
      end
    end
    return result ^ part_in;
  endfunction

  logic [31:0] crc0;
  logic [31:0] crc1;
  logic [31:0] head_crc;
  assign crc0 = pick(advanced16, advanced32, ex_record.head0.bytes, wide, ex_record.head0.crc);
  assign crc1 = pick(advanced16, advanced32, ex_record.head1.bytes, wide, ex_record.head1.crc);
  assign head_crc = escape[0] ? crc1 : crc0;

  // LENGTH
  logic [13:0] length0;
  logic [13:0] length1;
  logic violate0;
  logic violate1;
  assign length0 = saturate({1'b0, length_in} + {12'h0, ex_record.head0.bytes});
  assign length1 = saturate({1'b0, length_in} + {12'h0, ex_record.head1.bytes});
  assign violate0 = $signed({1'b0, length_in}) > $signed(ex_record.head0.limit);
  assign violate1 = $signed({1'b0, length_in}) > $signed(ex_record.head1.limit);

  logic short0;
  logic short1;
  assign short0 = $signed({1'b0, length_in}) < $signed(ex_record.head0.floor);
  assign short1 = $signed({1'b0, length_in}) < $signed(ex_record.head1.floor);

  // CASE SELECT
  head_t head;
  logic [13:0] head_length;
  logic violation;
  always_comb begin
    head = escape[2] ? ex_record.head1 : ex_record.head0;
    head_length = escape[3] ? length1 : length0;
    violation = escape[1] ? violate1 : violate0;
  end

  // PARTIAL WORD MERGE
  logic [55:0] merged;
  logic [23:0] held;
  logic [3:0] total;
  always_comb begin
    case (state.count)
      2'd0: held = '0;
      2'd1: held = {state.partial[23:16], 16'h0};
      2'd2: held = {state.partial[23:8], 8'h0};
      default: held = state.partial;
    endcase
    case (state.count)
      2'd0: merged = {head.data, 24'h0};
      2'd1: merged = {held[23:16], head.data, 16'h0};
      2'd2: merged = {held[23:8], head.data, 8'h0};
      default: merged = {held, head.data};
    endcase
    total = {2'b0, state.count} + {1'b0, head.bytes};
  end

  // TAIL STATE
  loop_t tail_state;
  always_comb begin
    tail_state.abort_owed = 1'b0;
    tail_state.length = {12'h0, ex_record.tail.bytes};
    tail_state.start_pending = 1'b1;
    tail_state.hunt = ex_record.tail.violation;
    tail_state.escape = ex_record.tail.escape & ~ex_record.tail.violation;
    tail_state.count = ex_record.tail.bytes;
    tail_state.partial = ex_record.tail.data;
    tail_state.crc = ex_record.tail.crc;
  end

  // NEXT STATE
  // Hunt makes the data fields don't-care, so they take the continuing values and need no hold path.
  logic stop;
  logic full;
  assign stop = state.hunt | violation;
  assign full = total >= 4'd4;

  loop_t next;
  always_comb begin
    if (ex_record.command_write) begin
      next = '0;
      next.hunt = 1'b1;
      next.crc = crc_start(wide);
    end else if (ex_record.flag) begin
      next = tail_state;
    end else begin
      next.abort_owed = 1'b0;
      next.length = head_length;
      next.start_pending = state.start_pending & ~full;
      next.hunt = stop;
      next.escape = head.escape & ~stop;
      next.count = total[1:0];
      next.partial = full ? merged[23:0] : merged[55:32];
      next.crc = head_crc;
    end
  end

  // OUTPUT WORDS
  // A disabled path's context is left from before a reset or BIST, so its owed abort is not pushed.
  logic owed;
  assign owed = state.abort_owed & ex_record.enabled;

  localparam out_word_t OWED_WORD = '{data: '0, bytes: 3'd0, sop: 1'b0, eop: 1'b1, status: 3'b010, check: 1'b0};

  out_word_t word_a;
  out_word_t word_b;
  logic want_a;
  logic want_b;
  always_comb begin
    word_a = OWED_WORD;
    word_b = '0;
    want_a = owed;
    want_b = 1'b0;

    if (ex_record.command_write) begin
      want_a = (ex_record.enabled & ~state.hunt & ~state.start_pending) | owed;
    end else if (state.hunt) begin
      want_a = owed;
    end else if (violation) begin
      want_a = state.count != 0 || !state.start_pending;
      word_a.data = {held, 8'h0};
      word_a.bytes = {1'b0, state.count};
      word_a.sop = state.start_pending;
      word_a.eop = 1'b1;
      word_a.status = 3'b100;
      word_a.check = 1'b0;
    end else if (ex_record.flag) begin
      word_a.data = merged[55:24];
      word_a.sop = state.start_pending;
      if (total >= 4'd5) begin
        want_a = 1'b1;
        word_a.bytes = 3'd4;
        word_a.eop = 1'b0;
        word_a.status = 3'b000;
        word_a.check = 1'b0;
        want_b = 1'b1;
        word_b.data = {merged[23:0], 8'h0};
        word_b.bytes = total[2:0] - 3'd4;
        word_b.sop = 1'b0;
        word_b.eop = 1'b1;
        word_b.status = head.aborted ? 3'b010 : 3'b000;
        word_b.check = ~head.aborted;
      end else begin
        want_a = total != 0 || !state.start_pending;
        word_a.bytes = total[2:0];
        word_a.eop = 1'b1;
        word_a.status = head.aborted ? 3'b010 : 3'b000;
        word_a.check = ~head.aborted;
      end
    end else if (full) begin
      want_a = 1'b1;
      word_a.data = merged[55:24];
      word_a.bytes = 3'd4;
      word_a.sop = state.start_pending;
      word_a.eop = 1'b0;
      word_a.status = 3'b000;
      word_a.check = 1'b0;
    end

    if (ex_record.inner.push) begin
      want_b = 1'b1;
      word_b.data = {ex_record.inner.data, 16'h0};
      word_b.bytes = {1'b0, ex_record.inner.bytes};
      word_b.sop = 1'b1;
      word_b.eop = 1'b1;
      if (ex_record.inner.aborted) begin
        word_b.status = 3'b010;
      end else begin
        word_b.status = {ex_record.inner.below_minimum, 1'b0, ex_record.inner.check != 32'h0};
      end
      word_b.check = 1'b0;
    end
  end

  // OVERFLOW
  logic overflow;
  assign overflow = room_for_one & want_a & want_b;

  ex_wb_t result;
  always_comb begin
    result.path = ex_record.path;
    result.command = ex_record.command;
    result.command_write = ex_record.command_write;
    result.owed_before = state.abort_owed;
    result.push_a = want_a & ~overflow;
    result.push_b = want_b & ~overflow;
    result.overflow = overflow;
    result.word_a = word_a;
    result.word_b = word_b;
    result.close_crc = head_crc;
    result.close_short = escape[1] ? short1 : short0;

    result.update.spare = '0;
    result.update.max_select = ex_record.settings.max_select;
    result.update.descramble = ex_record.settings.descramble;
    result.update.crc32 = ex_record.settings.crc32;
    result.update.history = ex_record.history;
    result.update.abort_owed = next.abort_owed;
    result.update.length = next.length;
    result.update.start_pending = next.start_pending;
    result.update.hunt = next.hunt;
    result.update.escape = next.escape;
    result.update.count = next.count;
    result.update.partial = next.partial;
    result.update.crc = next.crc;
    if (overflow) begin
      result.update.hunt = 1'b1;
      result.update.escape = 1'b0;
      result.update.start_pending = 1'b0;
      if (ex_record.command_write) begin
        result.update.abort_owed = 1'b1;
      end else begin
        result.update.abort_owed = state.abort_owed | (~state.hunt & ~state.start_pending);
      end
    end
  end

  // EX TO WB
  logic stage_clock;
  prx_clock_gate u_stage_gate (
    .clk(clk),
    .enable(ex_valid),
    .test_enable(test_scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= ex_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    wb_record <= result;
    carried <= loop_of(result.update);
    carried_escape <= {4{result.update.escape}};
  end

  // An owed abort is only ever found in hunt, so it never competes with a head word.
  always_ff @(posedge clk) begin
    if (!rst && ex_valid && !ex_record.command_write) begin
      assert (!owed || state.hunt);
    end
  end

endmodule
