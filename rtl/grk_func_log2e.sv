// Exact product z = y x log2 e of a Q5.19 value, bits 46 to 19
module grk_func_log2e (
  input  logic [23:0] value,
  output logic [27:0] product
);

  // Signed digits of LOG2E = 6,051,102
  // Twelve set bits recode to nine digits, 2^23 - 2^21 - 2^18 + 2^14 + 2^12
  // + 2^10 + 2^8 + 2^5 - 2^1, so we add nine shifted copies of y.
  localparam int TERMS = 9;
  localparam logic [TERMS*32-1:0] SHIFT_BITS = {32'd23, 32'd21, 32'd18, 32'd14, 32'd12, 32'd10, 32'd8, 32'd5, 32'd1};
  localparam logic [TERMS-1:0] NEGATIVE = 9'b011000001;

  // Each copy is y with its sign bit flipped, read as unsigned and inverted
  // for a negative digit. One constant row takes back both offsets, so no
  // copy needs sign extension.
  function automatic logic [47:0] offset_row();
    logic [47:0] total;
    total = '0;
    for (int i = 0; i < TERMS; i++) begin
      total = total - (48'd1 << (23 + SHIFT_BITS[(TERMS-1-i)*32 +: 32]));
      if (NEGATIVE[TERMS-1-i]) begin
        total = total + (48'd1 << SHIFT_BITS[(TERMS-1-i)*32 +: 32]);
      end
    end
    return total;
  endfunction

  localparam logic [47:0] OFFSET = offset_row();

  // Sum of the rows
  logic [23:0] flipped;
  logic [23:0] inverted;
  logic [47:0] sum;

  assign flipped = {~value[23], value[22:0]};
  assign inverted = ~flipped;

  always_comb begin
    sum = OFFSET;
    for (int i = 0; i < TERMS; i++) begin
      if (NEGATIVE[TERMS-1-i]) begin
        sum = sum + (48'(inverted) << SHIFT_BITS[(TERMS-1-i)*32 +: 32]);
      end else begin
        sum = sum + (48'(flipped) << SHIFT_BITS[(TERMS-1-i)*32 +: 32]);
      end
    end
  end

  assign product = sum[46:19];

endmodule
