// Segment index and fraction of |d| for the normal tables
module grk_tile_normal_index
  import grk_pkg::*;
(
  input  logic [23:0]             d,
  output logic                    negative,
  output logic                    beyond,
  output logic [SEGMENT_BITS-1:0] index,
  output logic [15:0]             fraction
);

  localparam int REST_BITS = 19 - SEGMENT_BITS;

  logic [23:0] magnitude;

  assign negative = d[23];
  assign magnitude = negative ? -d : d;

  // Range, segment and fraction
  assign beyond = magnitude[23:19] != '0;
  assign index = magnitude[18:REST_BITS];
  assign fraction = {magnitude[REST_BITS-1:0], {(16 - REST_BITS){1'b0}}};

endmodule
