// Reciprocal with FY fraction bits from the leading-one position and 1/(1 + f)
module grk_func_recip #(
  parameter int FX = 12,
  parameter int FY = 22
) (
  input  logic [4:0]  position,
  input  logic [23:0] recip_mantissa,
  output logic [23:0] result
);

  // We append FX + FY - 22 zero bits, so the rounding shift is the leading-one
  // position itself and never goes negative. Both uses have FX + FY >= 22.
  localparam int APPEND = FX + FY - 22;
  localparam int WIDTH = 24 + APPEND;

  // Rounding shift
  logic [WIDTH-1:0] scaled;

  assign scaled = WIDTH'($signed(recip_mantissa)) <<< APPEND;

  grk_func_round #(
    .WIDTH        (WIDTH),
    .AMOUNT_WIDTH (5)
  ) u_round (
    .value  (scaled),
    .amount (position),
    .result (result)
  );

endmodule
