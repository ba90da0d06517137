// Greeks tile
//
// The tile takes one option record every fourth cycle and returns its five
// Greeks TILE_LATENCY cycles later. Work runs on a 4-cycle frame that restarts
// with each record. A value is held in one register per frame stage, a single
// evaluator gives n(d1), N(d2) and N(d1) in three slots of the frame, and four
// shared multipliers form the twelve products, each taking one product per slot.
module grk_tile
  import grk_pkg::*;
  import grk_coeff_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         rec_valid,
  input  logic         rec_tag,
  input  logic         rec_put,
  input  logic [191:0] rec_data,
  input  logic         spot_valid,
  input  logic         spot_tag,
  input  logic [71:0]  spot_data,
  output logic         res_valid,
  output logic [119:0] res_data,
  output logic [4:0]   res_sat,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam logic [23:0] ONE = 24'h400000;

  // Record fields on rec_data
  localparam int FIELD_LOG_STRIKE = 0;
  localparam int FIELD_ROOT_EXPIRY = 24;
  localparam int FIELD_HALF_INV_EXPIRY = 48;
  localparam int FIELD_RATE = 72;
  localparam int FIELD_VOL_ROOT = 96;
  localparam int FIELD_RECIP = 120;
  localparam int FIELD_DRIFT = 144;
  localparam int FIELD_DISC_STRIKE = 168;

  // Spot terms on spot_data
  localparam int SPOT_PRICE = 0;
  localparam int SPOT_LOG = 24;
  localparam int SPOT_INVERSE = 48;

  // Fields that ride to the late stages
  typedef struct packed {
    logic [23:0] vst;
    logic [23:0] recip;
    logic [23:0] sqt;
    logic [23:0] hit;
    logic        put;
  } carried_t;

  // Saturation to 24 bits, flag in bit 24
  function automatic logic [24:0] saturate(input logic signed [31:0] value);
    logic [24:0] result;
    if (value[31:23] == '0 || value[31:23] == '1) begin
      result = {1'b0, value[23:0]};
    end else if (value[31]) begin
      result = {1'b1, 24'h800000};
    end else begin
      result = {1'b1, 24'h7fffff};
    end
    return result;
  endfunction

  function automatic logic signed [31:0] extend(input logic [23:0] value);
    return 32'(signed'(value));
  endfunction

  assign scan_out = '0;

  // Frame phase
  logic record_valid_q;
  logic [1:0] phase;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
      phase <= 2'd0;
    end else begin
      record_valid_q <= rec_valid;
      if (record_valid_q) begin
        phase <= 2'd1;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // Frame clocks, clk_frame[k] at edges k modulo 4 after the record
  logic [3:0] clk_frame;

  for (genvar slot = 0; slot < 4; slot++) begin : g_frame_gate
    grk_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (phase == 2'(slot + 3)),
      .test_enable (scan_en),
      .gated_clk   (clk_frame[slot])
    );
  end

  // Valid pipeline
  // The datapath below is scheduled for a TILE_LATENCY of 22 and must be
  // rescheduled if the package value changes.
  logic [TILE_LATENCY-2:0] valid_pipe;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      res_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[TILE_LATENCY-3:0], record_valid_q};
      res_valid <= valid_pipe[TILE_LATENCY-2];
    end
  end

  // Record input register
  logic clk_record;
  logic [191:0] record;
  logic record_tag;
  logic record_put;

  grk_clock_gate u_record_gate (
    .clk         (clk_core),
    .enable      (rec_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_record)
  );

  always_ff @(posedge clk_record) begin
    record <= rec_data;
    record_tag <= rec_tag;
    record_put <= rec_put;
  end

  // Spot input register
  logic clk_spot;
  logic spot_valid_q;
  logic spot_tag_q;
  logic [71:0] spot_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spot_valid_q <= 1'b0;
    end else begin
      spot_valid_q <= spot_valid;
    end
  end

  grk_clock_gate u_spot_gate (
    .clk         (clk_core),
    .enable      (spot_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_spot)
  );

  always_ff @(posedge clk_spot) begin
    spot_tag_q <= spot_tag;
    spot_q <= spot_data;
  end

  // Spot banks, one per walk tag
  logic clk_bank0;
  logic clk_bank1;
  logic [71:0] spot_bank0;
  logic [71:0] spot_bank1;

  grk_clock_gate u_bank0_gate (
    .clk         (clk_core),
    .enable      (spot_valid_q && !spot_tag_q),
    .test_enable (scan_en),
    .gated_clk   (clk_bank0)
  );

  grk_clock_gate u_bank1_gate (
    .clk         (clk_core),
    .enable      (spot_valid_q && spot_tag_q),
    .test_enable (scan_en),
    .gated_clk   (clk_bank1)
  );

  always_ff @(posedge clk_bank0) begin
    spot_bank0 <= spot_q;
  end

  always_ff @(posedge clk_bank1) begin
    spot_bank1 <= spot_q;
  end

  // Shared multipliers, by the edge at which each product's first stage loads:
  //   xr_mul  xr 5, rk 6, t1 20
  //   sn_mul  sn 16, ns 17, snv 18, gamma 19
  //   nd_mul  nd 16, nds 18, t2 19
  //   vn_mul  vega 18, vn 20
  // A product is valid for the one cycle after its second stage loads, so every
  // consumer below reads it in exactly that cycle or holds it.
  logic [23:0] xr_mul_a;
  logic [23:0] xr_mul_b;
  logic xr_mul_shift;
  logic [23:0] xr_mul_product;
  logic xr_mul_saturated;
  logic [23:0] sn_mul_a;
  logic [23:0] sn_mul_b;
  logic sn_mul_shift;
  logic [23:0] sn_mul_product;
  logic sn_mul_saturated;
  logic [23:0] nd_mul_a;
  logic [23:0] nd_mul_b;
  logic nd_mul_shift;
  logic [23:0] nd_mul_product;
  logic nd_mul_saturated;
  logic [23:0] vn_mul_a;
  logic [23:0] vn_mul_b;
  logic vn_mul_shift;
  logic [23:0] vn_mul_product;
  logic vn_mul_saturated;

  // Evaluator
  logic [71:0] eval_coeffs;
  logic [15:0] eval_fraction;
  logic [23:0] eval_value;

  grk_poly_eval u_evaluator (
    .clk      (clk_core),
    .coeffs   (eval_coeffs),
    .fraction (eval_fraction),
    .value    (eval_value)
  );

  // Stage 1, edge 4: x = ln S - ln K
  logic [71:0] record_spot;
  logic [24:0] x_next;
  logic [23:0] x;
  logic [23:0] stage1_drift;
  logic [23:0] stage1_rate;
  logic [23:0] stage1_kdisc;
  logic stage1_tag;
  carried_t stage1;

  assign record_spot = record_tag ? spot_bank1 : spot_bank0;
  assign x_next = saturate(extend(record_spot[SPOT_LOG +: 24]) - extend(record[FIELD_LOG_STRIKE +: 24]));

  // Edge 7: d1 = xr + drift
  logic [24:0] d1_next;
  logic [23:0] d1;

  assign d1_next = saturate(extend(xr_mul_product) + extend(stage1_drift));

  // Edge 8: d2 = d1 - vst, and the segment of |d1|
  // We fold the round-half-even increment of rne(4 d1 - vst, 2) into the
  // subtraction. Bit 2 of 4 d1 - vst depends on d1[0] and vst alone.
  logic vst_negated_bit2;
  logic d2_total_bit2;
  logic signed [31:0] d2_biased;
  logic [24:0] d2_next;
  logic d1_negative_next;
  logic d1_beyond_next;
  logic [SEGMENT_BITS-1:0] d1_index_next;
  logic [15:0] d1_fraction_next;

  assign vst_negated_bit2 = ~stage1.vst[2] ^ (stage1.vst[1:0] == 2'b00);
  assign d2_total_bit2 = d1[0] ^ vst_negated_bit2;
  assign d2_biased = 32'(signed'({d1, 1'b1, d2_total_bit2})) + extend(~stage1.vst);
  assign d2_next = saturate(d2_biased >>> 2);

  grk_tile_normal_index u_d1_index (
    .d        (d1),
    .negative (d1_negative_next),
    .beyond   (d1_beyond_next),
    .index    (d1_index_next),
    .fraction (d1_fraction_next)
  );

  logic [23:0] stage2_rk;
  logic [23:0] stage2_d2;
  logic stage2_tag;
  logic stage2_negative1;
  logic d1_beyond;
  logic [SEGMENT_BITS-1:0] d1_index;
  logic [15:0] d1_fraction;
  carried_t stage2;

  // Edge 9: segment of |d2|
  logic d2_negative_next;
  logic d2_beyond_next;
  logic [SEGMENT_BITS-1:0] d2_index_next;
  logic [15:0] d2_fraction_next;
  logic d2_negative;
  logic d2_beyond;
  logic [SEGMENT_BITS-1:0] d2_index;
  logic [15:0] d2_fraction;

  grk_tile_normal_index u_d2_index (
    .d        (stage2_d2),
    .negative (d2_negative_next),
    .beyond   (d2_beyond_next),
    .index    (d2_index_next),
    .fraction (d2_fraction_next)
  );

  // Edges 9, 11 and 12: n(|d1|), N(|d2|) and N(|d1|) enter the evaluator
  logic cdf_beyond;
  logic [SEGMENT_BITS-1:0] cdf_index;
  logic [15:0] cdf_fraction;
  logic [71:0] cdf_coeffs;
  logic [71:0] pdf_coeffs;

  assign cdf_beyond = phase == 2'd2 ? d2_beyond : d1_beyond;
  assign cdf_index = phase == 2'd2 ? d2_index : d1_index;
  // The index takes the top SEGMENT_BITS of |d|, so the low FRACTION_ZEROS bits of
  // every fraction are zero. They go on as constants, because their registers load
  // nothing in reset and keep power-up values until the first frame.
  localparam int FRACTION_ZEROS = SEGMENT_BITS - 3;

  assign cdf_fraction = {phase == 2'd2 ? d2_fraction[15:FRACTION_ZEROS] : d1_fraction[15:FRACTION_ZEROS], FRACTION_ZEROS'(0)};
  assign cdf_coeffs = cdf_beyond ? {48'd0, ONE} : coeff_ncdf(cdf_index);
  assign pdf_coeffs = d1_beyond ? '0 : coeff_npdf(d1_index);

  always_ff @(posedge clk_core) begin
    if (phase == 2'd0) begin
      eval_coeffs <= pdf_coeffs;
    end else begin
      eval_coeffs <= cdf_coeffs;
    end
    eval_fraction <= cdf_fraction;
  end

  // Stage 3, edge 12
  logic [23:0] stage3_rk;
  logic [23:0] stage3_d2;
  logic stage3_tag;
  logic stage3_negative1;
  logic stage3_negative2;
  carried_t stage3;
  logic [71:0] stage3_spot;

  assign stage3_spot = stage3_tag ? spot_bank1 : spot_bank0;

  // Stage 4, edge 16
  logic [23:0] stage4_rk;
  logic stage4_negative1;
  logic stage4_negative2;
  logic [23:0] nd1_hold;
  carried_t stage4;

  // Stage 5, edge 20
  logic stage5_put;

  // Edge 18: nq = N(d2) for a call, 1 - N(d2) for a put
  logic [23:0] nq_next;

  assign nq_next = (stage4.put ^ stage4_negative2) ? ONE - eval_value : eval_value;

  // Edge 19: delta
  logic signed [31:0] nd1_cdf;
  logic [24:0] delta_next;

  assign nd1_cdf = stage4_negative1 ? extend(ONE) - extend(eval_value) : extend(eval_value);
  assign delta_next = stage4.put ? saturate(nd1_cdf - extend(ONE)) : {1'b0, nd1_cdf[23:0]};

  // Edge 22: theta and vanna
  logic [23:0] t2_hold;
  logic signed [31:0] theta_sum;
  logic [24:0] theta_next;
  logic [24:0] vanna_next;

  assign theta_sum = stage5_put ? extend(t2_hold) - extend(xr_mul_product)
                               : -extend(xr_mul_product) - extend(t2_hold);
  assign theta_next = saturate(theta_sum);
  assign vanna_next = saturate(-extend(vn_mul_product));

  // Result registers, each loaded at its own edge
  logic [23:0] res_delta;
  logic [23:0] res_gamma;
  logic [23:0] res_vega;
  logic [23:0] res_theta;
  logic [23:0] res_vanna;
  logic res_delta_sat;
  logic res_gamma_sat;
  logic res_vega_sat;
  logic res_theta_sat;
  logic res_vanna_sat;

  assign res_data = {res_vanna, res_theta, res_vega, res_gamma, res_delta};
  assign res_sat = {res_vanna_sat, res_theta_sat, res_vega_sat, res_gamma_sat, res_delta_sat};

  // Edges 4, 8, 12, 16 and 20
  always_ff @(posedge clk_frame[0]) begin
    x <= x_next[23:0];
    stage1_drift <= record[FIELD_DRIFT +: 24];
    stage1_rate <= record[FIELD_RATE +: 24];
    stage1_kdisc <= record[FIELD_DISC_STRIKE +: 24];
    stage1_tag <= record_tag;
    stage1.vst <= record[FIELD_VOL_ROOT +: 24];
    stage1.recip <= record[FIELD_RECIP +: 24];
    stage1.sqt <= record[FIELD_ROOT_EXPIRY +: 24];
    stage1.hit <= record[FIELD_HALF_INV_EXPIRY +: 24];
    stage1.put <= record_put;

    stage2 <= stage1;
    stage2_tag <= stage1_tag;
    stage2_rk <= xr_mul_product;
    stage2_d2 <= d2_next[23:0];
    stage2_negative1 <= d1_negative_next;
    d1_beyond <= d1_beyond_next;
    d1_index <= d1_index_next;
    d1_fraction <= d1_fraction_next;

    stage3 <= stage2;
    stage3_tag <= stage2_tag;
    stage3_rk <= stage2_rk;
    stage3_d2 <= stage2_d2;
    stage3_negative1 <= stage2_negative1;
    stage3_negative2 <= d2_negative;

    stage4 <= stage3;
    stage4_rk <= stage3_rk;
    stage4_negative1 <= stage3_negative1;
    stage4_negative2 <= stage3_negative2;
    nd1_hold <= eval_value;

    stage5_put <= stage4.put;
    res_vega <= vn_mul_product;
    res_vega_sat <= vn_mul_saturated;
  end

  // Edges 9 and 21
  always_ff @(posedge clk_frame[1]) begin
    d2_negative <= d2_negative_next;
    d2_beyond <= d2_beyond_next;
    d2_index <= d2_index_next;
    d2_fraction <= d2_fraction_next;

    t2_hold <= nd_mul_product;
    res_gamma <= sn_mul_product;
    res_gamma_sat <= sn_mul_saturated;
  end

  // Edge 22
  always_ff @(posedge clk_frame[2]) begin
    res_theta <= theta_next[23:0];
    res_theta_sat <= theta_next[24];
    res_vanna <= vanna_next[23:0];
    res_vanna_sat <= vanna_next[24];
  end

  // Edges 7 and 19
  always_ff @(posedge clk_frame[3]) begin
    d1 <= d1_next[23:0];

    res_delta <= delta_next[23:0];
    res_delta_sat <= delta_next[24];
  end

  // Multiplier operands
  // The b operands and the selects load one cycle ahead of the first stage,
  // so only the one-hot select of a sits in front of the multiply.
  logic xr_select_x;
  logic xr_select_rate;
  logic xr_select_snv;
  logic sn_select_eval;
  logic sn_select_hold;
  logic sn_select_product;
  logic nd_select_eval;
  logic nd_select_product;
  logic nd_select_rk;
  logic vn_select_sn;
  logic vn_select_nds;

  always_ff @(posedge clk_core) begin
    xr_select_x <= phase == 2'd3;
    xr_select_rate <= phase == 2'd0;
    xr_select_snv <= phase == 2'd2;
    xr_mul_shift <= phase == 2'd0;
    case (phase)
      2'd3: xr_mul_b <= record[FIELD_RECIP +: 24];
      2'd0: xr_mul_b <= stage1_kdisc;
      default: xr_mul_b <= stage4.hit;
    endcase

    sn_select_eval <= phase == 2'd2;
    sn_select_hold <= phase == 2'd3;
    sn_select_product <= phase == 2'd0 || phase == 2'd1;
    sn_mul_shift <= phase == 2'd0;
    case (phase)
      2'd2: sn_mul_b <= stage3_spot[SPOT_PRICE +: 24];
      2'd3: sn_mul_b <= stage3_spot[SPOT_INVERSE +: 24];
      2'd0: sn_mul_b <= stage4.vst;
      default: sn_mul_b <= stage4.recip;
    endcase

    nd_select_eval <= phase == 2'd2;
    nd_select_product <= phase == 2'd0;
    nd_select_rk <= phase == 2'd1;
    nd_mul_shift <= phase == 2'd2;
    case (phase)
      2'd2: nd_mul_b <= stage3_d2;
      2'd1: nd_mul_b <= nq_next;
      default: nd_mul_b <= stage4.sqt;
    endcase

    vn_select_sn <= phase == 2'd0;
    vn_select_nds <= phase == 2'd2;
    vn_mul_shift <= phase == 2'd2;
    if (phase[1]) begin
      vn_mul_b <= stage4.recip;
    end else begin
      vn_mul_b <= stage4.sqt;
    end
  end

  assign xr_mul_a = ({24{xr_select_x}} & x)
                  | ({24{xr_select_rate}} & stage1_rate)
                  | ({24{xr_select_snv}} & sn_mul_product);
  assign sn_mul_a = ({24{sn_select_eval}} & eval_value)
                  | ({24{sn_select_hold}} & nd1_hold)
                  | ({24{sn_select_product}} & sn_mul_product);
  assign nd_mul_a = ({24{nd_select_eval}} & eval_value)
                  | ({24{nd_select_product}} & nd_mul_product)
                  | ({24{nd_select_rk}} & stage4_rk);
  assign vn_mul_a = ({24{vn_select_sn}} & sn_mul_product)
                  | ({24{vn_select_nds}} & nd_mul_product);

  // xr = mul(x, 20, recip, 12, 16), rk = mul(rate, 22, kdisc, 6, 8),
  // t1 = mul(snv, 9, hit, 15, 8)
  grk_tile_mul #(
    .SHIFT_0 (16),
    .SHIFT_1 (20)
  ) u_xr_mul (
    .clk          (clk_core),
    .a            (xr_mul_a),
    .b            (xr_mul_b),
    .shift_select (xr_mul_shift),
    .product      (xr_mul_product),
    .saturated    (xr_mul_saturated)
  );

  // sn = mul(nd1, 22, S, 12, 13), ns = mul(nd1, 22, 1/S, 22, 23),
  // snv = mul(sn, 13, vst, 18, 9), gamma = mul(ns, 23, recip, 12, 14)
  grk_tile_mul #(
    .SHIFT_0 (21),
    .SHIFT_1 (22)
  ) u_sn_mul (
    .clk          (clk_core),
    .a            (sn_mul_a),
    .b            (sn_mul_b),
    .shift_select (sn_mul_shift),
    .product      (sn_mul_product),
    .saturated    (sn_mul_saturated)
  );

  // nd = mul(nd1, 22, d2, 16, 20), nds = mul(nd, 20, sqt, 20, 18),
  // t2 = mul(rk, 8, nq, 22, 8)
  grk_tile_mul #(
    .SHIFT_0 (22),
    .SHIFT_1 (18)
  ) u_nd_mul (
    .clk          (clk_core),
    .a            (nd_mul_a),
    .b            (nd_mul_b),
    .shift_select (nd_mul_shift),
    .product      (nd_mul_product),
    .saturated    (nd_mul_saturated)
  );

  // vega = mul(sn, 13, sqt, 20, 11), vn = mul(nds, 18, recip, 12, 18)
  grk_tile_mul #(
    .SHIFT_0 (22),
    .SHIFT_1 (12)
  ) u_vn_mul (
    .clk          (clk_core),
    .a            (vn_mul_a),
    .b            (vn_mul_b),
    .shift_select (vn_mul_shift),
    .product      (vn_mul_product),
    .saturated    (vn_mul_saturated)
  );

endmodule
