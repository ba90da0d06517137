// Exponential unit, Q18.6 result six cycles after z = y x log2 e
module grk_func_exp (
  input  logic        clk,
  input  logic [27:0] product,
  output logic [23:0] result
);

  // Integer part k and the shift 16 - k
  // We append 7 zero bits to 2^f, so the shift becomes 23 - k, which is never
  // negative because a Q5.19 input keeps k within -24 to 23. Any shift past 31
  // leaves zero, so we cap it there.
  logic signed [5:0] integer_part;
  logic signed [6:0] shift;
  logic [4:0] amount;

  assign integer_part = product[27:22];
  assign shift = 7'sd23 - 7'(integer_part);
  assign amount = shift > 7'sd31 ? 5'd31 : shift[4:0];

  // 2^f
  logic [23:0] exp_mantissa;

  grk_func_interp #(
    .FUNCTION ("exp2")
  ) u_interp (
    .clk          (clk),
    .recip_select (1'b0),
    .mantissa     (product[21:0]),
    .value        (exp_mantissa)
  );

  // Shift amount alongside the interpolator
  logic [4:0] amount_delay [6];

  always_ff @(posedge clk) begin
    amount_delay[0] <= amount;
    for (int i = 1; i < 6; i++) begin
      amount_delay[i] <= amount_delay[i-1];
    end
  end

  // Rounding shift
  grk_func_round #(
    .WIDTH        (31),
    .AMOUNT_WIDTH (5)
  ) u_round (
    .value  ({exp_mantissa, 7'b0}),
    .amount (amount_delay[5]),
    .result (result)
  );

endmodule
