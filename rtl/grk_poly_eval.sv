// Piecewise-quadratic evaluator, c0 + (c1 + c2 u) u in six cycles
module grk_poly_eval (
  input  logic        clk,
  input  logic [71:0] coeffs,
  input  logic [15:0] fraction,
  output logic [23:0] value
);

  // Coefficients and fraction delay line
  logic [23:0] c1_delay [3];
  logic [23:0] c0_delay [5];
  logic [15:0] fraction_delay [3];

  always_ff @(posedge clk) begin
    c1_delay[0] <= coeffs[47:24];
    c0_delay[0] <= coeffs[23:0];
    fraction_delay[0] <= fraction;
    for (int i = 1; i < 3; i++) begin
      c1_delay[i] <= c1_delay[i-1];
      fraction_delay[i] <= fraction_delay[i-1];
    end
    for (int i = 1; i < 5; i++) begin
      c0_delay[i] <= c0_delay[i-1];
    end
  end

  // t = c2 u
  logic [23:0] t;
  logic t_saturated;

  grk_mul #(
    .A_WIDTH   (24),
    .B_WIDTH   (16),
    .B_SIGNED  (1'b0),
    .SHIFT     (16),
    .OUT_WIDTH (24)
  ) u_mul_t (
    .clk       (clk),
    .a         (coeffs[71:48]),
    .b         (fraction),
    .product   (t),
    .saturated (t_saturated)
  );

  // p = c1 + t
  logic signed [24:0] p_sum;
  logic [23:0] p;

  assign p_sum = $signed(c1_delay[1]) + $signed(t);

  always_ff @(posedge clk) begin
    if (p_sum[24] != p_sum[23]) begin
      p <= {p_sum[24], {23{~p_sum[24]}}};
    end else begin
      p <= p_sum[23:0];
    end
  end

  // v = p u
  logic [23:0] v;
  logic v_saturated;

  grk_mul #(
    .A_WIDTH   (24),
    .B_WIDTH   (16),
    .B_SIGNED  (1'b0),
    .SHIFT     (16),
    .OUT_WIDTH (24)
  ) u_mul_v (
    .clk       (clk),
    .a         (p),
    .b         (fraction_delay[2]),
    .product   (v),
    .saturated (v_saturated)
  );

  // y = c0 + v
  logic signed [24:0] y_sum;

  assign y_sum = $signed(c0_delay[4]) + $signed(v);

  always_ff @(posedge clk) begin
    if (y_sum[24] != y_sum[23]) begin
      value <= {y_sum[24], {23{~y_sum[24]}}};
    end else begin
      value <= y_sum[23:0];
    end
  end

endmodule
