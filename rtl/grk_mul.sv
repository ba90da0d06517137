// Two-stage multiply, round to nearest even and saturate
//
// The first stage forms the partial products and reduces them with a tree of
// 3:2 carry-save adders to a sum and a carry word, which are registered. The
// second stage adds the two words, clears the result's low bit on a tie (which
// turns the round-half-up of the added rounding half into round-half-even) and
// saturates to OUT_WIDTH bits.
module grk_mul #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24,
  parameter bit B_SIGNED = 1,
  parameter int SHIFT = 16,
  parameter int OUT_WIDTH = 24
) (
  input  logic                 clk,
  input  logic [A_WIDTH-1:0]   a,
  input  logic [B_WIDTH-1:0]   b,
  output logic [OUT_WIDTH-1:0] product,
  output logic                 saturated
);

  localparam int SUM_WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int ROWS = B_WIDTH + 1;
  localparam int QUOTIENT_WIDTH = SUM_WIDTH - SHIFT;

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

  // A partial product bit of negative weight is stored inverted, so it adds
  // 2^k too much. The constant row takes that back and adds the rounding half.
  function automatic logic negative_weight(input int a_bit, input int b_bit);
    return (a_bit == A_WIDTH - 1) != (B_SIGNED && b_bit == B_WIDTH - 1);
  endfunction

  function automatic logic [SUM_WIDTH-1:0] correction();
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < B_WIDTH; i++) begin
      for (int j = 0; j < A_WIDTH; j++) begin
        if (negative_weight(j, i)) begin
          total = total - (SUM_WIDTH'(1) << (i + j));
        end
      end
    end
    if (SHIFT > 0) begin
      total = total + (SUM_WIDTH'(1) << (SHIFT - 1));
    end
    return total;
  endfunction

  localparam logic [SUM_WIDTH-1:0] CORRECTION = correction();

  // Partial products and carry-save reduction
  // Each level works in place from the low rows up, so a row is always read
  // before its slot is written again.
  logic [SUM_WIDTH-1:0] reduced_sum;
  logic [SUM_WIDTH-1:0] reduced_carry;

  function automatic logic [8*(LEVELS+1)-1:0] rows_table();
    for (int level = 0; level <= LEVELS; level++) begin
      rows_table[8*level +: 8] = 8'(rows_at(level));
    end
  endfunction

  function automatic logic [B_WIDTH*SUM_WIDTH-1:0] negative_table();
    negative_table = '0;
    for (int i = 0; i < B_WIDTH; i++) begin
      for (int j = 0; j < A_WIDTH; j++) begin
        negative_table[i*SUM_WIDTH + i + j] = negative_weight(j, i);
      end
    end
  endfunction

  localparam logic [8*(LEVELS+1)-1:0] ROWS_AT = rows_table();
  localparam logic [B_WIDTH*SUM_WIDTH-1:0] NEGATIVE_ROWS = negative_table();

  always_comb begin
    logic [SUM_WIDTH-1:0] rows [ROWS];
    logic [SUM_WIDTH-1:0] x;
    logic [SUM_WIDTH-1:0] y;
    logic [SUM_WIDTH-1:0] z;
    int count;

    for (int i = 0; i < B_WIDTH; i++) begin
      rows[i] = ((SUM_WIDTH'(a & {A_WIDTH{b[i]}})) << i) ^ NEGATIVE_ROWS[i*SUM_WIDTH +: SUM_WIDTH];
    end
    rows[B_WIDTH] = CORRECTION;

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

  always_ff @(posedge clk) begin
    sum_word <= reduced_sum;
    carry_word <= reduced_carry;
  end

  // Sum, tie and quotient
  logic [SUM_WIDTH-1:0] sum;
  logic tie;
  logic [QUOTIENT_WIDTH-1:0] quotient;
  logic [OUT_WIDTH-1:0] rounded;

  assign sum = sum_word + carry_word;

  if (SHIFT > 0) begin : g_round
    assign tie = sum[SHIFT-1:0] == '0;
  end else begin : g_exact
    assign tie = 1'b0;
  end

  assign quotient = sum[SUM_WIDTH-1:SHIFT];
  assign rounded = {quotient[OUT_WIDTH-1:1], quotient[0] & ~tie};

  // Saturation
  logic fits;
  logic negative;

  assign fits = quotient[QUOTIENT_WIDTH-1:OUT_WIDTH-1] == '0 || quotient[QUOTIENT_WIDTH-1:OUT_WIDTH-1] == '1;
  assign negative = quotient[QUOTIENT_WIDTH-1];

  always_ff @(posedge clk) begin
    if (fits) begin
      product <= rounded;
    end else begin
      product <= {negative, {(OUT_WIDTH-1){~negative}}};
    end
    saturated <= ~fits;
  end

endmodule
