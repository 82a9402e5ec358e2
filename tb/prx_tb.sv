// Self-checking top-level testbench of prx.
`timescale 1ns / 1ps

package prx_tb_pkg;
  import prx_pkg::*;
  import prx_model_pkg::*;

  localparam int LANES = 8;

  // Line rate of a lane: four OC-192 lines of 9.95328 Gb/s
  localparam real LINE_GBPS = 39.81312;

  // Words in each nine cycles of line traffic, the whole number nearest the line rate at this period
  function automatic int line_words_at(int period_ps);
    int words;
    words = $rtoi(9.0 * LINE_GBPS * real'(period_ps) / 32000.0 + 0.5);
    if (words < 1)
      words = 1;
    if (words > 9)
      words = 9;
    return words;
  endfunction

  // Core clock period in whole picoseconds, from +period_ns
  function automatic int period_ps_from_plusargs();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    return $rtoi(period_ns * 1000.0 + 0.5);
  endfunction

  // EXPECTED WORDS
  typedef struct packed {
    out_word_t word;
    longint in_cycle;
    longint out_cycle;
    logic timed;
  } expect_t;

  // TRAFFIC
  typedef enum int {
    TRAFFIC_NONE,
    TRAFFIC_WORKLOAD,
    TRAFFIC_LINE,
    TRAFFIC_RANDOM,
    TRAFFIC_SPARSE
  } traffic_t;

  typedef enum int {
    FRAMES_WORKLOAD,
    FRAMES_LONG,
    FRAMES_RANDOM,
    FRAMES_SHORT,
    FRAMES_TINY
  } frames_t;

  // directed slots go ahead of traffic
  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_WORD,
    SLOT_RAW,
    SLOT_CONFIG,
    SLOT_READ
  } slot_kind_t;

  typedef struct packed {
    slot_kind_t kind;
    logic [7:0] path;
    logic [31:0] data;
  } slot_t;

  // BENCH STATE
  class prx_bench;
    longint cycle = 0;   // the bench's cycle, set before every call from the module

    // RANDOM NUMBERS
    // A local generator keeps a run the same whatever the simulator does with $urandom.
    longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

    function automatic int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[47:16];
    endfunction

    function automatic int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function automatic bit chance(int percent);
      return int'(random32() % 100) < percent;
    endfunction

    // ERRORS
    int errors = 0;

    function automatic void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= 25) begin
        $display("too many errors");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function automatic string word_text(out_word_t word);
      return $sformatf("path %0d data %08h bytes %0d sop %0d eop %0d status %03b", word.path, word.data,
                       word.bytes, word.sop, word.eop, word.status);
    endfunction

    // SCOREBOARD STATE
    prx_path_model models[LANES][PATHS];
    prx_line_source sources[LANES][PATHS];
    lane_settings_t settings[LANES];
    bit configured[LANES][PATHS];

    expect_t expected[LANES][$];
    longint next_out[LANES];
    bit in_frame[LANES][PATHS];

    // counts the lane should hold
    int unsigned count_good[LANES];
    int unsigned count_fcs[LANES];
    int unsigned count_abort[LANES];
    int unsigned count_length[LANES];
    int unsigned count_overflow[LANES];

    // statistics
    longint words_in[LANES];
    longint words_accepted[LANES];
    longint words_dropped[LANES];
    longint words_out[LANES];
    longint last_input[LANES];
    longint first_accepted[LANES];   // span of accepted words, for the throughput figure
    longint last_accepted[LANES];
    int max_latency = 0;
    int overflows = 0;
    int two_pushes = 0;         // input words or commands that pushed two or more words
    int zero_byte_ends = 0;
    int abort_ends = 0;
    int length_ends = 0;
    int fcs_ends = 0;
    longint sram_reads[LANES][2];
    longint sram_writes[LANES][2];

    bit core_up = 0;        // core out of reset, as the bench tracks it
    bit bist_on = 0;        // words dropped while BIST runs
    bit check_enable = 0;   // outputs are judged only once reset has acted
    longint grace_until = -1;
    longint hold_check_after = 0;   // the pkt_ fields may change while a reset clears them
    out_word_t last_seen[LANES];

    // COUNTS AND LIVE BANKS
    // The bench predicts the bank that each access uses from the live-bank rules, which gives the
    // SRAM enable counts per macro without looking inside the design.
    bit live_bank[LANES][PATHS];
    bit tag_valid[LANES][6];     // words by age in cycles, 0 driven this cycle
    int tag_word_path[LANES][6];

    function automatic void reset_scoreboard();
      for (int l = 0; l < LANES; l++) begin
        settings[l] = settings_reset();
        next_out[l] = 0;
        count_good[l] = 0;
        count_fcs[l] = 0;
        count_abort[l] = 0;
        count_length[l] = 0;
        count_overflow[l] = 0;
        for (int p = 0; p < PATHS; p++) begin
          models[l][p].enabled = 0;
          configured[l][p] = 0;
          live_bank[l][p] = 0;
        end
      end
    endfunction

    function automatic void clear_tables();
      for (int l = 0; l < LANES; l++)
        for (int p = 0; p < PATHS; p++) begin
          models[l][p].enabled = 0;
          configured[l][p] = 0;
          live_bank[l][p] = 0;
          in_frame[l][p] = 0;
        end
    endfunction

    function automatic void count_push(int l, out_word_t word);
      if (!word.eop)
        return;
      if (word.status == 3'b000)
        count_good[l]++;
      if (word.status[STATUS_FCS])
        count_fcs[l]++;
      if (word.status[STATUS_ABORT])
        count_abort[l]++;
      if (word.status[STATUS_LENGTH])
        count_length[l]++;
    endfunction

    // Words pushed together either all fit in the lane's queue or overflow together. A word that
    // finds the queue empty leaves 7 cycles after its input word, and no word may wait more than 3.
    function automatic void accept(int l, int p, out_word_t pushes[$], longint in_cycle, bit timed);
      longint start;
      expect_t entry;
      if (pushes.size() == 0)
        return;
      start = in_cycle + 7;
      if (timed) begin
        if (next_out[l] > start)
          start = next_out[l];
        if (start + pushes.size() - 1 - (in_cycle + 7) > 3) begin
          models[l][p].overflow();
          count_overflow[l]++;
          overflows++;
          return;
        end
        next_out[l] = start + pushes.size();
      end
      if (pushes.size() > 1)
        two_pushes++;
      foreach (pushes[i]) begin
        if (pushes[i].eop && pushes[i].bytes == 0)
          zero_byte_ends++;
        if (pushes[i].eop && pushes[i].status[STATUS_ABORT])
          abort_ends++;
        if (pushes[i].eop && pushes[i].status[STATUS_LENGTH])
          length_ends++;
        if (pushes[i].eop && pushes[i].status[STATUS_FCS])
          fcs_ends++;
        entry.word = pushes[i];
        entry.in_cycle = in_cycle;
        entry.out_cycle = start + i;
        entry.timed = timed;
        expected[l].push_back(entry);
        count_push(l, pushes[i]);
      end
    endfunction

    function automatic void lane_word(int l, int p, logic [31:0] data, longint in_cycle);
      out_word_t pushes[$];
      words_in[l]++;
      last_input[l] = in_cycle;
      if (!core_up || bist_on || !settings[l].enable || !models[l][p].enabled) begin
        words_dropped[l]++;
        return;
      end
      words_accepted[l]++;
      if (first_accepted[l] < 0)
        first_accepted[l] = in_cycle;
      last_accepted[l] = in_cycle;
      models[l][p].word(data, settings[l], pushes);
      accept(l, p, pushes, in_cycle, 1);
      tag_valid[l][0] = 1;
      tag_word_path[l][0] = p;
    endfunction

    function automatic void lane_command(int l, int p, logic [4:0] wdata, longint in_cycle, bit timed);
      out_word_t pushes[$];
      models[l][p].configure(wdata, pushes);
      configured[l][p] = 1;
      accept(l, p, pushes, in_cycle, timed);
      sources[l][p].restart(wdata[1], wdata[0]);
    endfunction

    // Bank of each access: TAG reads the live bank, and WB of the word four slots later writes the other
    // bank, or bank A when TAG is not reading that cycle.
    function automatic void count_banks(int l, bit reading, int read_path, bit writing, int write_path);
      bit bank;
      if (reading) begin
        bank = live_bank[l][read_path];
        sram_reads[l][bank]++;
      end
      if (writing) begin
        bank = reading ? !live_bank[l][read_path] : 1'b0;
        sram_writes[l][bank]++;
        live_bank[l][write_path] = bank;
      end
    endfunction

    traffic_t traffic[LANES];
    frames_t frames[LANES];
    int lane_paths[LANES][$];
    int drop_paths[LANES][$];   // disabled paths that random traffic also visits
    int drop_percent = 0;
    int hold_path[LANES];
    bit lane_hold[LANES];
    int random_idle_percent = 15;

    int workload_index[LANES];
    int workload_left[LANES];
    int workload_path[LANES];
    int line_phase[LANES];
    int line_words = 8;
    int recent[LANES][6];
    int sparse_wait[LANES];
    int sparse_left[LANES];
    int sparse_path[LANES];

    slot_t directed[LANES][$];
    context_t slot_context;
    context_t slot_mask;

    function automatic void stop_traffic();
      for (int l = 0; l < LANES; l++) begin
        traffic[l] = TRAFFIC_NONE;
        directed[l] = {};
        drop_paths[l] = {};
      end
    endfunction

    // Paths split into eight slices so that paths one bit apart, in the entry or in the group of 32 of
    // the lane tables, always fall in different slices.
    function automatic int slice_of(int p);
      logic [7:0] b;
      b = 8'(p);
      return int'({b[2] ^ b[4] ^ b[5] ^ b[6], b[1] ^ b[3] ^ b[5] ^ b[6], b[0] ^ b[3] ^ b[4] ^ b[6] ^ b[7]});
    endfunction

    function automatic void shuffle(ref int paths[$]);
      int other;
      int value;
      for (int i = paths.size() - 1; i > 0; i--) begin
        other = random_range(0, i);
        value = paths[i];
        paths[i] = paths[other];
        paths[other] = value;
      end
    endfunction

    // Eight data bytes with escapes on bytes 1, 4 and 6 fill exactly three words with the opening flag,
    // and each of these words pushes one output word.
    function automatic void add_workload_frame(int l, int p);
      logic [7:0] frame[$];
      logic [7:0] fcs[$];
      logic [7:0] body[8];
      bit good;
      do begin
        frame = {};
        for (int i = 0; i < 4; i++)
          frame.push_back(8'(random32()));
        fcs_bytes(frame, sources[l][p].crc32, fcs);
        foreach (fcs[i])
          frame.push_back(fcs[i]);
        good = (frame.size() == 8);
        for (int i = 0; i < frame.size(); i++) begin
          if (i == 1 || i == 4 || i == 6)
            good = good && (frame[i] != 8'h5E);
          else
            good = good && (frame[i] != FLAG) && (frame[i] != ESCAPE);
        end
      end while (!good);
      frame = frame[0:3];
      sources[l][p].add_frame(frame, 1, 0, 0, 64'h52);
    endfunction

    function automatic logic [63:0] random_escapes(int percent);
      logic [63:0] mask;
      for (int i = 0; i < 64; i++)
        mask[i] = chance(percent);
      return mask;
    endfunction

    function automatic void add_random_frame(int l, int p, int length, bit with_fcs, bit bad_fcs, bit aborted,
                                             int escape_percent);
      logic [7:0] frame[$];
      int fcs_length;
      fcs_length = with_fcs ? (sources[l][p].crc32 ? 4 : 2) : 0;
      frame = {};
      for (int i = 0; i < length - fcs_length; i++)
        frame.push_back(chance(8) ? (chance(50) ? FLAG : ESCAPE) : 8'(random32()));
      sources[l][p].add_frame(frame, with_fcs, bad_fcs, aborted, random_escapes(escape_percent));
    endfunction

    function automatic void fill_frames(int l, int p);
      int kind;
      int maximum;
      int escape_percent;
      escape_percent = random_range(0, 3) * 10;
      case (frames[l])
        FRAMES_WORKLOAD:
          add_workload_frame(l, p);
        FRAMES_LONG: begin
          add_random_frame(l, p, random_range(14, 72), 1, chance(10), 0, escape_percent);
          if (chance(20))
            sources[l][p].add_flags(1);
        end
        FRAMES_SHORT:
          add_random_frame(l, p, random_range(1, 12), 1, chance(20), 0, escape_percent);
        FRAMES_TINY:
          add_random_frame(l, p, random_range(1, 6), 0, 0, chance(10), 0);
        default: begin
          kind = random_range(0, 99);
          maximum = int'(settings[l].max_length[models[l][p].max_select]);
          if (kind < 45)
            add_random_frame(l, p, random_range(6, 40), 1, 0, 0, escape_percent);
          else if (kind < 55)
            add_random_frame(l, p, random_range(6, 40), 1, 1, 0, escape_percent);
          else if (kind < 65)
            add_random_frame(l, p, random_range(0, 30), 0, 0, 1, escape_percent);
          else if (kind < 80) begin
            case (random_range(0, 2))
              0: add_random_frame(l, p, 1, 0, 0, 0, escape_percent);
              1: add_random_frame(l, p, 5, 0, 0, 0, escape_percent);
              default: add_random_frame(l, p, 10, 1, chance(30), 0, escape_percent);
            endcase
          end else if (kind < 88 && maximum < 200)
            add_random_frame(l, p, maximum + random_range(1, 12), 1, 0, 0, escape_percent);
          else
            add_random_frame(l, p, 4 * random_range(2, 10), 1, 0, 0, escape_percent);
          if (chance(25))
            sources[l][p].add_flags(random_range(1, 3));
          if (chance(5))
            sources[l][p].bytes.push_back(ESCAPE);
        end
      endcase
    endfunction

    function automatic int pick_path(int l);
      int p;
      if (lane_paths[l].size() == 0)
        return -1;
      for (int attempt = 0; attempt < 8; attempt++) begin
        p = lane_paths[l][random_range(0, lane_paths[l].size() - 1)];
        if (p != hold_path[l])
          return p;
      end
      return -1;
    endfunction

    function automatic void traffic_word(int l, output bit valid, output int path);
      int candidate;
      valid = 0;
      path = -1;
      case (traffic[l])
        TRAFFIC_WORKLOAD: begin
          if (workload_left[l] == 0) begin
            for (int attempt = 0; attempt < lane_paths[l].size(); attempt++) begin
              workload_index[l] = (workload_index[l] + 1) % lane_paths[l].size();
              if (lane_paths[l][workload_index[l]] != hold_path[l])
                break;
            end
            workload_path[l] = lane_paths[l][workload_index[l]];
            workload_left[l] = 3;
            sources[l][workload_path[l]].bytes = {};
            add_workload_frame(l, workload_path[l]);
          end
          workload_left[l]--;
          path = workload_path[l];
        end
        TRAFFIC_LINE: begin
          line_phase[l] = (line_phase[l] + 1) % 9;
          if (line_phase[l] < line_words)
            path = pick_path(l);
        end
        TRAFFIC_RANDOM: begin
          if (!chance(random_idle_percent)) begin
            candidate = recent[l][random_range(0, 5)];
            if (drop_paths[l].size() > 0 && chance(drop_percent))
              path = drop_paths[l][random_range(0, drop_paths[l].size() - 1)];
            else if (chance(50) && candidate >= 0 && candidate != hold_path[l])
              path = candidate;
            else
              path = pick_path(l);
          end
          for (int k = 5; k > 0; k--)
            recent[l][k] = recent[l][k-1];
          recent[l][0] = path;
        end
        TRAFFIC_SPARSE: begin
          if (sparse_left[l] > 0) begin
            sparse_left[l]--;
            path = sparse_path[l];
          end else if (sparse_wait[l] > 0) begin
            sparse_wait[l]--;
          end else begin
            sparse_wait[l] = random_range(8, 60);
            sparse_left[l] = random_range(0, 3);
            sparse_path[l] = pick_path(l);
            path = sparse_path[l];
          end
        end
        default: ;
      endcase
      if (path >= 0) begin
        valid = 1;
        while (sources[l][path].bytes.size() < 4)
          fill_frames(l, path);
      end
    endfunction

    // Frame structure as the packet buffer sees it, independent of the model.
    function automatic void frame_check(int l, out_word_t got);
      int p;
      p = int'(got.path);
      if (got.sop !== !in_frame[l][p])
        fail($sformatf("lane %0d path %0d: sop %0d inside frame %0d", l, p, got.sop, in_frame[l][p]));
      if (!got.eop && (got.bytes != 4 || got.status != 0))
        fail($sformatf("lane %0d path %0d: word before the end with %s", l, p, word_text(got)));
      if (got.bytes > 4)
        fail($sformatf("lane %0d path %0d: %0d bytes", l, p, got.bytes));
      for (int i = int'(got.bytes); i < 4; i++)
        if (got.data[31 - 8 * i -: 8] != 8'h00)
          fail($sformatf("lane %0d path %0d: unused byte not zero in %s", l, p, word_text(got)));
      in_frame[l][p] = !got.eop;
    endfunction

    function automatic int setting_value(int l, int index);
      case (index)
        0: return int'(settings[l].enable);
        1: return int'(settings[l].min_length);
        default: return int'(settings[l].max_length[index-2]);
      endcase
    endfunction

    function automatic int unsigned counter_value(int l, int index);
      case (index)
        0: return count_good[l];
        1: return count_fcs[l];
        2: return count_abort[l];
        3: return count_length[l];
        default: return count_overflow[l];
      endcase
    endfunction

    // DIRECTED WORDS
    function automatic void send(int l, int p, logic [31:0] plain);
      slot_t slot;
      slot.kind = SLOT_WORD;
      slot.path = 8'(p);
      slot.data = plain;
      directed[l].push_back(slot);
    endfunction

    function automatic void send_idle(int l, int count);
      slot_t slot;
      slot.kind = SLOT_IDLE;
      slot.path = 0;
      slot.data = 0;
      repeat (count)
        directed[l].push_back(slot);
    endfunction

    function automatic void send_slot(int l, slot_kind_t kind, int p, logic [31:0] data);
      slot_t slot;
      slot.kind = kind;
      slot.path = 8'(p);
      slot.data = data;
      directed[l].push_back(slot);
    endfunction

    // Whole frames of the path's source as directed words, for tests that place every word.
    function automatic void send_frames(int l, int p, int words);
      repeat (words) begin
        while (sources[l][p].bytes.size() < 4)
          fill_frames(l, p);
        send_slot(l, SLOT_RAW, p, sources[l][p].take_word());
      end
    endfunction

    function automatic void use_paths(int l, int paths[$], traffic_t kind, frames_t style);
      lane_paths[l] = paths;
      drop_paths[l] = {};
      traffic[l] = kind;
      frames[l] = style;
      hold_path[l] = -1;
      lane_hold[l] = 0;
    endfunction

    function automatic void spread_paths(int l, int count, int offset, output int paths[$]);
      paths = {};
      for (int i = 0; i < count; i++)
        paths.push_back((offset + 37 * i + 11 * l) % PATHS);
    endfunction

    // MODEL CHECK
    // Hand-made frames against the model, before any traffic, so a fault of the model shows by itself.
    function automatic void model_expect(string what, out_word_t pushes[$], out_word_t wanted[$]);
      if (pushes.size() != wanted.size()) begin
        fail($sformatf("model check %s: %0d words, expected %0d", what, pushes.size(), wanted.size()));
        return;
      end
      foreach (pushes[i])
        if (pushes[i] !== wanted[i])
          fail($sformatf("model check %s: word %0d is %s, expected %s", what, i, word_text(pushes[i]),
                         word_text(wanted[i])));
    endfunction

    function automatic void model_check();
      prx_path_model path;
      prx_line_source line;
      lane_settings_t lane;
      out_word_t pushes[$];
      out_word_t all[$];
      out_word_t none[$];
      logic [7:0] frame[$];
      logic [7:0] fcs[$];
      logic [31:0] crc;

      lane = settings_reset();

      // residues
      frame = {8'h01, 8'h02, 8'h03, 8'h04, 8'h05};
      fcs_bytes(frame, 1, fcs);
      crc = crc_start(1);
      foreach (frame[i])
        crc = crc_byte(crc, frame[i], 1);
      foreach (fcs[i])
        crc = crc_byte(crc, fcs[i], 1);
      if (crc != CRC32_RESIDUE)
        fail($sformatf("model check: CRC-32 residue %08h", crc));
      fcs_bytes(frame, 0, fcs);
      crc = crc_start(0);
      foreach (frame[i])
        crc = crc_byte(crc, frame[i], 0);
      foreach (fcs[i])
        crc = crc_byte(crc, fcs[i], 0);
      if (crc[15:0] != CRC16_RESIDUE[15:0])
        fail($sformatf("model check: CRC-16 residue %04h", crc[15:0]));

      // CRC-32 frame of eight bytes; the full word that ends with the flag carries the end
      path = new(3);
      path.configure(5'b10001, pushes);
      frame = {8'h11, 8'h22, 8'h33, 8'h44};
      fcs_bytes(frame, 1, fcs);
      path.word({FLAG, 8'h11, 8'h22, 8'h33}, lane, pushes);
      model_expect("crc32 first word", pushes, none);
      path.word({8'h44, fcs[0], fcs[1], fcs[2]}, lane, pushes);
      model_expect("crc32 second word", pushes, {make_word(3, 32'h11223344, 4, 1, 0, 0)});
      path.word({fcs[3], FLAG, FLAG, FLAG}, lane, pushes);
      model_expect("crc32 end", pushes, {make_word(3, {fcs[0], fcs[1], fcs[2], fcs[3]}, 4, 0, 1, 3'b000)});

      // the same frame with the closing flag one word later ends with a zero-byte word
      path.word({FLAG, 8'h11, 8'h22, 8'h33}, lane, pushes);
      path.word({8'h44, fcs[0], fcs[1], fcs[2]}, lane, pushes);
      path.word({fcs[3], 8'h7D, 8'h5E, 8'h00}, lane, pushes);
      model_expect("data after full word", pushes, {make_word(3, {fcs[0], fcs[1], fcs[2], fcs[3]}, 4, 0, 0, 0)});
      path.word({FLAG, FLAG, FLAG, FLAG}, lane, pushes);
      model_expect("bad fcs end", pushes, {make_word(3, 32'h7E000000, 2, 0, 1, 3'b001)});

      // CRC-16 frame of three bytes is below the minimum of four
      path = new(9);
      path.configure(5'b10000, pushes);
      frame = {8'hA5};
      fcs_bytes(frame, 0, fcs);
      path.word({FLAG, 8'hA5, fcs[0], fcs[1]}, lane, pushes);
      path.word({FLAG, FLAG, FLAG, FLAG}, lane, pushes);
      model_expect("crc16 runt", pushes, {make_word(9, {8'hA5, fcs[0], fcs[1], 8'h00}, 3, 1, 1, 3'b100)});

      // two pushes from one word: end of the frame in progress, then a frame between two flags
      path.word({FLAG, 8'h01, 8'h02, 8'h03}, lane, pushes);
      path.word({8'h04, 8'h05, FLAG, 8'h06}, lane, pushes);
      model_expect("word and end", pushes, {make_word(9, 32'h01020304, 4, 1, 0, 0),
                                            make_word(9, 32'h05000000, 1, 0, 1, 3'b001)});
      path.word({FLAG, 8'h07, FLAG, FLAG}, lane, pushes);
      model_expect("two ends", pushes, {make_word(9, 32'h06000000, 1, 1, 1, 3'b101),
                                        make_word(9, 32'h07000000, 1, 1, 1, 3'b101)});

      // escape split across words, 7D 7D, and an abort
      path.word({8'h01, 8'h7D, 8'h7D, 8'h7D}, lane, pushes);
      model_expect("escapes", pushes, none);
      path.word({8'h5E, 8'h7D, FLAG, 8'h02}, lane, pushes);
      model_expect("abort", pushes, {make_word(9, 32'h015D7E00, 3, 1, 1, 3'b010)});

      // start pending across words (x 7E a b, then c d e f)
      path.word({8'h99, FLAG, 8'hAA, 8'hBB}, lane, pushes);
      path.word({8'hCC, 8'hDD, 8'hEE, 8'hFF}, lane, pushes);
      model_expect("start pending", pushes, {make_word(9, 32'hAABBCCDD, 4, 1, 0, 0)});

      // over the maximum: the bytes of the word are dropped and the flag in it ends the hunt
      lane.max_length[0] = 14'd10;
      path.word({8'h01, 8'h02, 8'h03, 8'h04}, lane, pushes);
      model_expect("up to the maximum", pushes, {make_word(9, 32'hEEFF0102, 4, 0, 0, 0)});
      path.word({8'h05, 8'h06, FLAG, 8'h07}, lane, pushes);
      model_expect("over the maximum", pushes, {make_word(9, 32'h03040000, 2, 0, 1, 3'b100)});
      path.word({FLAG, FLAG, FLAG, FLAG}, lane, pushes);
      model_expect("after the maximum", pushes, {make_word(9, 32'h07000000, 1, 1, 1, 3'b101)});
      lane = settings_reset();

      // configuration write after a start word ends the frame with an abort
      path.word({FLAG, 8'h01, 8'h02, 8'h03}, lane, pushes);
      path.word({8'h04, 8'h05, 8'h06, 8'h07}, lane, pushes);
      path.configure(5'b10000, pushes);
      model_expect("configuration abort", pushes, {make_word(9, 32'h0, 0, 0, 1, 3'b010)});

      // overflow owes an abort, pushed ahead of the next word
      path.word({FLAG, 8'h01, 8'h02, 8'h03}, lane, pushes);
      path.word({8'h04, 8'h05, 8'h06, 8'h07}, lane, pushes);
      path.word({8'h08, 8'h09, FLAG, 8'h0A}, lane, pushes);
      path.overflow();
      path.word({8'h0B, FLAG, 8'h01, 8'h02}, lane, pushes);
      model_expect("owed abort", pushes, {make_word(9, 32'h0, 0, 0, 1, 3'b010)});

      // descrambler round trip with a good CRC-32 frame
      path = new(5);
      line = new();
      path.configure(5'b10011, pushes);
      line.restart(1, 1);
      line.add_flags(7);
      frame = {8'h7E, 8'h7D, 8'h00, 8'hFF, 8'h20, 8'h5E, 8'h5D, 8'h12, 8'h34, 8'h56, 8'h78, 8'h9A};
      line.add_frame(frame, 1, 0, 0, 64'h0);
      line.add_flags(4);
      all = {};
      while (line.bytes.size() >= 4) begin
        path.word(line.take_word(), lane, pushes);
        foreach (pushes[i])
          all.push_back(pushes[i]);
      end
      if (all.size() != 4 || !all[3].eop || all[3].status != 3'b000 || all[0].data != 32'h7E7D00FF)
        fail($sformatf("model check: scrambled frame gave %0d words", all.size()));
    endfunction

    function new();
      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < PATHS; p++) begin
          models[l][p] = new(p);
          sources[l][p] = new();
        end
        traffic[l] = TRAFFIC_NONE;
        frames[l] = FRAMES_LONG;
        lane_paths[l] = {};
        hold_path[l] = -1;
        lane_hold[l] = 0;
        workload_index[l] = 0;
        workload_left[l] = 0;
        workload_path[l] = 0;
        line_phase[l] = 0;
        sparse_wait[l] = 0;
        sparse_left[l] = 0;
        sparse_path[l] = 0;
        words_in[l] = 0;
        words_accepted[l] = 0;
        words_dropped[l] = 0;
        words_out[l] = 0;
        last_input[l] = 0;
        first_accepted[l] = -1;
        last_accepted[l] = -1;
        directed[l] = {};
        for (int k = 0; k < 6; k++) begin
          recent[l][k] = -1;
          tag_valid[l][k] = 0;
          tag_word_path[l][k] = 0;
        end
        for (int bank = 0; bank < 2; bank++) begin
          sram_reads[l][bank] = 0;
          sram_writes[l][bank] = 0;
        end
        expected[l] = {};
        last_seen[l] = '0;
        for (int p = 0; p < PATHS; p++)
          in_frame[l][p] = 0;
      end
      reset_scoreboard();
    endfunction

    // DRIVER
    // Inputs change at the falling edge, so the word of cycle n is taken at rising edge n + 1.
    function automatic void drive_lane(int l, output bit valid, output int path, output logic [31:0] data);
      slot_t slot;
      out_word_t pushes[$];
      valid = 0;
      path = 0;
      data = 32'h0;
      for (int k = 5; k > 0; k--) begin
        tag_valid[l][k] = tag_valid[l][k-1];
        tag_word_path[l][k] = tag_word_path[l][k-1];
      end
      tag_valid[l][0] = 0;

      if (lane_hold[l]) begin
        valid = 0;
      end else if (directed[l].size() > 0) begin
        slot = directed[l].pop_front();
        path = int'(slot.path);
        case (slot.kind)
          SLOT_WORD: begin
            valid = 1;
            data = sources[l][path].scramble_word(slot.data);
          end
          SLOT_RAW: begin
            valid = 1;
            data = slot.data;
          end
          SLOT_CONFIG:
            lane_command(l, path, slot.data[4:0], cycle, 1);
          SLOT_READ: begin
            slot_context = models[l][path].context_value();
            slot_mask = models[l][path].context_mask();
            models[l][path].read(pushes);
            accept(l, path, pushes, cycle, 1);
          end
          default: ;
        endcase
      end else begin
        traffic_word(l, valid, path);
        if (valid)
          data = sources[l][path].take_word();
      end
      if (valid)
        lane_word(l, path, data, cycle);

      // TAG of the word driven in cycle n runs in cycle n + 1, and its WB in cycle n + 5
      count_banks(l, tag_valid[l][1], tag_word_path[l][1], tag_valid[l][5], tag_word_path[l][5]);
    endfunction

    // MONITOR
    function automatic void observe_lane(int l, logic valid, out_word_t got);
      expect_t head;
      int latency;
      if (!check_enable)
        return;
      if (grace_until >= 0 && cycle >= grace_until) begin
        expected[l] = {};
        for (int p = 0; p < PATHS; p++)
          in_frame[l][p] = 0;
      end
      if (valid === 1'b1) begin
        words_out[l]++;
        if (expected[l].size() == 0) begin
          fail($sformatf("lane %0d: unexpected word %s", l, word_text(got)));
        end else begin
          head = expected[l].pop_front();
          latency = int'(cycle - head.in_cycle);
          if (got !== head.word) begin
            fail($sformatf("lane %0d: expected %s, got %s (input cycle %0d)", l, word_text(head.word),
                           word_text(got), head.in_cycle));
          end else if (head.timed) begin
            assert (latency <= 10)
            else $error("lane %0d path %0d: latency %0d cycles", l, got.path, latency);
            if (cycle != head.out_cycle)
              fail($sformatf("lane %0d path %0d: word out at cycle %0d, expected at %0d", l, got.path, cycle,
                             head.out_cycle));
            if (latency > max_latency)
              max_latency = latency;
          end
        end
        frame_check(l, got);
      end else if (valid !== 1'b0) begin
        fail($sformatf("lane %0d: pkt_valid is %b", l, valid));
      end else if (cycle > hold_check_after && core_up && got !== last_seen[l]) begin
        fail($sformatf("lane %0d: pkt_ fields changed while pkt_valid is low, %s after %s", l, word_text(got),
                       word_text(last_seen[l])));
      end
      last_seen[l] = got;
      if (grace_until < 0 && expected[l].size() > 0 && expected[l][0].timed && cycle > expected[l][0].out_cycle) begin
        fail($sformatf("lane %0d: missing word %s, due at cycle %0d", l, word_text(expected[l][0].word),
                       expected[l][0].out_cycle));
        void'(expected[l].pop_front());
      end
    endfunction

    function automatic void end_observe();
      if (grace_until >= 0 && cycle >= grace_until)
        grace_until = -1;
    endfunction
  endclass

endpackage

module prx_tb;
  import prx_pkg::*;
  import prx_model_pkg::*;
  import prx_tb_pkg::*;

  localparam int SCAN_CHAINS = 2 * LANES + 2;

  // APB MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST_MAP = 12'h008;
  localparam logic [11:0] ADDR_TARGET = 12'h010;
  localparam logic [11:0] ADDR_WDATA = 12'h014;
  localparam logic [11:0] ADDR_OP = 12'h018;
  localparam logic [11:0] ADDR_RESULT0 = 12'h020;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_ERROR = 2;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_FAIL = 5;

  // Configuration write data: bit 0 crc32, bit 1 descramble, 3:2 max_select, bit 4 enable
  localparam logic [4:0] CONFIG_CRC32_SCRAMBLED = 5'b10011;
  localparam logic [4:0] CONFIG_CRC16_PLAIN = 5'b10000;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [LANES-1:0] lane_valid = '0;
  logic [32*LANES-1:0] lane_data = '0;
  logic [8*LANES-1:0] lane_path = '0;
  logic [LANES-1:0] pkt_valid;
  logic [32*LANES-1:0] pkt_data;
  logic [8*LANES-1:0] pkt_path;
  logic [LANES-1:0] pkt_sop;
  logic [LANES-1:0] pkt_eop;
  logic [3*LANES-1:0] pkt_bytes;
  logic [3*LANES-1:0] pkt_status;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] test_scan_in = '0;
  logic [SCAN_CHAINS-1:0] test_scan_out;
  logic test_bist_en = 1'b0;
  logic test_bist_done;
  logic test_bist_fail;

  prx dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_path(lane_path),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .pkt_path(pkt_path),
    .pkt_sop(pkt_sop),
    .pkt_eop(pkt_eop),
    .pkt_bytes(pkt_bytes),
    .pkt_status(pkt_status),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .test_bist_en(test_bist_en),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail)
  );

  // CLOCKS
  // Both phases are whole picoseconds, so at 625 ps the clock is 312 ps low and 313 ps high instead of
  // 626 ps from two rounded halves, and every falling edge lies exactly at cycle times the period.
  int period_ps = period_ps_from_plusargs();
  real period_ns = real'(period_ps) / 1000.0;
  longint cycle = 0;

  initial begin
    int low_ps;
    int high_ps;
    low_ps = period_ps / 2;
    high_ps = period_ps - low_ps;
    $display("CLOCK clk period %0d ps, low %0d ps, high %0d ps", period_ps, low_ps, high_ps);
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // Time of a falling edge in ns, printed exactly from whole picoseconds
  function automatic string cycle_ns(longint cycles);
    longint picoseconds;
    picoseconds = cycles * longint'(period_ps);
    return $sformatf("%0d.%03d", picoseconds / 1000, picoseconds % 1000);
  endfunction

  // 4.0 ns with a 1.3 ns offset, so the two clocks never share an edge pattern
  initial begin
    #1.3;
    forever begin
      #2.0;
      apb_pclk = ~apb_pclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  prx_bench sb;

  // DRIVER
  always @(negedge clk) begin
    bit valid;
    int path;
    logic [31:0] data;
    if (sb != null) begin
      sb.cycle = cycle;
      for (int l = 0; l < LANES; l++) begin
        sb.drive_lane(l, valid, path, data);
        lane_valid[l] = valid;
        lane_data[32*l +: 32] = valid ? data : sb.random32();
        lane_path[8*l +: 8] = valid ? 8'(path) : 8'(sb.random32());
      end
    end
  end

  // MONITOR
  always @(negedge clk) begin
    out_word_t got;
    if (sb != null) begin
      sb.cycle = cycle;
      for (int l = 0; l < LANES; l++) begin
        got.path = pkt_path[8*l +: 8];
        got.data = pkt_data[32*l +: 32];
        got.bytes = pkt_bytes[3*l +: 3];
        got.sop = pkt_sop[l];
        got.eop = pkt_eop[l];
        got.status = pkt_status[3*l +: 3];
        sb.observe_lane(l, pkt_valid[l], got);
      end
      sb.end_observe();

      // BIST outputs stay low outside BIST
      if (sb.check_enable && sb.core_up && !sb.bist_on && (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0))
        sb.fail($sformatf("test_bist_done %b, test_bist_fail %b outside BIST", test_bist_done, test_bist_fail));
    end
  end
  string test_name = "workload";

  // APB ENGINE
  // Every APB access runs in this one process, and the test tasks post requests to it. That keeps the
  // simulator from copying the bus sequence into each call site.
  typedef enum logic [1:0] {
    REQUEST_TRANSFER,
    REQUEST_START,
    REQUEST_WAIT,
    REQUEST_COMMAND
  } request_kind_t;

  typedef struct packed {
    request_kind_t kind;
    logic write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [3:0] strobe;
    logic [2:0] op;
  } request_t;

  request_t requests[$];
  int requests_issued = 0;
  int requests_done = 0;
  logic [31:0] reply_rdata = '0;
  bit reply_slverr = 0;
  logic [127:0] reply_result = '0;
  logic [31:0] reply_status = '0;

  function automatic logic [11:0] result_address(int index);
    return ADDR_RESULT0 + 12'(4 * index);
  endfunction

  // APB TIMING
  // Every transfer has exactly one wait state. Only a transfer that starts while the APB side is in reset,
  // or within the settle time after it, may wait longer.
  localparam int APB_SETTLE = 40;
  longint apb_cycle = 0;
  longint apb_released = 0;
  int apb_wait_histogram[4];

  always @(posedge apb_pclk)
    apb_cycle <= apb_cycle + 1;

  always @(posedge apb_presetn)
    apb_released = apb_cycle;

  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata, output bit slverr);
    int waited;
    bit settled;
    @(negedge apb_pclk);
    settled = apb_presetn === 1'b1 && apb_cycle - apb_released > APB_SETTLE;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = write ? strobe : 4'h0;
    @(negedge apb_pclk);
    apb_penable = 1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 400) begin
      @(negedge apb_pclk);
      waited++;
    end
    if (waited >= 400)
      sb.fail($sformatf("APB transfer at %03h never completed", address));
    else if (settled && waited != 1)
      sb.fail($sformatf("APB transfer at %03h had %0d wait states, expected one", address, waited));
    if (settled)
      apb_wait_histogram[waited > 3 ? 3 : waited]++;
    rdata = apb_prdata;
    slverr = (apb_pslverr === 1'b1);
    @(posedge apb_pclk);
    #0.2;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Copies of CMD_TARGET and CMD_WDATA as last written, so a command rewrites only what changed
  logic [31:0] target_written = '0;
  logic [31:0] wdata_written = '0;
  bit target_known = 0;
  bit wdata_known = 0;

  always @(negedge apb_presetn) begin
    target_known = 0;
    wdata_known = 0;
  end

  initial begin
    request_t request;
    logic [31:0] rdata;
    bit slverr;
    int polls;
    forever begin
      wait (requests.size() > 0);
      request = requests.pop_front();
      slverr = 0;
      if (request.kind == REQUEST_TRANSFER) begin
        bus_transfer(request.write, request.address, request.wdata, request.strobe, rdata, slverr);
        reply_rdata = rdata;
        reply_slverr = slverr;
        if (request.write && request.address == ADDR_TARGET) begin
          target_written = request.wdata;
          target_known = request.strobe == 4'hF && !slverr;
        end
        if (request.write && request.address == ADDR_WDATA) begin
          wdata_written = request.wdata;
          wdata_known = request.strobe == 4'hF && !slverr;
        end
      end
      if (request.kind == REQUEST_START || request.kind == REQUEST_COMMAND) begin
        if (!target_known || target_written !== {20'h0, request.address}) begin
          bus_transfer(1, ADDR_TARGET, {20'h0, request.address}, 4'hF, rdata, slverr);
          target_written = {20'h0, request.address};
          target_known = !slverr && apb_presetn === 1'b1;
        end
        if (!wdata_known || wdata_written !== request.wdata) begin
          bus_transfer(1, ADDR_WDATA, request.wdata, 4'hF, rdata, slverr);
          wdata_written = request.wdata;
          wdata_known = !slverr && apb_presetn === 1'b1;
        end
        bus_transfer(1, ADDR_OP, {29'h0, request.op}, 4'hF, rdata, slverr);
        reply_slverr = slverr;
      end
      if (request.kind == REQUEST_WAIT || (request.kind == REQUEST_COMMAND && !reply_slverr)) begin
        polls = 0;
        do begin
          bus_transfer(0, ADDR_STATUS, 0, 0, rdata, slverr);
          polls++;
        end while (rdata[STATUS_BUSY] && polls < 300);
        if (rdata[STATUS_BUSY])
          sb.fail("command never completed");
        reply_status = rdata;
        reply_result = '0;
        if (request.kind == REQUEST_COMMAND && request.op == OP_PATH_READ) begin
          for (int i = 0; i < 4; i++) begin
            bus_transfer(0, result_address(i), 0, 0, rdata, slverr);
            reply_result[32*i +: 32] = rdata;
          end
        end else if (request.kind == REQUEST_COMMAND && request.op != OP_PATH_WRITE
                     && request.op != OP_SETTING_WRITE) begin
          bus_transfer(0, ADDR_RESULT0, 0, 0, rdata, slverr);
          reply_result[31:0] = rdata;
        end
      end
      requests_done++;
    end
  end

  task automatic post(request_kind_t kind, bit write, logic [11:0] address, logic [31:0] wdata, logic [3:0] strobe,
                      logic [2:0] op);
    request_t request;
    int ticket;
    request.kind = kind;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.strobe = strobe;
    request.op = op;
    requests.push_back(request);
    requests_issued++;
    ticket = requests_issued;
    wait (requests_done >= ticket);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata, output bit slverr);
    post(REQUEST_TRANSFER, write, address, wdata, strobe, 0);
    rdata = reply_rdata;
    slverr = reply_slverr;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    post(REQUEST_TRANSFER, 1, address, wdata, 4'hF, 0);
    if (reply_slverr)
      sb.fail($sformatf("APB write %03h = %08h ended with PSLVERR", address, wdata));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    post(REQUEST_TRANSFER, 0, address, 0, 0, 0);
    rdata = reply_rdata;
    if (reply_slverr)
      sb.fail($sformatf("APB read %03h ended with PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    post(REQUEST_TRANSFER, 0, address, 0, 0, 0);
    if (reply_slverr || (reply_rdata & mask) !== (value & mask))
      sb.fail($sformatf("%s: read %08h, expected %08h (mask %08h)", what, reply_rdata, value, mask));
  endtask

  // COMMANDS
  task automatic command_start(input logic [2:0] op, input int lane, input int index, input logic [31:0] wdata,
                               output bit slverr);
    post(REQUEST_START, 1, {4'(lane), 8'(index)}, wdata, 4'hF, op);
    slverr = reply_slverr;
  endtask

  task automatic command_wait(output logic [31:0] status);
    post(REQUEST_WAIT, 0, 0, 0, 0, 0);
    status = reply_status;
  endtask

  task automatic command(input logic [2:0] op, input int lane, input int index, input logic [31:0] wdata,
                         output logic [127:0] result, output bit error);
    post(REQUEST_COMMAND, 1, {4'(lane), 8'(index)}, wdata, 4'hF, op);
    if (reply_slverr)
      sb.fail($sformatf("command %0d lane %0d index %0d refused with PSLVERR", op, lane, index));
    error = reply_status[STATUS_ERROR];
    result = reply_result;
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Hold the lane for two falling edges, so the driver has sent its last word before the model moves on.
  task automatic hold_lane(int l);
    sb.lane_hold[l] = 1;
    wait_cycles(2);
  endtask

  task automatic quiesce_lane(int l);
    int waited;
    waited = 0;
    while (sb.directed[l].size() > 0 && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    hold_lane(l);
    waited = 0;
    while ((sb.expected[l].size() > 0 || cycle - sb.last_input[l] < 12) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 3000)
      sb.fail($sformatf("lane %0d never drained", l));
  endtask

  task automatic drain_all();
    for (int l = 0; l < LANES; l++)
      quiesce_lane(l);
    for (int l = 0; l < LANES; l++)
      sb.lane_hold[l] = 0;
  endtask

  task automatic configure(int l, int p, logic [4:0] wdata);
    logic [127:0] result;
    bit error;
    bit held;
    held = sb.lane_hold[l];
    hold_lane(l);
    sb.lane_command(l, p, wdata, cycle, 0);
    command(OP_PATH_WRITE, l, p, {27'h0, wdata}, result, error);
    if (error)
      sb.fail($sformatf("configuration of lane %0d path %0d set the error bit", l, p));
    sb.lane_hold[l] = held;
  endtask

  // Configuration writes back to back on a held lane. The next target is written while the command in
  // flight is still busy, which leaves that command unchanged.
  task automatic configure_paths(int l, int paths[$], logic [4:0] wdata);
    logic [31:0] status;
    logic [31:0] read_data;
    bit refused;
    bit held;
    held = sb.lane_hold[l];
    hold_lane(l);
    apb_write(ADDR_WDATA, {27'h0, wdata});
    apb_write(ADDR_TARGET, {20'h0, 4'(l), 8'(paths[0])});
    foreach (paths[i]) begin
      sb.lane_command(l, paths[i], wdata, cycle, 0);
      apb_transfer(1, ADDR_OP, {29'h0, OP_PATH_WRITE}, 4'hF, read_data, refused);
      if (refused)
        sb.fail($sformatf("configuration of lane %0d path %0d refused", l, paths[i]));
      if (i + 1 < paths.size())
        apb_write(ADDR_TARGET, {20'h0, 4'(l), 8'(paths[i+1])});
      command_wait(status);
      if (status[STATUS_ERROR])
        sb.fail($sformatf("configuration of lane %0d path %0d set the error bit", l, paths[i]));
    end
    sb.lane_hold[l] = held;
  endtask

  task automatic configure_lane(int l, int paths[$], logic [4:0] wdata, bit random_config);
    logic [4:0] value;
    logic [31:0] bits;
    foreach (paths[i]) begin
      value = wdata;
      bits = sb.random32();
      if (random_config)
        value = {1'b1, 1'b0, bits[0], bits[1], bits[2]};
      configure(l, paths[i], value);
    end
  endtask

  task automatic set_lane(int l, int index, int value);
    logic [127:0] result;
    bit error;
    bit held;
    held = sb.lane_hold[l];
    quiesce_lane(l);
    case (index)
      0: sb.settings[l].enable = value[0];
      1: sb.settings[l].min_length = 14'(value);
      default: sb.settings[l].max_length[index-2] = 14'(value);
    endcase
    command(OP_SETTING_WRITE, l, index, value, result, error);
    if (error)
      sb.fail($sformatf("setting %0d of lane %0d set the error bit", index, l));
    sb.lane_hold[l] = held;
  endtask

  task automatic check_settings(int l);
    logic [127:0] result;
    bit error;
    bit held;
    held = sb.lane_hold[l];
    quiesce_lane(l);
    for (int index = 0; index < 6; index++) begin
      command(OP_SETTING_READ, l, index, 0, result, error);
      if (error || result[13:0] !== 14'(sb.setting_value(l, index)) || (index == 0 && result[31:1] !== '0))
        sb.fail($sformatf("lane %0d setting %0d reads %0h (error %0d), expected %0h", l, index, result[31:0], error,
                       sb.setting_value(l, index)));
    end
    sb.lane_hold[l] = held;
  endtask

  task automatic check_counters(int l, int last_index);
    logic [127:0] result;
    bit error;
    bit held;
    held = sb.lane_hold[l];
    quiesce_lane(l);
    for (int index = 0; index <= last_index; index++) begin
      command(OP_COUNTER_READ, l, index, 0, result, error);
      if (error || result[31:0] !== sb.counter_value(l, index))
        sb.fail($sformatf("lane %0d counter %0d reads %0d (error %0d), expected %0d", l, index, result[31:0], error,
                       sb.counter_value(l, index)));
    end
    sb.lane_hold[l] = held;
  endtask

  task automatic check_context(int l, int p);
    out_word_t pushes[$];
    logic [127:0] result;
    context_t value;
    context_t mask;
    bit error;
    bit held;
    held = sb.lane_hold[l];
    hold_lane(l);
    value = sb.models[l][p].context_value();
    mask = sb.models[l][p].context_mask();
    sb.models[l][p].read(pushes);
    sb.accept(l, p, pushes, cycle, 0);
    command(OP_PATH_READ, l, p, 0, result, error);
    if (error || ((result ^ value) & mask) !== '0)
      sb.fail($sformatf("lane %0d path %0d context %032h, expected %032h under mask %032h", l, p, result, value,
                     mask));
    sb.lane_hold[l] = held;
  endtask

  task automatic check_all_counters();
    for (int l = 0; l < LANES; l++)
      check_counters(l, 4);
  endtask

  // Context read of a path while the other paths of the lane keep their traffic. The path is held quiet,
  // so the slot that the command takes does not matter.
  task automatic check_context_busy(int l, int p);
    logic [127:0] result;
    context_t value;
    context_t mask;
    bit error;
    sb.hold_path[l] = p;
    wait_cycles(2);
    if (sb.models[l][p].abort_owed) begin
      sb.hold_path[l] = -1;
      return;
    end
    value = sb.models[l][p].context_value();
    mask = sb.models[l][p].context_mask();
    command(OP_PATH_READ, l, p, 0, result, error);
    if (error || ((result ^ value) & mask) !== '0)
      sb.fail($sformatf("lane %0d path %0d context %032h in traffic, expected %032h under mask %032h", l, p, result,
                     value, mask));
    sb.hold_path[l] = -1;
  endtask

  // A path command at a known slot. Words of a disabled path keep the lane from giving the command an
  // idle slot until the bench is sure that it waits there, then the slot is left and the words that
  // follow it are sent on the next cycles.
  task automatic slot_command(int l, slot_kind_t kind, int p, logic [4:0] wdata, int filler, slot_t after[$],
                              output logic [127:0] result);
    slot_t slot;
    logic [31:0] status;
    bit slverr;
    slot.kind = SLOT_WORD;
    slot.path = 8'(filler);
    slot.data = 32'h7E7E_7E7E;
    if (sb.models[l][filler].enabled)
      sb.fail($sformatf("filler path %0d of lane %0d is enabled", filler, l));
    repeat (400)
      sb.directed[l].push_back(slot);
    wait_cycles(2);
    command_start(kind == SLOT_READ ? OP_PATH_READ : OP_PATH_WRITE, l, p, {27'h0, wdata}, slverr);
    if (slverr)
      sb.fail($sformatf("path command on lane %0d path %0d refused", l, p));
    wait_cycles(60);
    sb.directed[l] = {};
    sb.send_slot(l, kind, p, {27'h0, wdata});
    foreach (after[i])
      sb.directed[l].push_back(after[i]);
    wait_directed();
    command_wait(status);
    if (status[STATUS_ERROR])
      sb.fail($sformatf("path command on lane %0d path %0d set the error bit", l, p));
    result = '0;
    if (kind == SLOT_READ) begin
      for (int i = 0; i < 4; i++) begin
        apb_read(result_address(i), rdata);
        result[32*i +: 32] = rdata;
      end
      if (((result ^ sb.slot_context) & sb.slot_mask) !== '0)
        sb.fail($sformatf("lane %0d path %0d context %032h at its slot, expected %032h under mask %032h", l, p,
                       result, sb.slot_context, sb.slot_mask));
    end
  endtask

  // Whole words of a path's frames, to follow a command slot
  function automatic void frame_slots(int l, int p, int words, ref slot_t slots[$]);
    slot_t slot;
    repeat (words) begin
      while (sb.sources[l][p].bytes.size() < 4)
        sb.fill_frames(l, p);
      slot.kind = SLOT_RAW;
      slot.path = 8'(p);
      slot.data = sb.sources[l][p].take_word();
      slots.push_back(slot);
    end
  endfunction

  function automatic int disabled_path(int l, int start);
    for (int i = 0; i < PATHS; i++)
      if (!sb.models[l][(start + i) % PATHS].enabled)
        return (start + i) % PATHS;
    return -1;
  endfunction

  // SWEEP
  // A few paths of every lane are configured while random traffic runs on the paths already configured and
  // on the disabled paths one bit away from them, which must drop. The two groups of 32 of a run differ in
  // two bits, and each pair of paths in a group complement each other, so every bit of the table index is
  // seen at both values. Over the eight runs that take part, every group of every lane is used twice.
  function automatic void sweep_paths(int slice, int l, output int paths[$]);
    int group;
    int entry;
    paths = {};
    for (int pair = 0; pair < 2; pair++) begin
      group = (slice + l) % 8 ^ (pair ? 3 : 0);
      entry = (7 * slice + 13 * l + 5 * pair + 3) % 32;
      paths.push_back(32 * group + entry);
      paths.push_back(32 * group + 31 - entry);
    end
  endfunction

  task automatic run_sweep(int slice);
    int todo[LANES][$];
    int drops[$];
    int none[$];
    int neighbour;
    logic [4:0] value;
    logic [31:0] bits;
    logic [127:0] result;
    bit error;
    slot_t after[$];
    int p;
    int l;

    sb.stop_traffic();
    drain_all();
    for (l = 0; l < LANES; l++) begin
      sweep_paths(slice, l, todo[l]);
      drops = {};
      foreach (todo[l][i])
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          neighbour = todo[l][i] ^ (1 << bit_index);
          if (!sb.models[l][neighbour].enabled)
            drops.push_back(neighbour);
        end
      sb.use_paths(l, none, TRAFFIC_RANDOM, FRAMES_RANDOM);
      sb.drop_paths[l] = drops;
      for (int k = 0; k < 6; k++)
        sb.recent[l][k] = -1;
    end
    sb.random_idle_percent = 12;
    sb.drop_percent = 30;

    // The configuration of each path lands among the words of the others. A path that an earlier test
    // left enabled may owe an end word, so its lane is held for the write.
    foreach (todo[0][i])
      for (l = 0; l < LANES; l++) begin
        p = todo[l][i];
        bits = sb.random32();
        value = {1'b1, bits[3:0]};
        if (sb.models[l][p].enabled) begin
          configure(l, p, value);
        end else begin
          sb.lane_command(l, p, value, cycle, 0);
          command(OP_PATH_WRITE, l, p, {27'h0, value}, result, error);
          if (error)
            sb.fail($sformatf("configuration of lane %0d path %0d set the error bit", l, p));
        end
        sb.lane_paths[l].push_back(p);
      end
    wait_cycles(400);

    // context reads of two lanes, under traffic and at a known slot with words right behind it
    for (int k = 0; k < 2; k++) begin
      l = (slice + 4 * k) % LANES;
      check_context_busy(l, todo[l][0]);
      after = {};
      frame_slots(l, todo[l][2], 2, after);
      frame_slots(l, todo[l][1], 2, after);
      slot_command(l, SLOT_READ, todo[l][1], 0, disabled_path(l, todo[l][0] + 1), after, result);
    end
    wait_cycles(100);
    sb.stop_traffic();
    sb.drop_percent = 0;
    drain_all();
  endtask

  // TABLE WALK
  // Every path of one lane is enabled with the descrambler on, so a word that reads the older copy of its
  // context gives other bytes. Words come every cycle and take the eight groups of the lane tables in turn,
  // which moves every path between the banks and has each word read its live bit from the table rather
  // than from the bypass of the last write.
  function automatic int walk_path(int step);
    return 32 * (step % 8) + (step / 8) % 32;
  endfunction

  task automatic run_table_walk(int l);
    int all_paths[$];
    int off_path[8];

    sb.stop_traffic();
    drain_all();
    all_paths = {};
    for (int p = 0; p < PATHS; p++)
      all_paths.push_back(p);
    configure_paths(l, all_paths, CONFIG_CRC32_SCRAMBLED);
    sb.frames[l] = FRAMES_LONG;
    sb.lane_hold[l] = 0;
    for (int step = 0; step < 4 * PATHS; step++)
      sb.send_frames(l, walk_path(step), 1);
    wait_directed();
    drain_all();

    // One path of each group is disabled. Every path then takes a word of flags, which ends its frame,
    // and a word that holds a frame of one byte, so each enable bit decides whether a word comes out.
    for (int group = 0; group < 8; group++) begin
      off_path[group] = 32 * group + (7 * l + 5 * group + 3) % 32;
      configure(l, off_path[group], {1'b0, CONFIG_CRC32_SCRAMBLED[3:0]});
    end
    sb.lane_hold[l] = 0;
    for (int step = 0; step < PATHS; step++)
      sb.send(l, walk_path(step), {FLAG, FLAG, FLAG, FLAG});
    for (int step = 0; step < PATHS; step++)
      sb.send(l, walk_path(step), {FLAG, 3'b001, 5'(step), FLAG, FLAG});
    wait_directed();
    drain_all();
  endtask

  task automatic wait_directed();
    int waited;
    waited = 0;
    for (int l = 0; l < LANES; l++)
      while (sb.directed[l].size() > 0 && waited < 20000) begin
        wait_cycles(1);
        waited++;
      end
  endtask

  // RESETS
  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 0;
    sb.stop_traffic();
    sb.core_up = 0;
    sb.grace_until = cycle + 8;
    sb.reset_scoreboard();
    wait_cycles(low_cycles);
    rst_n = 1;
    sb.hold_check_after = cycle + 40;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    wait_cycles(30);
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[STATUS_CORE_RESET] && polls < 100);
    if (status[STATUS_CORE_RESET])
      sb.fail("core_reset never cleared");
    sb.core_up = 1;
  endtask

  // TESTS
  int paths_a[$];
  int paths_b[$];
  logic [127:0] result;
  logic [31:0] status;
  logic [31:0] rdata;
  bit error;
  bit slverr;
  longint window_start;
  longint window_end;
  longint window_words[LANES];

  // A window opens on a falling edge, so its times are whole cycles at any period. The APB side can
  // leave the bench between edges, after the rising edge has already counted the next cycle.
  task automatic open_window();
    realtime now;
    now = $realtime;
    if (longint'(now * 1000.0) != cycle * longint'(period_ps))
      @(negedge clk);
    window_start = cycle;
    for (int l = 0; l < LANES; l++)
      window_words[l] = sb.words_in[l];
  endtask

  // Words that the lanes at line rate carried in the window
  task automatic report_line_rate(int first_lane, int last_lane);
    longint words;
    real per_cycle;
    for (int l = first_lane; l <= last_lane; l++) begin
      words = sb.words_in[l] - window_words[l];
      per_cycle = real'(words) / real'(window_end - window_start);
      $display("LINE lane %0d: %0d words in %0d cycles, %0.4f a cycle, %0.2f Gb/s at %0d ps", l, words,
               window_end - window_start, per_cycle, 32.0 * per_cycle / period_ns, period_ps);
    end
  endtask

  task automatic run_workload();
    real rate;
    real slowest;
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 4, 16, paths_a);
      configure_lane(l, paths_a, CONFIG_CRC32_SCRAMBLED, 0);
    end
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 4, 16, paths_a);
      sb.use_paths(l, paths_a, TRAFFIC_WORKLOAD, FRAMES_WORKLOAD);
      sb.words_accepted[l] = 0;
      sb.first_accepted[l] = -1;
    end
    wait_cycles(1800);
    sb.stop_traffic();
    drain_all();

    // every lane took a word on every cycle of its window
    slowest = 0.0;
    window_start = sb.first_accepted[0];
    window_end = sb.last_accepted[0];
    for (int l = 0; l < LANES; l++) begin
      rate = 32.0 * real'(sb.words_accepted[l]) / (real'(sb.last_accepted[l] - sb.first_accepted[l] + 1) * period_ns);
      if (l == 0 || rate < slowest)
        slowest = rate;
    end
    for (int l = 0; l < LANES; l++)
      if (sb.words_out[l] != sb.words_accepted[l] - 4)
        sb.fail($sformatf("lane %0d: %0d output words for %0d input words", l, sb.words_out[l], sb.words_accepted[l]));
    check_counters(0, 4);
    check_counters(LANES - 1, 4);
    $display("FIGURE lane_gbps %0.2f", slowest);
    $display("FIGURE latency_cycles %0d", sb.max_latency);
    $display("FIGURE workload_start_ns %s", cycle_ns(window_start));
    $display("FIGURE workload_end_ns %s", cycle_ns(window_end));
  endtask

  task automatic run_full();
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 5, 3, paths_a);
      configure_lane(l, paths_a, 0, 1);
    end
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 5, 3, paths_a);
      sb.use_paths(l, paths_a, TRAFFIC_LINE, FRAMES_LONG);
      sb.line_phase[l] = l;
    end
    open_window();
    wait_cycles(2000);
    window_end = cycle;
    report_line_rate(0, LANES - 1);
    sb.stop_traffic();
    drain_all();
    check_counters(0, 4);
    check_counters(LANES / 2, 4);
    $display("FIGURE full_start_ns %s", cycle_ns(window_start));
    $display("FIGURE full_end_ns %s", cycle_ns(window_end));
  endtask

  task automatic run_partial();
    for (int l = LANES - 2; l < LANES; l++) begin
      sb.spread_paths(l, 6, 5, paths_a);
      configure_lane(l, paths_a, 0, 1);
    end
    for (int l = LANES - 2; l < LANES; l++) begin
      sb.spread_paths(l, 6, 5, paths_a);
      sb.use_paths(l, paths_a, TRAFFIC_LINE, FRAMES_LONG);
    end
    open_window();
    wait_cycles(2000);
    window_end = cycle;
    report_line_rate(LANES - 2, LANES - 1);
    sb.stop_traffic();
    drain_all();
    check_counters(LANES - 1, 4);
    $display("FIGURE partial_start_ns %s", cycle_ns(window_start));
    $display("FIGURE partial_end_ns %s", cycle_ns(window_end));
  endtask

  task automatic run_idle();
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 1, 7, paths_a);
      configure_lane(l, paths_a, CONFIG_CRC32_SCRAMBLED, 0);
    end
    drain_all();
    open_window();
    wait_cycles(2500);
    window_end = cycle;
    for (int l = 0; l < LANES; l++)
      if (sb.words_out[l] != 0)
        sb.fail($sformatf("lane %0d: %0d output words with no input", l, sb.words_out[l]));
    $display("FIGURE idle_start_ns %s", cycle_ns(window_start));
    $display("FIGURE idle_end_ns %s", cycle_ns(window_end));

    // the lanes still work after the long idle
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 1, 7, paths_a);
      sb.send(l, paths_a[0], {FLAG, 8'h31, 8'h32, 8'h33});
      sb.send(l, paths_a[0], {8'h34, 8'h35, FLAG, FLAG});
    end
    wait_directed();
    drain_all();

    // A frame of more than 16383 bytes under a maximum of 16383 is never cut. Its length saturates,
    // which a context read shows, and it ends as a good frame.
    begin
      logic [7:0] frame[$];
      int p;
      sb.spread_paths(0, 1, 7, paths_a);
      p = paths_a[0];
      configure(0, p, 5'b11101);
      frame = {};
      repeat (16600)
        frame.push_back(8'(sb.random32()));
      sb.sources[0][p].add_frame(frame, 1, 0, 0, 64'h0);
      sb.sources[0][p].add_flags(4);
      while (sb.sources[0][p].bytes.size() % 4 != 0)
        sb.sources[0][p].add_flags(1);
      sb.send_frames(0, p, 4140);
      wait_directed();
      check_context(0, p);
      if (sb.models[0][p].length != 16383 || sb.models[0][p].hunt)
        sb.fail($sformatf("long frame: length %0d in the model", sb.models[0][p].length));
      sb.lane_hold[0] = 0;
      sb.send_frames(0, p, sb.sources[0][p].bytes.size() / 4);
      wait_directed();
      drain_all();
    end
  endtask

  task automatic run_random();
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, (l < 2) ? 10 : 4, 1, paths_a);
      configure_lane(l, paths_a, 0, 1);
      if (l % 2 == 0)
        set_lane(l, 1, 16);
      set_lane(l, 3, 40 + 4 * l);
    end
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, (l < 2) ? 10 : 4, 1, paths_a);
      paths_a.push_back((200 + l) % PATHS);   // never configured, so dropped
      sb.use_paths(l, paths_a, TRAFFIC_RANDOM, FRAMES_RANDOM);
      for (int k = 0; k < 6; k++)
        sb.recent[l][k] = -1;
    end
    wait_cycles(1500);
    sb.random_idle_percent = 2;
    wait_cycles(700);
    sb.random_idle_percent = 30;
    wait_cycles(800);
    sb.stop_traffic();
    drain_all();
    check_counters(0, 4);
    check_counters(3, 4);
    sb.spread_paths(1, 10, 1, paths_a);
    for (int i = 0; i < 3; i++)
      check_context(1, paths_a[i]);
  endtask

  task automatic run_commands();
    logic [4:0] config_value;
    int path;

    // registers
    apb_expect(ADDR_ID, {16'h5052, 8'h00, 8'(LANES)}, 32'hFFFF_00FF, "ID");
    apb_transfer(0, 12'h00C, 0, 0, rdata, slverr);
    if (!slverr || rdata !== 0)
      sb.fail($sformatf("unmapped read gave %08h, PSLVERR %0d", rdata, slverr));
    apb_transfer(0, 12'h7F0, 0, 0, rdata, slverr);
    if (!slverr || rdata !== 0)
      sb.fail($sformatf("unmapped read gave %08h, PSLVERR %0d", rdata, slverr));
    apb_transfer(1, 12'h00C, 32'hFFFF_FFFF, 4'hF, rdata, slverr);
    if (!slverr)
      sb.fail("unmapped write did not end with PSLVERR");
    apb_transfer(1, ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, rdata, slverr);
    if (slverr)
      sb.fail("write to STATUS ended with PSLVERR");
    apb_expect(ADDR_STATUS, 0, 32'h37, "STATUS after a write to it");
    apb_write(ADDR_TARGET, 32'h0);
    apb_transfer(1, ADDR_TARGET, 32'hFFFF_05FF, 4'b0010, rdata, slverr);
    apb_transfer(1, ADDR_TARGET, 32'hFFFF_FFAB, 4'b0001, rdata, slverr);
    apb_expect(ADDR_TARGET, 32'h5AB, 32'hFFF, "CMD_TARGET after byte writes");
    apb_write(ADDR_WDATA, 32'h0000_1234);
    apb_transfer(1, ADDR_WDATA, 32'h0000_5600, 4'b0010, rdata, slverr);
    apb_expect(ADDR_WDATA, 32'h5634, 32'h3FFF, "CMD_WDATA after a byte write");

    // configuration and context reads in idle slots
    sb.spread_paths(0, 3, 2, paths_a);
    configure_lane(0, paths_a, CONFIG_CRC32_SCRAMBLED, 0);
    check_context(0, paths_a[0]);
    configure(0, paths_a[1], CONFIG_CRC16_PLAIN);
    check_context(0, paths_a[1]);
    sb.use_paths(0, paths_a, TRAFFIC_RANDOM, FRAMES_RANDOM);
    for (int k = 0; k < 6; k++)
      sb.recent[0][k] = -1;
    sb.random_idle_percent = 50;
    wait_cycles(300);
    foreach (paths_a[i])
      check_context(0, paths_a[i]);
    sb.lane_hold[0] = 0;
    wait_cycles(200);
    sb.traffic[0] = TRAFFIC_NONE;
    drain_all();

    // mid-frame context and a configuration write after the start word
    path = paths_a[2];
    configure(0, path, CONFIG_CRC16_PLAIN);
    sb.send(0, path, {FLAG, 8'h41, 8'h42, 8'h43});
    sb.send(0, path, {8'h44, 8'h45, 8'h7D, 8'h7D});
    wait_directed();
    check_context(0, path);
    configure(0, path, CONFIG_CRC32_SCRAMBLED);
    drain_all();
    check_context(0, path);
    check_counters(0, 4);

    // a command while busy waits behind a lane with a word every cycle
    sb.spread_paths(2, 4, 9, paths_a);
    configure_lane(2, paths_a, CONFIG_CRC32_SCRAMBLED, 0);
    path = paths_a[3];
    sb.use_paths(2, paths_a, TRAFFIC_WORKLOAD, FRAMES_WORKLOAD);
    sb.hold_path[2] = path;
    wait_cycles(20);
    command_start(OP_PATH_READ, 2, path, 0, slverr);
    if (slverr)
      sb.fail("context read refused");
    wait_cycles(60);
    apb_expect(ADDR_STATUS, 1, 1, "busy while the lane has no idle slot");
    apb_transfer(1, ADDR_OP, OP_SETTING_READ, 4'hF, rdata, slverr);
    if (!slverr)
      sb.fail("command while busy did not end with PSLVERR");
    apb_write(ADDR_TARGET, {20'h0, 4'd2, 8'(paths_a[0])});
    apb_write(ADDR_WDATA, 32'h1F);
    apb_expect(ADDR_STATUS, 1, 1, "busy after a refused command");
    sb.slot_context = '0;
    sb.slot_mask = '1;
    sb.send_slot(2, SLOT_READ, path, 0);
    wait_directed();
    command_wait(status);
    if (status[STATUS_ERROR])
      sb.fail("context read set the error bit");
    for (int i = 0; i < 4; i++) begin
      apb_read(result_address(i), rdata);
      result[32*i +: 32] = rdata;
    end
    if (((result ^ sb.slot_context) & sb.slot_mask) !== '0)
      sb.fail($sformatf("context read in a gap gave %032h, expected %032h", result, sb.slot_context));

    // configuration write in the gap, and a word of the path on the very next cycle (descrambler on)
    command_start(OP_PATH_WRITE, 2, path, CONFIG_CRC32_SCRAMBLED, slverr);
    wait_cycles(60);
    sb.send_slot(2, SLOT_CONFIG, path, CONFIG_CRC32_SCRAMBLED);
    sb.send(2, path, {FLAG, 8'h51, 8'h52, 8'h53});
    sb.send(2, path, {8'h54, 8'h55, 8'h56, 8'h57});
    sb.send(2, path, {8'h58, 8'h59, 8'h5A, 8'h5B});
    wait_directed();
    command_wait(status);
    wait_cycles(30);

    // the same again in mid-frame, so the abort end word has a known place in the lane's order
    command_start(OP_PATH_WRITE, 2, path, CONFIG_CRC16_PLAIN, slverr);
    wait_cycles(60);
    sb.send_slot(2, SLOT_CONFIG, path, CONFIG_CRC16_PLAIN);
    sb.send(2, path, {FLAG, FLAG, 8'h61, 8'h62});
    wait_directed();
    command_wait(status);
    sb.traffic[2] = TRAFFIC_NONE;
    drain_all();
    check_counters(2, 4);

    // lane settings
    check_settings(3);
    set_lane(3, 1, 16);
    set_lane(3, 2, 100);
    set_lane(3, 3, 200);
    set_lane(3, 4, 300);
    set_lane(3, 5, 12345);
    check_settings(3);

    // a disabled lane and a disabled path drop words
    sb.spread_paths(3, 3, 4, paths_a);
    configure_lane(3, paths_a, 0, 1);
    sb.use_paths(3, paths_a, TRAFFIC_LINE, FRAMES_LONG);
    wait_cycles(150);
    set_lane(3, 0, 0);
    sb.lane_hold[3] = 0;
    wait_cycles(150);
    set_lane(3, 0, 1);
    sb.lane_hold[3] = 0;
    wait_cycles(150);
    configure(3, paths_a[0], 5'b00000);
    wait_cycles(150);
    sb.traffic[3] = TRAFFIC_NONE;
    drain_all();
    check_counters(3, 4);
    if (sb.words_dropped[3] == 0)
      sb.fail("no word was dropped on lane 3");

    // bad operation, lane and index
    command(3'd5, 0, 0, 0, result, error);
    if (!error || result[31:0] !== 0)
      sb.fail($sformatf("operation 5: error %0d result %08h", error, result[31:0]));
    command(OP_PATH_WRITE, 0, 0, 0, result, error);
    if (error)
      sb.fail("error bit stayed after a good command");
    sb.models[0][0].enabled = 0;
    command(3'd7, 1, 1, 0, result, error);
    if (!error)
      sb.fail("operation 7 did not set the error bit");
    command(OP_SETTING_READ, LANES, 0, 0, result, error);
    if (!error || result[31:0] !== 0)
      sb.fail("setting read of a lane beyond the last did not set the error bit");
    command(OP_PATH_WRITE, 15, 3, 5'b10000, result, error);
    if (!error)
      sb.fail("path command to lane 15 did not set the error bit");
    command(OP_SETTING_READ, 1, 6, 0, result, error);
    if (!error || result[31:0] !== 0)
      sb.fail("setting index 6 did not set the error bit");
    command(OP_SETTING_WRITE, 1, 7, 99, result, error);
    if (!error)
      sb.fail("setting write to index 7 did not set the error bit");
    command(OP_COUNTER_READ, 1, 5, 0, result, error);
    if (!error || result[31:0] !== 0)
      sb.fail("counter index 5 did not set the error bit");
    command(OP_COUNTER_READ, 1, 0, 0, result, error);
    if (error)
      sb.fail("error bit stayed after a good counter read");
    check_settings(1);
  endtask

  task automatic run_resets();
    int path;
    bit refused;

    // traffic on the low lanes, the high lanes configured but idle
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 2, 6, paths_a);
      configure_lane(l, paths_a, CONFIG_CRC32_SCRAMBLED, 0);
    end
    for (int l = 0; l < LANES / 2; l++) begin
      sb.spread_paths(l, 2, 6, paths_a);
      sb.use_paths(l, paths_a, TRAFFIC_LINE, FRAMES_LONG);
    end
    wait_cycles(300);

    // core reset alone, in mid-traffic; the next command is written while the core is in reset
    fork
      core_reset(120);
      begin
        wait_cycles(20);
        apb_expect(ADDR_STATUS, 32'h2, 32'h3, "STATUS in core reset");
        apb_write(ADDR_TARGET, {20'h0, 4'd0, 8'd1});
        apb_write(ADDR_WDATA, 32'h0);
        apb_transfer(1, ADDR_OP, OP_SETTING_READ, 4'hF, rdata, slverr);
        if (!slverr)
          sb.fail("command in core reset did not end with PSLVERR");
      end
    join

    // a word on every lane and a command in the first cycle after the reset
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 2, 6, paths_a);
      sb.send(l, paths_a[0], {FLAG, 8'h71, FLAG, 8'h72});
      sb.send(l, paths_a[1], {FLAG, 8'h73, FLAG, 8'h74});
    end
    sb.core_up = 1;
    apb_transfer(1, ADDR_OP, OP_SETTING_READ, 4'hF, rdata, refused);
    if (!refused) begin
      command_wait(status);
      apb_expect(ADDR_RESULT0, 32'(MIN_LENGTH_RESET), 32'hFFFF_FFFF, "setting read just after core reset");
    end
    $display("command in the first cycle after core reset: %s", refused ? "refused" : "accepted");
    wait_core_ready();
    apb_expect(ADDR_STATUS, 0, 32'h37, "STATUS after core reset");
    wait_directed();
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 2, 6, paths_a);
      sb.send(l, paths_a[0], {FLAG, 8'h75, FLAG, 8'h76});
    end
    wait_directed();
    drain_all();
    for (int l = 0; l < LANES; l++)
      if (sb.words_out[l] != 0 && l >= LANES / 2)
        sb.fail($sformatf("lane %0d, idle before the reset, sent %0d words", l, sb.words_out[l]));
    check_settings(0);
    check_counters(0, 4);
    check_counters(LANES - 1, 4);

    // again configured, then APB reset alone in mid-traffic with a command in flight
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 2, 6, paths_a);
      configure_lane(l, paths_a, CONFIG_CRC16_PLAIN, 0);
      sb.use_paths(l, paths_a, TRAFFIC_LINE, FRAMES_LONG);
    end
    wait_cycles(100);
    sb.spread_paths(5, 2, 6, paths_a);
    sb.hold_path[5] = paths_a[1];
    command_start(OP_PATH_READ, 5, paths_a[1], 0, slverr);
    @(negedge apb_pclk);
    apb_presetn = 0;
    repeat (3) begin
      @(negedge apb_pclk);
      if (apb_pready !== 1'b0)
        sb.fail("apb_pready high during APB reset");
    end
    apb_presetn = 1;
    apb_transfer(0, ADDR_ID, 0, 0, rdata, slverr);
    if (slverr || rdata[31:16] !== 16'h5052)
      sb.fail($sformatf("access just after APB reset read %08h, PSLVERR %0d", rdata, slverr));
    apb_expect(ADDR_STATUS, 0, 32'h1, "busy after APB reset");
    wait_cycles(200);
    for (int i = 0; i < 4; i++)
      apb_expect(result_address(i), 0, 32'hFFFF_FFFF, "result after APB reset");
    apb_expect(ADDR_TARGET, 0, 32'hFFF, "CMD_TARGET after APB reset");
    sb.hold_path[5] = -1;
    sb.stop_traffic();
    drain_all();
    check_counters(5, 4);

    // one-cycle APB reset after an odd number of commands, the last one on a path in use
    path = paths_a[0];
    configure(0, 0, CONFIG_CRC16_PLAIN);
    command(OP_COUNTER_READ, 0, 0, 0, result, error);
    configure(5, path, CONFIG_CRC32_SCRAMBLED);
    sb.send(5, path, {FLAG, 8'h81, 8'h82, 8'h83});
    sb.send(5, path, {8'h84, 8'h85, 8'h86, 8'h87});
    sb.send(0, 0, {FLAG, 8'h91, 8'h92, 8'h93});
    sb.send(0, 0, {8'h94, 8'h95, 8'h96, 8'h97});
    wait_directed();
    @(negedge apb_pclk);
    apb_presetn = 0;
    @(negedge apb_pclk);
    apb_presetn = 1;
    wait_cycles(200);
    apb_expect(ADDR_STATUS, 0, 32'h1, "busy after a short APB reset");
    sb.send(5, path, {8'h88, FLAG, FLAG, FLAG});
    sb.send(0, 0, {8'h98, FLAG, FLAG, FLAG});
    wait_directed();
    drain_all();

    // one-cycle core reset after an odd number of commands
    command(OP_COUNTER_READ, 0, 1, 0, result, error);
    command(OP_COUNTER_READ, 0, 2, 0, result, error);
    configure(5, path, CONFIG_CRC32_SCRAMBLED);
    drain_all();
    core_reset(1);
    wait_core_ready();
    apb_expect(ADDR_STATUS, 0, 32'h1, "busy after a short core reset");
    sb.send(5, path, {FLAG, 8'hA1, FLAG, 8'hA2});
    sb.send(0, 0, {FLAG, 8'hA3, FLAG, 8'hA4});
    wait_directed();
    wait_cycles(100);
    apb_expect(ADDR_STATUS, 0, 32'h1, "busy long after a short core reset");
    drain_all();
    configure(5, path, CONFIG_CRC16_PLAIN);
    sb.send(5, path, {FLAG, 8'hB1, FLAG, 8'hB2});
    wait_directed();
    drain_all();

    // An APB reset abandons a context read that waits in a lane with no idle slot. A context read of
    // another lane, written once the link is back and held in its own busy lane, must end with its own
    // result, although the abandoned read completes in the core while the new one is outstanding.
    begin
      slot_t filler;
      int waited;
      int quiet;
      context_t value;
      context_t mask;
      sb.spread_paths(3, 1, 5, paths_a);
      quiet = paths_a[0];
      configure(3, quiet, CONFIG_CRC16_PLAIN);
      sb.send(3, quiet, {FLAG, 8'hD1, 8'hD2, 8'hD3});
      wait_directed();
      drain_all();
      filler.kind = SLOT_WORD;
      filler.data = {FLAG, 8'h55, 8'h66, FLAG};
      filler.path = 8'(disabled_path(4, 17));
      repeat (1500)
        sb.directed[4].push_back(filler);
      filler.path = 8'(disabled_path(3, 17));
      repeat (1500)
        sb.directed[3].push_back(filler);
      wait_cycles(2);
      command_start(OP_PATH_READ, 4, disabled_path(4, 90), 0, slverr);
      wait_cycles(60);
      @(negedge apb_pclk);
      apb_presetn = 0;
      repeat (2)
        @(negedge apb_pclk);
      apb_presetn = 1;
      apb_expect(ADDR_STATUS, 0, 32'h1, "busy after APB reset with a command held in its lane");
      wait_cycles(300);
      value = sb.models[3][quiet].context_value();
      mask = sb.models[3][quiet].context_mask();
      command_start(OP_PATH_READ, 3, quiet, 0, slverr);
      if (slverr)
        sb.fail("context read refused after APB reset");
      wait_cycles(100);
      sb.directed[4] = {};
      wait_cycles(200);
      sb.directed[3] = {};
      command_wait(status);
      for (int i = 0; i < 4; i++) begin
        apb_read(result_address(i), rdata);
        result[32*i +: 32] = rdata;
      end
      if (status[STATUS_ERROR] || ((result ^ value) & mask) !== '0)
        sb.fail($sformatf("context read after an abandoned one gave %032h (error %0d), expected %032h under mask %032h",
                       result, status[STATUS_ERROR], value, mask));
      drain_all();
    end

    // a core reset with the synchronizers bypassed, as in scan mode
    test_mode = 1;
    core_reset(6);
    wait_cycles(12);
    test_mode = 0;
    wait_core_ready();
    apb_expect(ADDR_STATUS, 0, 32'h37, "STATUS after a core reset in test mode");
    sb.spread_paths(6, 1, 3, paths_a);
    configure(6, paths_a[0], CONFIG_CRC16_PLAIN);
    sb.send(6, paths_a[0], {FLAG, 8'hC1, FLAG, 8'hC2});
    wait_directed();
    drain_all();
    run_plain_bist();
  endtask

  // A full BIST with every bank good
  task automatic run_plain_bist();
    int waited;
    drain_all();
    @(negedge clk);
    test_bist_en = 1;
    sb.bist_on = 1;
    sb.clear_tables();
    waited = 0;
    while (test_bist_done !== 1'b1 && waited < 12000) begin
      wait_cycles(1);
      waited++;
    end
    if (test_bist_done !== 1'b1 || test_bist_fail !== 1'b0)
      sb.fail($sformatf("BIST with good banks: done %b, fail %b", test_bist_done, test_bist_fail));
    wait_cycles(30);
    apb_expect(ADDR_STATUS, 32'h10, 32'h31, "STATUS at the end of a good BIST");
    apb_expect(ADDR_BIST_MAP, 0, 32'hFFFF_FFFF, "BIST_MAP of a good BIST");
    @(negedge clk);
    test_bist_en = 0;
    wait_cycles(30);
    sb.bist_on = 0;
    apb_expect(ADDR_STATUS, 0, 32'h31, "STATUS after a good BIST");
  endtask

  // With +sram_fault naming one bank, BIST must fail there alone. After it, the lane of a faulty bank B
  // takes only words that meet no other word in the pipeline, so every access goes to bank A. The lane
  // of a faulty bank A keeps off the path whose context sits at the model's stuck address.
  localparam int FAULT_ADDRESS = 8'h2A;
  int fault_lane = -1;
  int fault_bank = 0;

  function automatic void parse_fault(string text);
    int start;
    fault_lane = -1;
    for (int i = 0; i + 9 <= text.len(); i++)
      if (text.substr(i, i + 8) == "gen_lane[") begin
        start = i + 9;
        fault_lane = 0;
        while (start < text.len() && text[start] >= "0" && text[start] <= "9") begin
          fault_lane = 10 * fault_lane + int'(text[start] - "0");
          start++;
        end
      end
    fault_bank = -1;
    for (int i = 0; i + 6 <= text.len(); i++) begin
      if (text.substr(i, i + 5) == "bank_a")
        fault_bank = 0;
      if (text.substr(i, i + 5) == "bank_b")
        fault_bank = 1;
    end
    if (fault_lane < 0 || fault_lane >= LANES || fault_bank < 0)
      sb.fail($sformatf("+sram_fault=%s names no lane bank", text));
  endfunction

  task automatic run_bist();
    int waited;
    longint accepted_before[LANES];
    longint bank_b_before;
    longint out_before;
    logic [31:0] map;
    string fault_text;

    if ($value$plusargs("sram_fault=%s", fault_text))
      parse_fault(fault_text);
    map = fault_lane >= 0 ? 32'(1) << (2 * fault_lane + fault_bank) : 32'h0;

    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 2, 8, paths_a);
      configure_lane(l, paths_a, 0, 1);
      sb.send_frames(l, paths_a[0], 12);
    end
    wait_directed();
    drain_all();

    @(negedge clk);
    test_bist_en = 1;
    sb.bist_on = 1;
    sb.clear_tables();
    wait_cycles(40);
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 2, 8, paths_a);
      sb.send(l, paths_a[1], {FLAG, 8'h11, FLAG, 8'h12});
    end
    command(OP_SETTING_READ, 2, 2, 0, result, error);
    if (error || result[13:0] !== MAX_LENGTH0_RESET)
      sb.fail("lane setting read during BIST");
    sb.spread_paths(1, 2, 8, paths_a);
    command_start(OP_PATH_WRITE, 1, paths_a[1], CONFIG_CRC16_PLAIN, slverr);
    waited = 0;
    while (test_bist_done !== 1'b1 && waited < 12000) begin
      wait_cycles(1);
      waited++;
    end
    if (test_bist_done !== 1'b1)
      sb.fail("test_bist_done never rose");
    if (test_bist_fail !== (map != 0))
      sb.fail($sformatf("test_bist_fail is %b, BIST_MAP should be %08h", test_bist_fail, map));
    wait_cycles(30);
    apb_expect(ADDR_STATUS, map != 0 ? 32'h31 : 32'h11, 32'h31, "STATUS at the end of BIST");
    apb_expect(ADDR_BIST_MAP, map, 32'hFFFF_FFFF, "BIST_MAP");
    if (test_bist_done !== 1'b1 || test_bist_fail !== (map != 0))
      sb.fail("BIST outputs changed while test_bist_en is high");
    $display("FIGURE bist_cycles %0d", waited + 40);

    @(negedge clk);
    test_bist_en = 0;
    wait_cycles(30);
    sb.bist_on = 0;
    if (test_bist_done !== 1'b0)
      sb.fail("test_bist_done stayed after test_bist_en fell");
    command_wait(status);
    sb.lane_command(1, paths_a[1], CONFIG_CRC16_PLAIN, cycle, 0);
    for (int l = 0; l < LANES; l++)
      accepted_before[l] = sb.words_accepted[l];

    // every path but the one configured after BIST drops its words
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 2, 8, paths_a);
      sb.send_frames(l, paths_a[0], 8);
      sb.send(l, paths_a[1], {FLAG, 8'h21, FLAG, 8'h22});
    end
    wait_directed();
    drain_all();
    for (int l = 0; l < LANES; l++)
      if (sb.words_accepted[l] != accepted_before[l] && l != 1)
        sb.fail($sformatf("lane %0d took %0d words after BIST", l, sb.words_accepted[l]));

    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 2, 8, paths_a);
      configure_lane(l, paths_a, 0, 1);
      foreach (paths_a[i])
        if (l == fault_lane && paths_a[i] == FAULT_ADDRESS)
          sb.fail("a path of the faulty lane sits at the stuck address");
      if (l == fault_lane)
        sb.use_paths(l, paths_a, fault_bank ? TRAFFIC_SPARSE : TRAFFIC_LINE, FRAMES_SHORT);
      else
        sb.use_paths(l, paths_a, TRAFFIC_LINE, FRAMES_LONG);
    end
    bank_b_before = fault_lane >= 0 ? sb.sram_reads[fault_lane][1] + sb.sram_writes[fault_lane][1] : 0;
    out_before = fault_lane >= 0 ? sb.words_out[fault_lane] : 0;
    wait_cycles(fault_lane >= 0 ? 1500 : 400);
    sb.stop_traffic();
    drain_all();
    if (fault_lane >= 0) begin
      if (fault_bank == 1 && sb.sram_reads[fault_lane][1] + sb.sram_writes[fault_lane][1] != bank_b_before)
        sb.fail($sformatf("traffic on lane %0d reached bank B after the failed BIST", fault_lane));
      if (sb.words_out[fault_lane] == out_before)
        sb.fail($sformatf("lane %0d gave no words after the failed BIST", fault_lane));
    end
  endtask

  // Six pushes in three cycles is exactly w + 3; further pushes of one word a cycle keep every
  // window at the bound, so nothing may be lost. The same eight paths of every lane then take an
  // aligned burst beyond the bound, and tiny frames at one word a cycle.
  task automatic run_overflow();
    int owed[$];
    slot_t after[$];
    logic [127:0] result;

    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 8, 20, paths_a);
      configure_lane(l, paths_a, CONFIG_CRC16_PLAIN, 0);
    end
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 8, 20, paths_a);
      for (int i = 0; i < 3; i++) begin
        sb.send(l, paths_a[i], {FLAG, 8'h01, 8'h02, 8'h03});
        sb.send_idle(l, 4);
      end
      for (int i = 3; i < 6; i++) begin
        sb.send(l, paths_a[i], {FLAG, 8'h11, 8'h12, 8'h13});
        sb.send(l, paths_a[i], {8'h14, 8'h15, 8'h16, 8'h17});
        sb.send_idle(l, 4);
      end
      sb.send_idle(l, 12);
      for (int i = 0; i < 3; i++)
        sb.send(l, paths_a[i], {8'h04, 8'h05, FLAG, 8'h06});
      for (int i = 3; i < 6; i++)
        sb.send(l, paths_a[i], {8'h18, 8'h19, 8'h1A, 8'h1B});
      sb.send_idle(l, 12);
    end
    wait_directed();
    drain_all();
    if (sb.overflows != 0)
      sb.fail($sformatf("%0d overflows predicted inside the bound", sb.overflows));

    // aligned frame ends on eight paths
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 8, 20, paths_b);
      foreach (paths_b[i]) begin
        sb.send(l, paths_b[i], {FLAG, 8'h21, 8'h22, 8'h23});
        sb.send(l, paths_b[i], {8'h24, 8'h25, 8'h26, 8'h27});
        sb.send_idle(l, 3);
      end
      sb.send_idle(l, 12);
      foreach (paths_b[i])
        sb.send(l, paths_b[i], {8'h28, 8'h29, FLAG, 8'h2A});
      sb.send_idle(l, 12);
    end
    wait_directed();
    drain_all();

    // Paths that owe an abort: on even lanes one is disabled, which pushes the owed end word; on odd
    // lanes one is read at a known slot and another while the lane is held, and each read pushes it.
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 8, 20, paths_b);
      owed = {};
      foreach (paths_b[i])
        if (sb.models[l][paths_b[i]].abort_owed)
          owed.push_back(paths_b[i]);
      if (owed.size() < 2) begin
        sb.fail($sformatf("lane %0d: %0d paths owe an abort after the burst", l, owed.size()));
        continue;
      end
      if (l % 2 == 0) begin
        configure(l, owed[0], 5'b00000);
      end else begin
        after = {};
        frame_slots(l, owed[1], 1, after);
        slot_command(l, SLOT_READ, owed[0], 0, disabled_path(l, 0), after, result);
        check_context(l, owed[1]);
      end
      sb.lane_hold[l] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 8, 20, paths_b);
      foreach (paths_b[i]) begin
        sb.send(l, paths_b[i], {8'h2B, 8'h2C, 8'h2D, 8'h2E});
        sb.send_idle(l, 2);
      end
      foreach (paths_b[i]) begin
        sb.send(l, paths_b[i], {FLAG, 8'h31, 8'h32, 8'h33});
        sb.send(l, paths_b[i], {8'h34, FLAG, FLAG, FLAG});
        sb.send_idle(l, 3);
      end
    end
    wait_directed();
    drain_all();
    for (int l = 0; l < LANES; l++)
      if (sb.count_overflow[l] == 0)
        sb.fail($sformatf("no overflow beyond the bound on lane %0d", l));

    // tiny frames at one word a cycle push more words than the queue can take
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 8, 20, paths_b);
      if (l % 2 == 0)
        configure(l, paths_b[0], CONFIG_CRC16_PLAIN);
      sb.use_paths(l, paths_b, TRAFFIC_RANDOM, FRAMES_TINY);
      for (int k = 0; k < 6; k++)
        sb.recent[l][k] = -1;
    end
    sb.random_idle_percent = 0;
    wait_cycles(400);
    sb.stop_traffic();
    drain_all();
    for (int l = 0; l < LANES; l++) begin
      if (sb.count_overflow[l] < 3)
        sb.fail($sformatf("only %0d overflows on lane %0d", sb.count_overflow[l], l));
      sb.spread_paths(l, 8, 20, paths_b);
      check_context(l, paths_b[l % 8]);
    end
    $display("overflows %0d", sb.overflows);
  endtask

  task automatic run_wake();
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 3, 12, paths_a);
      configure_lane(l, paths_a, 0, 1);
    end
    drain_all();

    // one word after a long idle on each lane gives a frame at once
    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 3, 12, paths_a);
      sb.send_idle(l, 150 + 17 * l);
      sb.send(l, paths_a[0], {FLAG, 8'hC1, FLAG, FLAG});
      sb.send_idle(l, 100);
      sb.send(l, paths_a[1], {FLAG, 8'hC2, 8'hC3, 8'hC4});
      sb.send_idle(l, 80 + 7 * l);
      sb.send(l, paths_a[1], {8'hC5, 8'hC6, FLAG, FLAG});
    end
    wait_directed();
    drain_all();
    for (int l = 0; l < LANES; l++)
      if (sb.words_out[l] != 3)
        sb.fail($sformatf("lane %0d gave %0d words after idle, expected 3", l, sb.words_out[l]));

    for (int l = 0; l < LANES; l++) begin
      sb.spread_paths(l, 3, 12, paths_a);
      sb.use_paths(l, paths_a, TRAFFIC_SPARSE, FRAMES_SHORT);
      sb.sparse_wait[l] = 5 * l;
    end
    wait_cycles(2500);
    sb.stop_traffic();
    drain_all();
  endtask

  // Pipeline hazards, each placed word by word.
  task automatic run_directed();
    int p;
    int q;

    for (int l = 0; l < 4; l++) begin
      sb.spread_paths(l, 6, 50, paths_a);
      configure_lane(l, paths_a, (l == 1) ? CONFIG_CRC16_PLAIN : CONFIG_CRC32_SCRAMBLED, 0);
    end
    drain_all();

    // one path on consecutive cycles with the descrambler on
    sb.spread_paths(0, 6, 50, paths_a);
    p = paths_a[0];
    sb.frames[0] = FRAMES_RANDOM;
    sb.send_frames(0, p, 60);
    sb.send_idle(0, 10);

    // start pending across words, on the next cycle and five cycles apart
    sb.send(0, p, {8'h99, FLAG, 8'hAA, 8'hBB});
    sb.send(0, p, {8'hCC, 8'hDD, 8'hEE, 8'hFF});
    sb.send(0, p, {FLAG, FLAG, FLAG, FLAG});
    q = paths_a[1];
    sb.send(0, q, {8'h99, FLAG, 8'hAA, 8'hBB});
    for (int i = 0; i < 4; i++)
      sb.send(0, paths_a[2 + i], {FLAG, 8'h01, 8'h02, 8'h03});
    sb.send(0, q, {8'hCC, 8'hDD, 8'hEE, 8'hFF});
    sb.send(0, q, {FLAG, FLAG, FLAG, FLAG});
    sb.send_idle(0, 10);

    // every spacing from one to six cycles, five in particular
    for (int spacing = 1; spacing <= 6; spacing++) begin
      for (int round = 0; round < 12; round++) begin
        for (int i = 0; i < spacing; i++) begin
          while (sb.sources[0][paths_a[i]].bytes.size() < 4)
            sb.fill_frames(0, paths_a[i]);
          sb.send_slot(0, SLOT_RAW, paths_a[i], sb.sources[0][paths_a[i]].take_word());
        end
      end
    end
    sb.send_idle(0, 10);

    // frames whose last byte ends an input word, and a four-byte frame ending where it completes
    p = paths_a[1];
    sb.spread_paths(1, 6, 50, paths_b);
    q = paths_b[0];
    sb.send(1, q, {8'hFF, 8'hFF, 8'hFF, FLAG});
    sb.send(1, q, {8'h01, 8'h02, 8'h03, 8'h04});
    sb.send(1, q, {FLAG, 8'h11, 8'h12, 8'h13});
    sb.send(1, q, {8'h14, FLAG, 8'h21, 8'h22});
    sb.send(1, q, {8'h23, 8'h24, 8'h25, 8'h26});
    sb.send_idle(1, 3);
    sb.send(1, q, {FLAG, FLAG, 8'h7D, 8'h5E});
    sb.send(1, q, {8'h7D, 8'h5D, 8'h7D, FLAG});
    sb.send(1, q, {FLAG, FLAG, FLAG, FLAG});
    sb.send_idle(1, 10);

    // eight-byte frames at one word a cycle give one output word per input word
    sb.spread_paths(2, 6, 50, paths_a);
    foreach (paths_a[i])
      sb.sources[2][paths_a[i]].bytes = {};
    sb.frames[2] = FRAMES_WORKLOAD;
    for (int round = 0; round < 20; round++) begin
      p = paths_a[round % 6];
      sb.add_workload_frame(2, p);
      for (int i = 0; i < 3; i++)
        sb.send_slot(2, SLOT_RAW, p, sb.sources[2][p].take_word());
    end
    wait_directed();
    drain_all();
    if (sb.words_out[2] != 20 * 3 - 6)
      sb.fail($sformatf("lane 2: %0d output words for 60 input words", sb.words_out[2]));

    // configuration write, then a word of the path on the next cycle, in and out of a frame
    sb.spread_paths(3, 6, 50, paths_a);
    p = paths_a[5];
    sb.use_paths(3, paths_a, TRAFFIC_WORKLOAD, FRAMES_WORKLOAD);
    sb.hold_path[3] = p;
    sb.send(3, p, {FLAG, 8'hD1, 8'hD2, 8'hD3});
    sb.send(3, p, {8'hD4, 8'hD5, 8'hD6, 8'hD7});
    wait_directed();
    command_start(OP_PATH_WRITE, 3, p, CONFIG_CRC16_PLAIN, slverr);
    wait_cycles(60);
    sb.send_slot(3, SLOT_CONFIG, p, CONFIG_CRC16_PLAIN);
    sb.send(3, p, {FLAG, 8'hE1, 8'hE2, 8'hE3});
    sb.send(3, p, {8'hE4, 8'hE5, 8'hE6, 8'hE7});
    wait_directed();
    command_wait(status);
    command_start(OP_PATH_WRITE, 3, p, CONFIG_CRC32_SCRAMBLED, slverr);
    wait_cycles(60);
    sb.send_slot(3, SLOT_CONFIG, p, CONFIG_CRC32_SCRAMBLED);
    sb.send(3, p, {FLAG, 8'hF1, 8'hF2, 8'hF3});
    sb.send(3, p, {8'hF4, 8'hF5, FLAG, 8'hF6});
    wait_directed();
    command_wait(status);
    sb.stop_traffic();
    drain_all();
    check_context(3, p);
    check_counters(3, 4);
  endtask

  // MAIN
  initial begin
    int seed;
    int slice;
    sb = new();
    sb.line_words = line_words_at(period_ps);
    $display("LINE traffic: %0d words in every 9 cycles at %0d ps, %0.2f Gb/s against %0.2f of line", sb.line_words,
             period_ps, 32.0 * real'(sb.line_words) / (9.0 * period_ns), LINE_GBPS);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    sb.random_state = sb.random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(sb.random32());

    sb.model_check();

    // reset both sides; outputs are judged once the reset has acted
    rst_n = 0;
    apb_presetn = 0;
    wait_cycles(12);
    sb.check_enable = 1;
    wait_cycles(12);
    rst_n = 1;
    @(negedge apb_pclk);
    apb_presetn = 1;
    wait_core_ready();
    apb_expect(ADDR_ID, {16'h5052, 8'h00, 8'(LANES)}, 32'hFFFF_00FF, "ID");

    case (test_name)
      "workload": run_workload();
      "full": run_full();
      "partial": run_partial();
      "idle": run_idle();
      "random": run_random();
      "commands": run_commands();
      "resets": run_resets();
      "bist": run_bist();
      "overflow": run_overflow();
      "wake": run_wake();
      "directed": run_directed();
      default: sb.fail($sformatf("unknown test %s", test_name));
    endcase

    // slice of the path sweep and lane of the table walk, one for each run that takes part
    slice = -1;
    case (test_name)
      "full": slice = 0;
      "partial": slice = 1;
      "random": slice = (seed + 1) % 8;
      "commands": slice = 4;
      "resets": slice = 5;
      "overflow": slice = 6;
      "wake": slice = 7;
      default: ;
    endcase
    if (slice >= 0) begin
      run_sweep(slice);
      run_table_walk(slice);
    end

    sb.stop_traffic();
    drain_all();
    check_all_counters();
    wait_cycles(20);
    for (int l = 0; l < LANES; l++)
      for (int bank = 0; bank < 2; bank++)
        $display("predicted SRAM enables of lane %0d bank %s: %0d (%0d reads, %0d writes)", l,
                 bank ? "B" : "A", sb.sram_reads[l][bank] + sb.sram_writes[l][bank], sb.sram_reads[l][bank],
                 sb.sram_writes[l][bank]);
    for (int l = 0; l < LANES; l++)
      $display("lane %0d: %0d words in, %0d accepted, %0d dropped, %0d out", l, sb.words_in[l], sb.words_accepted[l],
               sb.words_dropped[l], sb.words_out[l]);
    $display("cases: %0d overflows, %0d double pushes, %0d zero-byte ends, %0d aborts, %0d length, %0d FCS",
             sb.overflows, sb.two_pushes, sb.zero_byte_ends, sb.abort_ends, sb.length_ends, sb.fcs_ends);
    $display("APB wait states after settling: %0d with none, %0d with one, %0d with two, %0d with more",
             apb_wait_histogram[0], apb_wait_histogram[1], apb_wait_histogram[2], apb_wait_histogram[3]);
    $display("FIGURE cycles %0d", cycle);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(60000.0);
    $display("ERROR watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
