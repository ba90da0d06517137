// Reciprocal unit, FY fraction bits out from a normalised input with FX fraction bits
module grk_func_recip #(
  parameter int FX = 12,
  parameter int FY = 22
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        load,
  input  logic [4:0]  position,
  input  logic [21:0] mantissa,
  output logic [23:0] result
);

  // We append FX + FY - 22 zero bits, so the rounding shift is the leading-one
  // position itself and never goes negative. Both uses have FX + FY >= 22.
  localparam int APPEND = FX + FY - 22;
  localparam int WIDTH = 24 + APPEND;

  // 1 / (1 + f)
  logic [23:0] recip_mantissa;

  grk_func_interp #(
    .FUNCTION ("recip")
  ) u_interp (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (load),
    .mantissa    (mantissa),
    .value       (recip_mantissa)
  );

  // Position alongside the interpolator
  logic [4:0] position_delay [7];

  always_ff @(posedge clk) begin
    position_delay[0] <= position;
    for (int i = 1; i < 7; i++) begin
      position_delay[i] <= position_delay[i-1];
    end
  end

  // Rounding shift
  logic [WIDTH-1:0] scaled;

  assign scaled = WIDTH'($signed(recip_mantissa)) <<< APPEND;

  grk_func_round #(
    .WIDTH        (WIDTH),
    .AMOUNT_WIDTH (5)
  ) u_round (
    .value  (scaled),
    .amount (position_delay[6]),
    .result (result)
  );

endmodule
