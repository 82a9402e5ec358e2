// Shared sizes, context layout and command codes of the receive engine.
package prx_pkg;

  // SIZES
  localparam int PATHS = 256;
  localparam int PATH_BITS = 8;
  localparam int CONTEXT_BITS = 128;
  localparam int LENGTH_BITS = 14;
  localparam int QUEUE_DEPTH = 4;

  // CONTEXT FIELDS
  localparam int CTX_HISTORY_LSB = 0;
  localparam int CTX_CRC_LSB = 43;
  localparam int CTX_PARTIAL_LSB = 75;
  localparam int CTX_COUNT_LSB = 99;
  localparam int CTX_ESCAPE = 101;
  localparam int CTX_HUNT = 102;
  localparam int CTX_START_PENDING = 103;
  localparam int CTX_LENGTH_LSB = 104;
  localparam int CTX_CRC32 = 118;
  localparam int CTX_DESCRAMBLE = 119;
  localparam int CTX_MAX_SELECT_LSB = 120;
  localparam int CTX_ABORT_OWED = 122;

  typedef struct packed {
    logic [4:0] spare;        // 127:123
    logic abort_owed;         // 122
    logic [1:0] max_select;   // 121:120
    logic descramble;         // 119
    logic crc32;              // 118
    logic [13:0] length;      // 117:104
    logic start_pending;      // 103
    logic hunt;               // 102
    logic escape;             // 101
    logic [1:0] count;        // 100:99
    logic [23:0] partial;     // 98:75
    logic [31:0] crc;         // 74:43
    logic [42:0] history;     // 42:0
  } context_t;

  // CRC
  localparam logic [31:0] CRC16_POLY = 32'h0000_1021;
  localparam logic [31:0] CRC32_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC16_RESIDUE = 32'h0000_1D0F;
  localparam logic [31:0] CRC32_RESIDUE = 32'hC704_DD7B;

  // LINE BYTES
  localparam logic [7:0] FLAG = 8'h7E;
  localparam logic [7:0] ESCAPE = 8'h7D;

  // COMMANDS
  localparam logic [2:0] OP_PATH_WRITE = 3'd0;
  localparam logic [2:0] OP_PATH_READ = 3'd1;
  localparam logic [2:0] OP_SETTING_WRITE = 3'd2;
  localparam logic [2:0] OP_SETTING_READ = 3'd3;
  localparam logic [2:0] OP_COUNTER_READ = 3'd4;

  // LANE SETTINGS
  localparam logic [13:0] MIN_LENGTH_RESET = 14'd4;
  localparam logic [13:0] MAX_LENGTH0_RESET = 14'd1600;
  localparam logic [13:0] MAX_LENGTH1_RESET = 14'd4096;
  localparam logic [13:0] MAX_LENGTH2_RESET = 14'd9600;
  localparam logic [13:0] MAX_LENGTH3_RESET = 14'd16383;

  // STATUS BITS
  localparam int STATUS_FCS = 0;
  localparam int STATUS_ABORT = 1;
  localparam int STATUS_LENGTH = 2;

endpackage
