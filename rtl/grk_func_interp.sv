// Table lookup and quadratic interpolation of a mantissa function
module grk_func_interp
  import grk_pkg::*;
#(
  parameter logic [71:0] FUNCTION = "recip"
) (
  input  logic        clk,
  input  logic        recip_select,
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

  // Coefficient tables
  function automatic logic [SEGMENTS-1:0][71:0] table_of(input logic [39:0] name);
    for (int i = 0; i < SEGMENTS; i++) begin
      if (name == "recip") begin
        table_of[i] = grk_coeff_pkg::coeff_recip(SEGMENT_BITS'(i));
      end else if (name == "exp2") begin
        table_of[i] = grk_coeff_pkg::coeff_exp2(SEGMENT_BITS'(i));
      end else begin
        table_of[i] = grk_coeff_pkg::coeff_log(SEGMENT_BITS'(i));
      end
    end
  endfunction

  localparam logic [SEGMENTS*72-1:0] LOG_TABLE = table_of("log");
  localparam logic [SEGMENTS*72-1:0] RECIP_TABLE = table_of("recip");
  localparam logic [SEGMENTS*72-1:0] EXP2_TABLE = table_of("exp2");

  // Entry lookup
  // We OR together the masked entries instead of indexing the table. Yosys
  // turns an indexed constant table into a ROM, folds the index register into
  // its read port and then registers the 72 coefficient bits in its place.
  function automatic logic [71:0] entry(input logic [SEGMENTS-1:0][71:0] coefficients,
                                        input logic [SEGMENT_BITS-1:0] segment);
    entry = '0;
    for (int i = 0; i < SEGMENTS; i++) begin
      entry = entry | (coefficients[i] & {72{segment == SEGMENT_BITS'(i)}});
    end
  endfunction

  // The shared "log_recip" table gives 1/(1 + f) when recip_select is high
  // and ln(1 + f) otherwise. The "recip" and "exp2" tables ignore recip_select.
  logic [71:0] coeffs;

  if (FUNCTION == "log_recip") begin : g_log_recip
    assign coeffs = recip_select ? entry(RECIP_TABLE, index) : entry(LOG_TABLE, index);
  end else if (FUNCTION == "exp2") begin : g_exp2
    assign coeffs = entry(EXP2_TABLE, index);
  end else begin : g_recip
    assign coeffs = entry(RECIP_TABLE, index);
  end

  // Evaluation, six cycles
  grk_poly_eval u_poly (
    .clk      (clk),
    .coeffs   (coeffs),
    .fraction (fraction),
    .value    (value)
  );

endmodule
