// Constants and word helpers of the grk_top testbench
package grk_tb_pkg;

  localparam int OPTIONS = 2048;
  localparam int SLOTS = 226;
  localparam int VERSIONS = 8;
  localparam int SPOTS = 24;

  // Slot groups, as tb/gen_vectors.py lays them out
  localparam int GROUP_WORK = 0;
  localparam int GROUP_RESET = 1;
  localparam int GROUP_RELOAD = 2;
  localparam int GROUP_INFLIGHT = 3;
  localparam int GROUP_SATURATE = 4;
  localparam int GROUP_TABLE = 5;
  localparam int GROUP_CLEAR = 6;
  localparam int GROUP_SWEEP = 7;
  localparam int GROUP_EXPONENT = 8;
  localparam int GROUPS = 9;

  localparam int GROUP_BASE [GROUPS] = '{0, 128, 144, 160, 176, 189, 197, 221, 223};
  localparam int GROUP_COUNT [GROUPS] = '{128, 16, 16, 16, 13, 8, 24, 2, 3};

  // Spot list
  localparam int SPOT_100_00 = 0;
  localparam int SPOT_100_01 = 1;
  localparam int SPOT_WALK_FIRST = 2;
  localparam int SPOT_WALK_COUNT = 14;
  localparam int SATURATION_WALKS = 8;

  // Event kinds of a version
  localparam logic [1:0] EVENT_LOAD = 2'd0;
  localparam logic [1:0] EVENT_VOL = 2'd1;
  localparam logic [1:0] EVENT_RATE = 2'd2;
  localparam logic [1:0] EVENT_NONE = 2'd3;

  // Tick kinds
  localparam logic [1:0] KIND_SPOT = 2'd0;
  localparam logic [1:0] KIND_VOL = 2'd1;
  localparam logic [1:0] KIND_RATE = 2'd2;
  localparam logic [1:0] KIND_IGNORED = 2'd3;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_WALK_COUNT = 12'h008;
  localparam logic [11:0] REG_DROP_COUNT = 12'h00C;
  localparam logic [11:0] REG_INDEX = 12'h010;
  localparam logic [11:0] REG_COMMAND = 12'h014;
  localparam logic [11:0] REG_RECORD = 12'h020;
  localparam logic [11:0] REG_READBACK = 12'h040;

  localparam logic [31:0] CMD_LOAD = 32'd1;
  localparam logic [31:0] CMD_READ_BACK = 32'd2;
  localparam logic [31:0] CMD_CLEAR = 32'd3;
  localparam logic [31:0] CMD_CLEAR_STATUS = 32'd4;

  localparam int STATUS_WALK_BUSY = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_OVERFLOW = 2;
  localparam int STATUS_COMMAND_BUSY = 3;

  // Output word fields
  localparam int OUT_INDEX = 120;
  localparam int OUT_SAT = 131;
  localparam int OUT_PUT = 136;
  localparam int OUT_FIRST = 137;
  localparam int OUT_LAST = 138;
  localparam int OUT_TAG = 139;
  localparam int OUT_NOT_LOADED = 140;

  localparam int REC_LOADED = 240;
  localparam int REC_PUT = 241;

  // Latency bound and figures of the walk timing
  localparam int LATENCY_BOUND = 48;
  localparam int CHAIN_CYCLES = 1024;
  localparam int START_TO_FIRST_WORD = 26;
  localparam int SPOT_TO_FIRST_WORD = 39;

  function automatic logic [63:0] tick_word(logic [1:0] kind, int index, logic [23:0] value);
    logic [63:0] word;
    word = '0;
    word[63:62] = kind;
    word[42:32] = index[10:0];
    word[23:0] = value;
    return word;
  endfunction

  // New Greek minus prior in the Greek's own format, saturated
  function automatic logic [23:0] greek_change(logic [23:0] greek, logic [23:0] prior, output bit saturated);
    longint difference;
    difference = longint'($signed(greek)) - longint'($signed(prior));
    saturated = 1'b0;
    if (difference > 64'sd8388607) begin
      difference = 64'sd8388607;
      saturated = 1'b1;
    end
    if (difference < -64'sd8388608) begin
      difference = -64'sd8388608;
      saturated = 1'b1;
    end
    return difference[23:0];
  endfunction

  // Output word of a loaded option from its Greeks word {flags, Greeks} and prior
  function automatic logic [143:0] loaded_word(int option, logic [127:0] greeks, logic [119:0] prior,
                                               bit put, bit tag);
    logic [143:0] word;
    bit saturated;
    word = '0;
    for (int g = 0; g < 5; g++) begin
      word[24*g +: 24] = greek_change(greeks[24*g +: 24], prior[24*g +: 24], saturated);
      word[OUT_SAT + g] = greeks[120 + g] | saturated;
    end
    word[OUT_INDEX +: 11] = option[10:0];
    word[OUT_PUT] = put;
    word[OUT_FIRST] = option == 0;
    word[OUT_LAST] = option == OPTIONS - 1;
    word[OUT_TAG] = tag;
    return word;
  endfunction

  function automatic logic [143:0] unloaded_word(int option, bit put, bit tag);
    logic [143:0] word;
    word = '0;
    word[OUT_INDEX +: 11] = option[10:0];
    word[OUT_PUT] = put;
    word[OUT_FIRST] = option == 0;
    word[OUT_LAST] = option == OPTIONS - 1;
    word[OUT_TAG] = tag;
    word[OUT_NOT_LOADED] = 1'b1;
    return word;
  endfunction

  // Stream and offset from the walk's first word
  function automatic int option_stream(int option);
    return option / 512;
  endfunction

  function automatic int option_offset(int option);
    return 4 * (option % 256) + 2 * ((option / 256) % 2);
  endfunction

  function automatic int option_bank(int option);
    return option / 256;
  endfunction

endpackage
