// Byte-serial receive of one path, used as the scoreboard of the testbench.
package prx_model_pkg;
  import prx_pkg::*;

  // OUTPUT WORD
  typedef struct packed {
    logic [7:0] path;
    logic [31:0] data;
    logic [2:0] bytes;
    logic sop;
    logic eop;
    logic [2:0] status;
  } out_word_t;

  // LANE SETTINGS
  typedef struct packed {
    logic enable;
    logic [13:0] min_length;
    logic [3:0][13:0] max_length;
  } lane_settings_t;

  function automatic lane_settings_t settings_reset();
    lane_settings_t settings;
    settings.enable = 1'b1;
    settings.min_length = MIN_LENGTH_RESET;
    settings.max_length[0] = MAX_LENGTH0_RESET;
    settings.max_length[1] = MAX_LENGTH1_RESET;
    settings.max_length[2] = MAX_LENGTH2_RESET;
    settings.max_length[3] = MAX_LENGTH3_RESET;
    return settings;
  endfunction

  // CRC
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data, bit wide);
    logic feedback;
    for (int i = 7; i >= 0; i--) begin
      if (wide) begin
        feedback = crc[31] ^ data[i];
        crc = crc << 1;
        if (feedback)
          crc = crc ^ CRC32_POLY;
      end else begin
        feedback = crc[15] ^ data[i];
        crc = {16'h0, crc[14:0], 1'b0};
        if (feedback)
          crc = crc ^ CRC16_POLY;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_start(bit wide);
    return wide ? 32'hFFFF_FFFF : 32'h0000_FFFF;
  endfunction

  // FCS bytes that a transmitter appends, most significant byte first
  function automatic void fcs_bytes(input logic [7:0] frame[$], input bit wide, output logic [7:0] fcs[$]);
    logic [31:0] crc;
    crc = crc_start(wide);
    foreach (frame[i])
      crc = crc_byte(crc, frame[i], wide);
    crc = ~crc;
    fcs = {};
    if (wide) begin
      fcs.push_back(crc[31:24]);
      fcs.push_back(crc[23:16]);
    end
    fcs.push_back(crc[15:8]);
    fcs.push_back(crc[7:0]);
  endfunction

  function automatic out_word_t make_word(int path, logic [31:0] data, int bytes, bit sop, bit eop,
                                          logic [2:0] status);
    out_word_t word;
    word.path = 8'(path);
    word.data = data;
    word.bytes = 3'(bytes);
    word.sop = sop;
    word.eop = eop;
    word.status = eop ? status : 3'b000;
    return word;
  endfunction

  // ONE PATH
  class prx_path_model;
    int path;
    bit enabled;

    // context
    logic [42:0] history;
    logic [31:0] crc;
    logic [7:0] partial[3];
    int count;
    bit escape;
    bit hunt;
    bit start_pending;
    int length;
    bit crc32;
    bit descramble;
    logic [1:0] max_select;
    bit abort_owed;

    // state before the last word, kept for an overflow
    bit owed_before;
    bit sop_sent_before;

    // segment state inside one word
    logic [31:0] segment_crc;
    logic [7:0] segment_partial[3];
    int segment_count;
    int segment_length;
    bit segment_start_pending;
    bit full_valid;
    logic [31:0] full_word;
    int bytes_after_full;

    function new(int path_number);
      path = path_number;
      enabled = 0;
      history = '0;
      crc = '0;
      partial = '{default: 8'h00};
      count = 0;
      escape = 0;
      hunt = 1;
      start_pending = 0;
      length = 0;
      crc32 = 0;
      descramble = 0;
      max_select = 0;
      abort_owed = 0;
    endfunction

    function automatic logic [31:0] held_data(logic [7:0] bytes[3], int held);
      logic [31:0] data;
      data = '0;
      for (int i = 0; i < held; i++)
        data[31 - 8 * i -: 8] = bytes[i];
      return data;
    endfunction

    function automatic void open_frame();
      hunt = 0;
      escape = 0;
      crc = crc_start(crc32);
      count = 0;
      length = 0;
      start_pending = 1;
      full_valid = 0;
      bytes_after_full = 0;
      take_snapshot();
    endfunction

    function automatic void take_snapshot();
      segment_crc = crc;
      segment_partial = partial;
      segment_count = count;
      segment_length = length;
      segment_start_pending = start_pending;
    endfunction

    function automatic void add_byte(logic [7:0] data);
      if (length < 16383)
        length++;
      crc = crc_byte(crc, data, crc32);
      if (count == 3) begin
        full_word = {partial[0], partial[1], partial[2], data};
        full_valid = 1;
        bytes_after_full = 0;
        count = 0;
      end else begin
        partial[count] = data;
        count++;
        if (full_valid)
          bytes_after_full++;
      end
    endfunction

    function automatic logic [2:0] close_status(bit aborted, lane_settings_t settings);
      logic [2:0] status;
      if (aborted)
        return 3'b010;
      status = 3'b000;
      if (crc32)
        status[STATUS_FCS] = (crc != CRC32_RESIDUE);
      else
        status[STATUS_FCS] = (crc[15:0] != CRC16_RESIDUE[15:0]);
      status[STATUS_LENGTH] = (length < int'(settings.min_length));
      return status;
    endfunction

    // The frame's bytes in this word are checked against the maximum at the end of the segment
    // (a flag or the end of the word), and a segment above it is undone as a whole.
    function automatic void end_segment(bit closing, bit aborted, lane_settings_t settings,
                                        ref out_word_t pushes[$]);
      bit end_carried;
      if (length > int'(settings.max_length[max_select])) begin
        crc = segment_crc;
        partial = segment_partial;
        count = segment_count;
        length = segment_length;
        start_pending = segment_start_pending;
        full_valid = 0;
        if (segment_length > 0)
          pushes.push_back(make_word(path, held_data(partial, count), count, start_pending, 1, 3'b100));
        hunt = 1;
        escape = 0;
        return;
      end

      end_carried = 0;
      if (full_valid) begin
        if (closing && bytes_after_full == 0) begin
          pushes.push_back(make_word(path, full_word, 4, start_pending, 1, close_status(aborted, settings)));
          end_carried = 1;
        end else begin
          pushes.push_back(make_word(path, full_word, 4, start_pending, 0, 3'b000));
        end
        start_pending = 0;
        full_valid = 0;
      end
      if (closing && !end_carried && length > 0)
        pushes.push_back(make_word(path, held_data(partial, count), count, start_pending, 1,
                                   close_status(aborted, settings)));
    endfunction

    // WORD
    function automatic void word(input logic [31:0] data, input lane_settings_t settings, output out_word_t pushes[$]);
      logic [7:0] line[4];
      logic [7:0] value;
      logic raw;

      pushes = {};
      owed_before = abort_owed;
      sop_sent_before = !hunt && !start_pending;

      if (abort_owed) begin
        pushes.push_back(make_word(path, 32'h0, 0, 0, 1, 3'b010));
        abort_owed = 0;
      end

      for (int i = 0; i < 4; i++) begin
        for (int j = 7; j >= 0; j--) begin
          raw = data[31 - 8 * i - (7 - j)];
          line[i][j] = descramble ? raw ^ history[42] : raw;
          history = {history[41:0], raw};
        end
      end

      full_valid = 0;
      bytes_after_full = 0;
      take_snapshot();
      for (int i = 0; i < 4; i++) begin
        value = line[i];
        if (hunt) begin
          if (value == FLAG)
            open_frame();
        end else if (value == FLAG) begin
          end_segment(1, escape, settings, pushes);
          open_frame();
        end else if (value == ESCAPE && !escape) begin
          escape = 1;
        end else begin
          if (escape)
            value = value ^ 8'h20;
          escape = 0;
          add_byte(value);
        end
      end
      if (!hunt)
        end_segment(0, 0, settings, pushes);
    endfunction

    // The lane found no room for the words of the last word or command.
    function automatic void overflow();
      abort_owed = owed_before | sop_sent_before;
      hunt = 1;
      escape = 0;
      start_pending = 0;
    endfunction

    // COMMANDS
    // An abort end word of the write that finds no room is owed again.
    function automatic void configure(input logic [4:0] wdata, output out_word_t pushes[$]);
      pushes = {};
      owed_before = 0;
      sop_sent_before = 0;
      if (enabled) begin
        if (abort_owed)
          pushes.push_back(make_word(path, 32'h0, 0, 0, 1, 3'b010));
        else if (!hunt && !start_pending)
          pushes.push_back(make_word(path, 32'h0, 0, 0, 1, 3'b010));
      end
      sop_sent_before = (pushes.size() > 0);
      crc32 = wdata[0];
      descramble = wdata[1];
      max_select = wdata[3:2];
      enabled = wdata[4];
      history = '0;
      hunt = 1;
      crc = crc_start(crc32);
      length = 0;
      count = 0;
      escape = 0;
      start_pending = 0;
      abort_owed = 0;
    endfunction

    // A context read pushes the owed end word, and the context it returns is taken before.
    function automatic void read(output out_word_t pushes[$]);
      pushes = {};
      owed_before = abort_owed;
      sop_sent_before = !hunt && !start_pending;
      if (abort_owed) begin
        pushes.push_back(make_word(path, 32'h0, 0, 0, 1, 3'b010));
        abort_owed = 0;
      end
    endfunction

    function automatic context_t context_value();
      context_t value;
      logic [31:0] held;
      held = held_data(partial, count);
      value = '0;
      value.history = history;
      value.crc = crc32 ? crc : {16'h0, crc[15:0]};
      value.partial = held[31:8];
      value.count = 2'(count);
      value.escape = escape;
      value.hunt = hunt;
      value.start_pending = start_pending;
      value.length = 14'(length);
      value.crc32 = crc32;
      value.descramble = descramble;
      value.max_select = max_select;
      value.abort_owed = abort_owed;
      return value;
    endfunction

    // Fields that a path in hunt leaves undefined are masked, and so are the unused partial bytes.
    function automatic context_t context_mask();
      context_t mask;
      mask = '1;
      if (hunt) begin
        mask.crc = '0;
        mask.partial = '0;
        mask.count = '0;
        mask.escape = 1'b0;
        mask.start_pending = 1'b0;
        mask.length = '0;
      end else begin
        mask.partial = '0;
        for (int i = 0; i < count; i++)
          mask.partial[23 - 8 * i -: 8] = 8'hFF;
        if (!crc32)
          mask.crc[31:16] = '0;
      end
      return mask;
    endfunction
  endclass

  // LINE SOURCE
  // Transmit side of one path: frames, byte stuffing and the x^43 + 1 scrambler.
  class prx_line_source;
    logic [42:0] history;
    bit scramble;
    bit crc32;
    logic [7:0] bytes[$];  // plain line bytes, scrambled when taken

    function new();
      history = '0;
      scramble = 0;
      crc32 = 0;
      bytes = {};
    endfunction

    function automatic void restart(bit scramble_on, bit wide);
      history = '0;
      scramble = scramble_on;
      crc32 = wide;
      bytes = {};
    endfunction

    function automatic logic [7:0] scramble_byte(logic [7:0] plain);
      logic [7:0] line;
      for (int j = 7; j >= 0; j--) begin
        line[j] = scramble ? plain[j] ^ history[42] : plain[j];
        history = {history[41:0], line[j]};
      end
      return line;
    endfunction

    function automatic logic [31:0] take_word();
      logic [31:0] data;
      for (int i = 0; i < 4; i++)
        data[31 - 8 * i -: 8] = scramble_byte(bytes.pop_front());
      return data;
    endfunction

    function automatic logic [31:0] scramble_word(logic [31:0] plain);
      logic [31:0] data;
      for (int i = 0; i < 4; i++)
        data[31 - 8 * i -: 8] = scramble_byte(plain[31 - 8 * i -: 8]);
      return data;
    endfunction

    // Escape mask bit i stuffs byte i even when it needs no escape, as an async control map would.
    // 0x5E is never stuffed by choice, since it would go out as 7D 7E, an abort.
    function automatic void add_frame(logic [7:0] frame[$], bit with_fcs, bit bad_fcs, bit aborted,
                                      logic [63:0] escape_mask);
      logic [7:0] fcs[$];
      logic [7:0] body[$];
      body = frame;
      if (with_fcs) begin
        fcs_bytes(frame, crc32, fcs);
        if (bad_fcs)
          fcs[0] = fcs[0] ^ 8'h01;
        foreach (fcs[i])
          body.push_back(fcs[i]);
      end
      bytes.push_back(FLAG);
      foreach (body[i]) begin
        if (body[i] == FLAG || body[i] == ESCAPE || (i < 64 && escape_mask[i] && body[i] != 8'h5E)) begin
          bytes.push_back(ESCAPE);
          bytes.push_back(body[i] ^ 8'h20);
        end else begin
          bytes.push_back(body[i]);
        end
      end
      if (aborted)
        bytes.push_back(ESCAPE);
    endfunction

    function automatic void add_flags(int flags);
      repeat (flags)
        bytes.push_back(FLAG);
    endfunction
  endclass

endpackage
