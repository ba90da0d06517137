// Shared sizes, formats and latencies
// Every unit imports the whole package and uses only part of it
/* verilator lint_off UNUSEDPARAM */
package grk_pkg;

  // Interpolation segments per function: 32, 64 or 128
  localparam int SEGMENTS = 64;
  localparam int SEGMENT_BITS = $clog2(SEGMENTS);

  localparam int OPTIONS = 2048;
  localparam int TILES = 8;
  localparam int BANK_WORDS = 256;
  localparam int STREAMS = 4;

  // Fixed pipeline latencies, input register edge to output register edge
  localparam int FUNC_SPOT_LATENCY = 10;
  localparam int FUNC_REFRESH_LATENCY = 16;
  localparam int TILE_LATENCY = 22;

  localparam int REFRESH_DEPTH = 48;
  localparam int TICK_HOLDOFF = 8;

  // Record fields, bit offsets in the 256-bit record
  localparam int REC_LOG_STRIKE = 0;
  localparam int REC_EXPIRY = 24;
  localparam int REC_ROOT_EXPIRY = 48;
  localparam int REC_HALF_INV_EXPIRY = 72;
  localparam int REC_VOL = 96;
  localparam int REC_RATE = 120;
  localparam int REC_VOL_ROOT = 144;
  localparam int REC_RECIP = 168;
  localparam int REC_DRIFT = 192;
  localparam int REC_DISC_STRIKE = 216;
  localparam int REC_LOADED = 240;
  localparam int REC_PUT = 241;

  // Tick word
  localparam logic [1:0] TICK_SPOT = 2'd0;
  localparam logic [1:0] TICK_VOL = 2'd1;
  localparam logic [1:0] TICK_RATE = 2'd2;

  // Table commands
  localparam logic [2:0] CMD_LOAD = 3'd1;
  localparam logic [2:0] CMD_READ = 3'd2;
  localparam logic [2:0] CMD_CLEAR = 3'd3;
  localparam logic [2:0] CMD_CLEAR_STATUS = 3'd4;

  // Output word flags
  localparam int OUT_INDEX = 120;
  localparam int OUT_SAT = 131;
  localparam int OUT_PUT = 136;
  localparam int OUT_FIRST = 137;
  localparam int OUT_LAST = 138;
  localparam int OUT_TAG = 139;
  localparam int OUT_NOT_LOADED = 140;

endpackage
/* verilator lint_on UNUSEDPARAM */
