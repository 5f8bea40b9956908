// Shared widths, opcodes and table bus commands.
package staysail_pkg;

  // SIZING
  localparam int HOT_LINES = 16;                    // 16 to 32
  localparam int SLOT_BITS = $clog2(HOT_LINES);
  localparam int PARTS = 8;
  localparam int LANES = 4;
  localparam int LINE_BITS = 34;
  localparam int CHUNK_BITS = 3;
  localparam int WORD_BITS = 32;
  localparam int DATA_BITS = LANES * WORD_BITS;
  localparam int SCAN_CHAINS = 4;                   // per level

  // OPCODES
  localparam logic [2:0] OP_IADD = 3'd0;
  localparam logic [2:0] OP_FADD = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_FENCE = 3'd3;
  localparam logic [2:0] OP_CONFIG = 3'd7;          // 4 to 6 are other atomics

  // TABLE BUS
  localparam logic [2:0] TBL_NONE = 3'd0;
  localparam logic [2:0] TBL_INSTALL = 3'd1;
  localparam logic [2:0] TBL_DRAIN = 3'd2;
  localparam logic [2:0] TBL_FREE = 3'd3;
  localparam logic [2:0] TBL_RESTORE = 3'd4;

  // CONFIGURATION INDICES
  localparam logic [3:0] CFG_ENABLE = 4'd0;
  localparam logic [3:0] CFG_SAMPLE_INTERVAL = 4'd1;
  localparam logic [3:0] CFG_INSTALL_THRESHOLD = 4'd2;
  localparam logic [3:0] CFG_AGING_PERIOD = 4'd3;

  localparam logic [31:0] FP32_CANONICAL_NAN = 32'h7FC0_0000;

endpackage
