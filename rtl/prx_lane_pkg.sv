// Records passed between the lane stages, and the CRC matrix functions.
package prx_lane_pkg;

  import prx_pkg::*;

  // LOOP STATE
  // Fields that are carried from one word of a path to the next through EX.
  typedef struct packed {
    logic abort_owed;
    logic [13:0] length;
    logic start_pending;
    logic hunt;
    logic escape;
    logic [1:0] count;
    logic [23:0] partial;
    logic [31:0] crc;
  } loop_t;

  typedef struct packed {
    logic [1:0] max_select;
    logic descramble;
    logic crc32;
  } config_t;

  // PRECOMPUTED SEGMENTS
  // Head: data bytes of the frame in progress up to the first flag, for one incoming escape.
  typedef struct packed {
    logic [2:0] bytes;
    logic [31:0] data;     // first byte in 31:24
    logic [31:0] crc;      // CRC of the bytes from a zero register
    logic aborted;         // the first flag is escaped
    logic escape;          // escape out when the word has no flag
    logic [14:0] limit;    // signed; a length above it breaks the maximum
    logic [14:0] floor;    // signed; a length below it closes under the minimum
  } head_t;

  // Tail: the frame opened by the last flag of the word.
  typedef struct packed {
    logic [1:0] bytes;
    logic [23:0] data;
    logic [31:0] crc;      // from the start value
    logic violation;       // longer than the maximum already
    logic escape;
  } tail_t;

  // Inner: a complete frame between two flags of the word.
  typedef struct packed {
    logic push;
    logic [15:0] data;
    logic [1:0] bytes;
    logic aborted;
    logic below_minimum;
    logic [31:0] check;    // CRC register XOR the residue, zero when good
  } inner_t;

  // PRE TO EX
  typedef struct packed {
    logic [7:0] path;
    logic command;
    logic command_write;
    logic enabled;         // path enable before a configuration write
    logic forward;         // previous word in EX is of the same path
    logic [3:0] forward_copy;   // copies of forward for the CRC, length, head and spare selects
    logic [3:0] escape_copy;    // copies of state.escape, one for each select
    loop_t state;
    logic [42:0] history;  // history after this word
    config_t settings;
    logic flag;
    head_t head0;
    head_t head1;
    tail_t tail;
    inner_t inner;
  } pre_ex_t;

  // OUTPUT WORDS
  typedef struct packed {
    logic [31:0] data;
    logic [2:0] bytes;
    logic sop;
    logic eop;
    logic [2:0] status;
    logic check;           // take FCS and minimum status from the closing frame
  } out_word_t;

  typedef struct packed {
    logic [31:0] data;
    logic [7:0] path;
    logic sop;
    logic eop;
    logic [2:0] bytes;
    logic [2:0] status;
  } queue_entry_t;

  // EX TO WB
  typedef struct packed {
    logic [7:0] path;
    logic command;
    logic command_write;
    context_t update;
    logic owed_before;     // abort owed as the word found it
    logic push_a;
    logic push_b;
    logic overflow;
    out_word_t word_a;
    out_word_t word_b;
    logic [31:0] close_crc;
    logic close_short;     // the closing frame is below the minimum length
  } ex_wb_t;

  // CONTEXT FIELDS
  function automatic loop_t loop_of(input context_t context_in);
    loop_t state;
    state.abort_owed = context_in.abort_owed;
    state.length = context_in.length;
    state.start_pending = context_in.start_pending;
    state.hunt = context_in.hunt;
    state.escape = context_in.escape;
    state.count = context_in.count;
    state.partial = context_in.partial;
    state.crc = context_in.crc;
    return state;
  endfunction

  function automatic config_t settings_of(input context_t context_in);
    config_t settings;
    settings.crc32 = context_in.crc32;
    settings.descramble = context_in.descramble;
    settings.max_select = context_in.max_select;
    return settings;
  endfunction

  // CRC
  // Shift-left register, bytes most significant bit first. Called with constant byte counts only.
  function automatic logic [31:0] crc32_update(input logic [31:0] crc, input logic [31:0] data, input int bytes);
    logic [31:0] register;
    logic feedback;
    register = crc;
    for (int bit_index = 8 * bytes - 1; bit_index >= 0; bit_index--) begin
      feedback = register[31] ^ data[bit_index];
      register = {register[30:0], 1'b0};
      if (feedback) begin
        register = register ^ CRC32_POLY;
      end
    end
    return register;
  endfunction

  function automatic logic [15:0] crc16_update(input logic [15:0] crc, input logic [31:0] data, input int bytes);
    logic [15:0] register;
    logic feedback;
    register = crc;
    for (int bit_index = 8 * bytes - 1; bit_index >= 0; bit_index--) begin
      feedback = register[15] ^ data[bit_index];
      register = {register[14:0], 1'b0};
      if (feedback) begin
        register = register ^ CRC16_POLY[15:0];
      end
    end
    return register;
  endfunction

  // Register after a number of zero bytes
  function automatic logic [31:0] crc_advance(input logic [31:0] crc, input int bytes, input logic wide);
    logic [31:0] narrow;
    narrow = {16'h0, crc16_update(crc[15:0], 32'h0, bytes)};
    return wide ? crc32_update(crc, 32'h0, bytes) : narrow;
  endfunction

  // MATRICES
  // Row i holds the input bits whose XOR gives output bit i. Flat rows keep the XOR trees balanced.
  typedef logic [31:0][31:0] matrix_t;

  function automatic matrix_t advance_matrix(input int bytes, input logic wide);
    matrix_t matrix;
    logic [31:0] column;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = crc_advance(32'h1 << input_bit, bytes, wide);
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        matrix[output_bit][input_bit] = column[output_bit];
      end
    end
    return matrix;
  endfunction

  function automatic matrix_t data_matrix(input logic wide);
    matrix_t matrix;
    logic [31:0] column;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      if (wide) begin
        column = crc32_update(32'h0, 32'h1 << input_bit, 4);
      end else begin
        column = {16'h0, crc16_update(16'h0, 32'h1 << input_bit, 4)};
      end
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        matrix[output_bit][input_bit] = column[output_bit];
      end
    end
    return matrix;
  endfunction

  function automatic logic [4:0][31:0][31:0] advance_matrices(input logic wide);
    logic [4:0][31:0][31:0] matrices;
    for (int bytes = 0; bytes < 5; bytes++) begin
      matrices[bytes] = advance_matrix(bytes, wide);
    end
    return matrices;
  endfunction

  localparam logic [4:0][31:0][31:0] ADVANCE16 = advance_matrices(1'b0);
  localparam logic [4:0][31:0][31:0] ADVANCE32 = advance_matrices(1'b1);
  localparam matrix_t DATA16 = data_matrix(1'b0);
  localparam matrix_t DATA32 = data_matrix(1'b1);

  function automatic logic [31:0] apply(input matrix_t matrix, input logic [31:0] value);
    logic [31:0] result;
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      result[output_bit] = ^(matrix[output_bit] & value);
    end
    return result;
  endfunction

  // CRC of up to four bytes, right aligned, from a zero register
  function automatic logic [31:0] crc_of_bytes(input logic [31:0] data, input logic wide);
    return wide ? apply(DATA32, data) : apply(DATA16, data);
  endfunction

  function automatic logic [31:0] crc_start(input logic wide);
    return wide ? 32'hFFFF_FFFF : 32'h0000_FFFF;
  endfunction

  function automatic logic [31:0] crc_residue(input logic wide);
    return wide ? CRC32_RESIDUE : CRC16_RESIDUE;
  endfunction

endpackage
