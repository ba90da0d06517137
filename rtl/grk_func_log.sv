// Natural log in Q4.20 from the leading-one position and ln(1 + f)
module grk_func_log #(
  parameter int FX = 12
) (
  input  logic [4:0]  position,
  input  logic [23:0] log_mantissa,
  output logic [23:0] result
);

  localparam logic signed [26:0] LN2 = 27'sd2907270;

  // Exponent term (p - FX) ln 2 + 1
  logic signed [26:0] exponent_term;

  assign exponent_term = (27'(position) - 27'(FX)) * LN2 + 27'sd1;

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
