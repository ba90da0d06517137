// Natural log unit, Q4.20 result from a normalised input with FX fraction bits
module grk_func_log #(
  parameter int FX = 12
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        load,
  input  logic [4:0]  position,
  input  logic [21:0] mantissa,
  output logic [23:0] result
);

  localparam logic signed [26:0] LN2 = 27'sd2907270;

  // ln(1 + f)
  logic [23:0] log_mantissa;

  grk_func_interp #(
    .FUNCTION ("log")
  ) u_interp (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (load),
    .mantissa    (mantissa),
    .value       (log_mantissa)
  );

  // Exponent term alongside the interpolator
  // We form (p - FX) ln 2 + 1 one stage before the result, to keep the
  // product and the rounding constant out of the final adder.
  logic [4:0] position_delay [6];
  logic signed [26:0] exponent_term;

  always_ff @(posedge clk) begin
    position_delay[0] <= position;
    for (int i = 1; i < 6; i++) begin
      position_delay[i] <= position_delay[i-1];
    end
    exponent_term <= (27'(position_delay[5]) - 27'(FX)) * LN2 + 27'sd1;
  end

  // Sum, rounded to Q4.20
  // rne(v, 2) equals (v + 1 + v[2]) >> 2, so the rounding enters the sum as a
  // carry. Bit 2 of v comes from a short add of the low bits, and we place
  // the carry below the operands so that one plain adder takes it.
  logic [2:0] low_sum;
  logic [27:0] carry_sum;
  logic signed [24:0] quotient;

  assign low_sum = exponent_term[2:0] - 3'd1 + log_mantissa[2:0];
  assign carry_sum = {exponent_term, 1'b1} + {27'($signed(log_mantissa)), low_sum[2]};
  assign quotient = carry_sum[27:3];

  // Saturation
  logic fits;

  assign fits = quotient[24:23] == 2'b00 || quotient[24:23] == 2'b11;
  assign result = fits ? quotient[23:0] : {quotient[24], {23{~quotient[24]}}};

endmodule
