// Table lookup and quadratic interpolation of one mantissa function
module grk_func_interp
  import grk_pkg::*;
#(
  parameter string FUNCTION = "log"
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        load,
  input  logic [21:0] mantissa,
  output logic [23:0] value
);

  // Segment index and local fraction
  logic [SEGMENT_BITS-1:0] index;
  logic [37:0] fraction_field;
  logic [15:0] fraction;

  assign index = mantissa[21 -: SEGMENT_BITS];
  assign fraction_field = {mantissa, 16'b0};
  assign fraction = fraction_field[37 - SEGMENT_BITS -: 16];

  // Coefficient table
  logic [71:0] coeffs;

  if (FUNCTION == "recip") begin : g_recip
    assign coeffs = grk_coeff_pkg::coeff_recip(index);
  end else if (FUNCTION == "exp2") begin : g_exp2
    assign coeffs = grk_coeff_pkg::coeff_exp2(index);
  end else begin : g_log
    assign coeffs = grk_coeff_pkg::coeff_log(index);
  end

  // Table register
  logic table_clk;
  logic [71:0] coeffs_held;
  logic [15:0] fraction_held;

  grk_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    coeffs_held <= coeffs;
    fraction_held <= fraction;
  end

  // Evaluation
  grk_poly_eval u_poly (
    .clk      (clk),
    .coeffs   (coeffs_held),
    .fraction (fraction_held),
    .value    (value)
  );

endmodule
