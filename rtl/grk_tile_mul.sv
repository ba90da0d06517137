// Shared tile multiplier with two rounding positions
//
// This is grk_mul for 24 x 24 signed operands, except that each operation
// picks one of two shifts with shift_select, registered alongside a and b. The
// constant row of the carry-save tree brings the selected rounding half, and
// the second stage rounds and saturates at the selected position, so one
// multiplier can serve operations whose formats differ.
module grk_tile_mul #(
  parameter int SHIFT_0 = 16,
  parameter int SHIFT_1 = 16
) (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  input  logic        shift_select,
  output logic [23:0] product,
  output logic        saturated
);

  localparam int SUM_WIDTH = 48;
  localparam int ROWS = 25;

  // Rows left after each level of 3:2 adders
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Bits of negative weight are stored inverted, and the constant row takes
  // back their excess along with the rounding half
  function automatic logic negative_weight(input int a_bit, input int b_bit);
    return (a_bit == 23) != (b_bit == 23);
  endfunction

  function automatic logic [SUM_WIDTH-1:0] correction(input int shift);
    logic [SUM_WIDTH-1:0] total;
    total = SUM_WIDTH'(1) << (shift - 1);
    for (int i = 0; i < 24; i++) begin
      for (int j = 0; j < 24; j++) begin
        if (negative_weight(j, i)) begin
          total = total - (SUM_WIDTH'(1) << (i + j));
        end
      end
    end
    return total;
  endfunction

  localparam logic [SUM_WIDTH-1:0] CORRECTION_0 = correction(SHIFT_0);
  localparam logic [SUM_WIDTH-1:0] CORRECTION_1 = correction(SHIFT_1);

  // Partial products and carry-save reduction
  logic [SUM_WIDTH-1:0] reduced_sum;
  logic [SUM_WIDTH-1:0] reduced_carry;

  function automatic logic [8*(LEVELS+1)-1:0] rows_table();
    for (int level = 0; level <= LEVELS; level++) begin
      rows_table[8*level +: 8] = 8'(rows_at(level));
    end
  endfunction

  function automatic logic [24*SUM_WIDTH-1:0] negative_table();
    negative_table = '0;
    for (int i = 0; i < 24; i++) begin
      for (int j = 0; j < 24; j++) begin
        negative_table[i*SUM_WIDTH + i + j] = negative_weight(j, i);
      end
    end
  endfunction

  localparam logic [8*(LEVELS+1)-1:0] ROWS_AT = rows_table();
  localparam logic [24*SUM_WIDTH-1:0] NEGATIVE_ROWS = negative_table();

  always_comb begin
    logic [SUM_WIDTH-1:0] rows [ROWS];
    logic [SUM_WIDTH-1:0] x;
    logic [SUM_WIDTH-1:0] y;
    logic [SUM_WIDTH-1:0] z;
    int count;

    for (int i = 0; i < 24; i++) begin
      rows[i] = ((SUM_WIDTH'(a & {24{b[i]}})) << i) ^ NEGATIVE_ROWS[i*SUM_WIDTH +: SUM_WIDTH];
    end
    rows[24] = shift_select ? CORRECTION_1 : CORRECTION_0;

    for (int level = 0; level < LEVELS; level++) begin
      count = int'(ROWS_AT[8*level +: 8]);
      for (int group = 0; group < count / 3; group++) begin
        x = rows[3*group];
        y = rows[3*group+1];
        z = rows[3*group+2];
        rows[2*group] = x ^ y ^ z;
        rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int row = count / 3 * 3; row < count; row++) begin
        rows[row-count/3] = rows[row];
      end
    end

    reduced_sum = rows[0];
    reduced_carry = rows[1];
  end

  logic [SUM_WIDTH-1:0] sum_word;
  logic [SUM_WIDTH-1:0] carry_word;
  logic shift_select_q;

  always_ff @(posedge clk) begin
    sum_word <= reduced_sum;
    carry_word <= reduced_carry;
    shift_select_q <= shift_select;
  end

  // Quotient, tie and range for each shift
  logic [SUM_WIDTH-1:0] sum;
  logic [23:0] rounded_0;
  logic [23:0] rounded_1;
  logic fits_0;
  logic fits_1;
  logic negative;

  assign sum = sum_word + carry_word;
  assign rounded_0 = {sum[SHIFT_0+23:SHIFT_0+1], sum[SHIFT_0] & (sum[SHIFT_0-1:0] != '0)};
  assign rounded_1 = {sum[SHIFT_1+23:SHIFT_1+1], sum[SHIFT_1] & (sum[SHIFT_1-1:0] != '0)};
  assign fits_0 = sum[SUM_WIDTH-1:SHIFT_0+23] == '0 || sum[SUM_WIDTH-1:SHIFT_0+23] == '1;
  assign fits_1 = sum[SUM_WIDTH-1:SHIFT_1+23] == '0 || sum[SUM_WIDTH-1:SHIFT_1+23] == '1;
  assign negative = sum[SUM_WIDTH-1];

  // Select and saturate
  logic fits;
  logic [23:0] rounded;

  assign fits = shift_select_q ? fits_1 : fits_0;
  assign rounded = shift_select_q ? rounded_1 : rounded_0;

  always_ff @(posedge clk) begin
    if (fits) begin
      product <= rounded;
    end else begin
      product <= {negative, {23{~negative}}};
    end
    saturated <= ~fits;
  end

endmodule
