// Shared function pipeline of the top
//
// A spot operation gives ln S and 1/S, and a refresh gives the clamped vol and
// rate with vol x root expiry, its reciprocal, the drift and the discounted
// strike. A refresh can enter in any cycle and a spot at most once in four
// cycles, so the spot's log and reciprocal take turns on one evaluator and the
// spot registers hold their operation instead of shifting it every stage.
// Stage registers are clock gated by the valid of the operation they capture,
// and only the two valid chains take the reset.
module grk_func_pipe
  import grk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        op_valid,
  input  logic        op_refresh,
  input  logic [23:0] spot_value,
  input  logic [23:0] log_strike,
  input  logic [23:0] expiry,
  input  logic [23:0] root_expiry,
  input  logic [23:0] vol,
  input  logic [23:0] rate,
  output logic        spot_done,
  output logic [23:0] spot_s,
  output logic [23:0] spot_log,
  output logic [23:0] spot_inv,
  output logic        refresh_done,
  output logic [23:0] refresh_vol,
  output logic [23:0] refresh_rate,
  output logic [23:0] refresh_vol_root,
  output logic [23:0] refresh_recip,
  output logic [23:0] refresh_drift,
  output logic [23:0] refresh_disc_strike
);

  localparam int SPOT_LAST = FUNC_SPOT_LATENCY;
  localparam int REFRESH_LAST = FUNC_REFRESH_LATENCY;

  // Valid chains
  logic spot_in;
  logic refresh_in;
  logic [SPOT_LAST:0] spot_valid;
  logic [REFRESH_LAST:0] refresh_valid;

  assign spot_in = op_valid & ~op_refresh;
  assign refresh_in = op_valid & op_refresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spot_valid <= '0;
      refresh_valid <= '0;
    end else begin
      spot_valid <= {spot_valid[SPOT_LAST-1:0], spot_in};
      refresh_valid <= {refresh_valid[REFRESH_LAST-1:0], refresh_in};
    end
  end

  assign spot_done = spot_valid[SPOT_LAST];
  assign refresh_done = refresh_valid[REFRESH_LAST];

  // Checks start once a reset has reached this block, since the registers power up
  // at random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Spot spacing and the latencies the stage numbers are built for
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (FUNC_SPOT_LATENCY == 10 && FUNC_REFRESH_LATENCY == 16);
      assert (!spot_in || spot_valid[2:0] == '0);
    end
  end

  // Stage clocks
  // Stage n captures the operation that stage n - 1 holds. Spot registers sit
  // in stages 0, 1, 4, 5, 8 and 9 only.
  localparam logic [SPOT_LAST:0] SPOT_STAGES = 11'b011_0011_0011;

  logic [SPOT_LAST:0] spot_load;
  logic [REFRESH_LAST:0] refresh_load;
  logic [SPOT_LAST:0] spot_clk;
  logic [REFRESH_LAST:0] refresh_clk;

  assign spot_load = {spot_valid[SPOT_LAST-1:0], spot_in};
  assign refresh_load = {refresh_valid[REFRESH_LAST-1:0], refresh_in};

  for (genvar n = 0; n <= SPOT_LAST; n++) begin : g_spot_gate
    if (SPOT_STAGES[n]) begin : g_gate
      grk_clock_gate u_gate (
        .clk         (clk),
        .enable      (spot_load[n]),
        .test_enable (test_enable),
        .gated_clk   (spot_clk[n])
      );
    end else begin : g_none
      assign spot_clk[n] = 1'b0;
    end
  end

  for (genvar n = 0; n <= REFRESH_LAST; n++) begin : g_refresh_gate
    grk_clock_gate u_gate (
      .clk         (clk),
      .enable      (refresh_load[n]),
      .test_enable (test_enable),
      .gated_clk   (refresh_clk[n])
    );
  end

  // Spot input register and copies of S
  // A spot register holds its operation for four cycles, so S needs a copy
  // only every fourth stage.
  logic [23:0] spot_stage0;
  logic [23:0] spot_stage4;

  always_ff @(posedge spot_clk[0]) begin
    spot_stage0 <= spot_value;
  end

  always_ff @(posedge spot_clk[4]) begin
    spot_stage4 <= spot_stage0;
  end

  // Stage 1: normalise S
  logic [4:0] spot_position;
  logic [21:0] spot_mantissa;
  logic [4:0] spot_position_held;
  logic [21:0] spot_mantissa_held;

  grk_func_normalize u_spot_normalize (
    .value    (spot_stage0),
    .position (spot_position),
    .mantissa (spot_mantissa)
  );

  always_ff @(posedge spot_clk[1]) begin
    spot_position_held <= spot_position;
    spot_mantissa_held <= spot_mantissa;
  end

  // ln(1 + f) in stage 7 and 1/(1 + f) in stage 8 from one evaluator
  // Spots are at least four cycles apart, so the reciprocal takes the slot after the log.
  logic [23:0] spot_table_value;

  grk_func_interp #(
    .FUNCTION ("log_recip")
  ) u_spot_interp (
    .clk          (clk),
    .recip_select (spot_valid[2]),
    .mantissa     (spot_mantissa_held),
    .value        (spot_table_value)
  );

  // Stage 5: position for both results
  logic [4:0] spot_position_late;

  always_ff @(posedge spot_clk[5]) begin
    spot_position_late <= spot_position_held;
  end

  // ln S and 1/S
  logic [23:0] log_result;
  logic [23:0] inv_result;

  grk_func_log #(
    .FX (12)
  ) u_log (
    .position     (spot_position_late),
    .log_mantissa (spot_table_value),
    .result       (log_result)
  );

  grk_func_recip #(
    .FX (12),
    .FY (22)
  ) u_spot_recip (
    .position       (spot_position_late),
    .recip_mantissa (spot_table_value),
    .result         (inv_result)
  );

  // Spot outputs
  // We load them in stages 8 and 9 rather than at spot_done. They hold until
  // the next spot reaches the same stages, which is after spot_done.
  always_ff @(posedge spot_clk[8]) begin
    spot_s <= spot_stage4;
    spot_log <= log_result;
  end

  always_ff @(posedge spot_clk[9]) begin
    spot_inv <= inv_result;
  end

  // Refresh input register
  logic [23:0] vol_in;
  logic [23:0] rate_in;
  logic [23:0] expiry_in;
  logic [23:0] root_expiry_in;
  logic [23:0] log_strike_in;

  always_ff @(posedge refresh_clk[0]) begin
    vol_in <= vol;
    rate_in <= rate;
    expiry_in <= expiry;
    root_expiry_in <= root_expiry;
    log_strike_in <= log_strike;
  end

  // Clamp vol to [2^14, 2^22] and rate to [-2^20, 2^20]
  logic [22:0] vol_clamped;
  logic [21:0] rate_clamped;

  always_comb begin
    if ($signed(vol_in) < 24'sd16384) begin
      vol_clamped = 23'd16384;
    end else if ($signed(vol_in) > 24'sd4194304) begin
      vol_clamped = 23'd4194304;
    end else begin
      vol_clamped = vol_in[22:0];
    end
  end

  always_comb begin
    if ($signed(rate_in) < -24'sd1048576) begin
      rate_clamped = -22'sd1048576;
    end else if ($signed(rate_in) > 24'sd1048576) begin
      rate_clamped = 22'sd1048576;
    end else begin
      rate_clamped = rate_in[21:0];
    end
  end

  // Stage 1
  logic [REFRESH_LAST-1:1][22:0] vol_stage;
  logic [REFRESH_LAST-1:1][21:0] rate_stage;
  logic [3:1][23:0] log_strike_stage;
  logic [23:0] expiry_held;
  logic [23:0] root_expiry_held;

  always_ff @(posedge refresh_clk[1]) begin
    vol_stage[1] <= vol_clamped;
    rate_stage[1] <= rate_clamped;
    log_strike_stage[1] <= log_strike_in;
    expiry_held <= expiry_in;
    root_expiry_held <= root_expiry_in;
  end

  for (genvar n = 2; n < REFRESH_LAST; n++) begin : g_vol_rate_delay
    always_ff @(posedge refresh_clk[n]) begin
      vol_stage[n] <= vol_stage[n-1];
      rate_stage[n] <= rate_stage[n-1];
    end
  end

  for (genvar n = 2; n <= 3; n++) begin : g_log_strike_delay
    always_ff @(posedge refresh_clk[n]) begin
      log_strike_stage[n] <= log_strike_stage[n-1];
    end
  end

  // vol x root expiry and rate x expiry, stages 2 and 3
  logic [23:0] vol_root_product;
  logic [23:0] rate_expiry_product;

  grk_mul #(
    .SHIFT (22)
  ) u_vol_root_mul (
    .clk       (clk),
    .a         ({1'b0, vol_stage[1]}),
    .b         (root_expiry_held),
    .product   (vol_root_product),
    .saturated ()
  );

  grk_mul #(
    .B_WIDTH (22),
    .SHIFT   (20)
  ) u_rate_expiry_mul (
    .clk       (clk),
    .a         (expiry_held),
    .b         (rate_stage[1]),
    .product   (rate_expiry_product),
    .saturated ()
  );

  // Stage 4: floor of vol x root expiry, ln K - rate x expiry
  logic [22:0] vol_root_floor;
  logic [REFRESH_LAST-1:4][22:0] vol_root_stage;
  logic [13:4][23:0] rate_expiry_stage;
  logic signed [24:0] log_discount_sum;

  assign vol_root_floor = $signed(vol_root_product) < 24'sd256 ? 23'd256 : vol_root_product[22:0];

  always_ff @(posedge refresh_clk[4]) begin
    vol_root_stage[4] <= vol_root_floor;
    rate_expiry_stage[4] <= rate_expiry_product;
    log_discount_sum <= 25'($signed(log_strike_stage[3])) - 25'($signed(rate_expiry_product));
  end

  for (genvar n = 5; n < REFRESH_LAST; n++) begin : g_vol_root_delay
    always_ff @(posedge refresh_clk[n]) begin
      vol_root_stage[n] <= vol_root_stage[n-1];
    end
  end

  for (genvar n = 5; n <= 13; n++) begin : g_rate_expiry_delay
    always_ff @(posedge refresh_clk[n]) begin
      rate_expiry_stage[n] <= rate_expiry_stage[n-1];
    end
  end

  // Stage 5: log discount argument in Q5.19
  logic [23:0] log_discount;
  logic [23:0] log_discount_held;

  grk_func_round #(
    .WIDTH        (25),
    .AMOUNT_WIDTH (1)
  ) u_log_discount_round (
    .value  (log_discount_sum),
    .amount (1'b1),
    .result (log_discount)
  );

  always_ff @(posedge refresh_clk[5]) begin
    log_discount_held <= log_discount;
  end

  // Stage 6: normalise vol x root expiry
  logic [4:0] vol_root_position;
  logic [21:0] vol_root_mantissa;
  logic [12:6][4:0] vol_root_position_stage;
  logic [21:0] vol_root_mantissa_held;

  grk_func_normalize u_vol_root_normalize (
    .value    ({1'b0, vol_root_stage[5]}),
    .position (vol_root_position),
    .mantissa (vol_root_mantissa)
  );

  always_ff @(posedge refresh_clk[6]) begin
    vol_root_position_stage[6] <= vol_root_position;
    vol_root_mantissa_held <= vol_root_mantissa;
  end

  for (genvar n = 7; n <= 12; n++) begin : g_vol_root_position_delay
    always_ff @(posedge refresh_clk[n]) begin
      vol_root_position_stage[n] <= vol_root_position_stage[n-1];
    end
  end

  // Reciprocal term, stages 7 to 12
  logic [23:0] recip_table_value;
  logic [23:0] recip_result;
  logic [REFRESH_LAST-1:13][23:0] recip_stage;

  grk_func_interp #(
    .FUNCTION ("recip")
  ) u_refresh_interp (
    .clk          (clk),
    .recip_select (1'b0),
    .mantissa     (vol_root_mantissa_held),
    .value        (recip_table_value)
  );

  grk_func_recip #(
    .FX (18),
    .FY (12)
  ) u_refresh_recip (
    .position       (vol_root_position_stage[12]),
    .recip_mantissa (recip_table_value),
    .result         (recip_result)
  );

  always_ff @(posedge refresh_clk[13]) begin
    recip_stage[13] <= recip_result;
  end

  for (genvar n = 14; n < REFRESH_LAST; n++) begin : g_recip_delay
    always_ff @(posedge refresh_clk[n]) begin
      recip_stage[n] <= recip_stage[n-1];
    end
  end

  // Stage 6: log discount argument, one more stage
  // The argument is narrower than the product, so it takes the spare stage.
  logic [23:0] log_discount_late;

  always_ff @(posedge refresh_clk[6]) begin
    log_discount_late <= log_discount_held;
  end

  // Stage 7: z = log discount argument x log2 e
  // The product stays exact, because the exponential splits it by truncation.
  logic [27:0] log_discount_product;
  logic [27:0] log_discount_z;

  grk_func_log2e u_log2e (
    .value   (log_discount_late),
    .product (log_discount_product)
  );

  always_ff @(posedge refresh_clk[7]) begin
    log_discount_z <= log_discount_product;
  end

  // Discounted strike, stages 8 to 13, then two register stages
  logic [23:0] exp_result;
  logic [15:14][23:0] disc_strike_stage;

  grk_func_exp u_exp (
    .clk     (clk),
    .product (log_discount_z),
    .result  (exp_result)
  );

  always_ff @(posedge refresh_clk[14]) begin
    disc_strike_stage[14] <= exp_result;
  end

  always_ff @(posedge refresh_clk[15]) begin
    disc_strike_stage[15] <= disc_strike_stage[14];
  end

  // rate x expiry x reciprocal term, stages 14 and 15
  // The reciprocal term is never negative, so we leave its sign bit out.
  logic [23:0] drift_product;

  grk_mul #(
    .B_WIDTH  (23),
    .B_SIGNED (1'b0),
    .SHIFT    (16)
  ) u_drift_mul (
    .clk       (clk),
    .a         (rate_expiry_stage[13]),
    .b         (recip_stage[13][22:0]),
    .product   (drift_product),
    .saturated ()
  );

  // Drift, with vol x root expiry read as Q5.19
  logic signed [27:0] drift_sum;
  logic [23:0] drift;

  assign drift_sum = (28'($signed(drift_product)) <<< 3) + 28'(vol_root_stage[REFRESH_LAST-1]);

  grk_func_round #(
    .WIDTH        (28),
    .AMOUNT_WIDTH (2)
  ) u_drift_round (
    .value  (drift_sum),
    .amount (2'd3),
    .result (drift)
  );

  // Refresh outputs
  always_ff @(posedge refresh_clk[REFRESH_LAST]) begin
    refresh_vol <= {1'b0, vol_stage[REFRESH_LAST-1]};
    refresh_rate <= 24'($signed(rate_stage[REFRESH_LAST-1]));
    refresh_vol_root <= {1'b0, vol_root_stage[REFRESH_LAST-1]};
    refresh_recip <= recip_stage[REFRESH_LAST-1];
    refresh_drift <= drift;
    refresh_disc_strike <= disc_strike_stage[15];
  end

endmodule
