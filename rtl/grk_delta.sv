// Greek changes for one row of two tiles
// Each tile's result is captured with its prior word, which the prior bank read
// just in time, in the tile's own holding registers. Each tile has its own
// subtract and saturate, and since the two tiles of a row capture two cycles
// apart, a select after them forms the row's output word. The captured result
// is also the data of the tile's prior write-back.
module grk_delta
  import grk_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [1:0]          capture,
  input  logic [1:0]          capture_next,
  input  logic [1:0]          loaded,
  input  logic [1:0]          put,
  input  logic [1:0]          tag,
  input  logic [1:0][7:0]     step,
  input  logic [1:0]          res_valid,
  input  logic [1:0][119:0]   res_data,
  input  logic [1:0][4:0]     res_sat,
  input  logic [1:0][119:0]   prior_data,

  output logic [1:0][119:0]   result_greeks,
  output logic                word_valid,
  output logic [143:0]        word
);

  // Holding registers, one set per tile
  logic [1:0]          held_valid;
  logic [1:0][119:0]   held_result;
  logic [1:0][4:0]     held_sat;
  logic [1:0]          held_loaded;
  logic [1:0]          held_put;
  logic [1:0]          held_tag;
  logic [1:0][7:0]     held_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= capture;
    end
  end

  logic [1:0][119:0]   held_change;
  logic [1:0][4:0]     held_change_sat;
  logic [1:0]          emit;

  // Checks start once a reset has reached this block, since the registers power up
  // at random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_tile
    localparam logic [2:0] TILE = 3'(2 * ROW + t);

    logic         result_open;
    logic         prior_open;
    logic         result_clk;
    logic         prior_clk;
    logic [119:0] result_q;
    logic [4:0]   sat_q;
    logic [119:0] prior_q;
    logic         loaded_q;
    logic         put_q;
    logic         tag_q;
    logic [7:0]   step_q;
    logic [119:0] change;
    logic [4:0]   change_sat;

    // Gate enables, registered beside the gates
    // The bank's loaded flag holds from slot 3 into slot 0, so it is taken as it
    // stands in the cycle before the capture.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_open <= 1'b0;
        prior_open <= 1'b0;
      end else begin
        result_open <= capture_next[t];
        prior_open <= capture_next[t] & loaded[t];
      end
    end

    grk_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_open),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_q <= res_data[t];
      sat_q <= res_sat[t];
      loaded_q <= loaded[t];
      put_q <= put[t];
      tag_q <= tag[t];
      step_q <= step[t];
    end

    // The prior bank is read only for loaded records.
    grk_clock_gate u_prior_gate (
      .clk         (clk),
      .enable      (prior_open),
      .test_enable (scan_en),
      .gated_clk   (prior_clk)
    );

    always_ff @(posedge prior_clk) begin
      prior_q <= prior_data[t];
    end

    // The tile's result arrives in the cycle that the record's flags do.
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && capture[t]) begin
        assert (res_valid[t]);
      end
    end

    // Enable registers against the decodes they stand for
    always_ff @(posedge clk) begin
      if (reset_seen) begin
        assert (result_open == capture[t]);
        assert (prior_open == (capture[t] & loaded[t]));
      end
    end

    // A word is sent for a loaded record and for the chain's first and last steps.
    assign emit[t] = loaded[t] | ((TILE == 3'd0) & (step[t] == 8'd0)) |
                     ((TILE == 3'(TILES - 1)) & (step[t] == 8'hFF));

    // Subtract and saturate
    for (genvar g = 0; g < 5; g++) begin : g_greek
      logic signed [24:0] difference;
      logic               high;
      logic               low;

      assign difference = 25'(signed'(result_q[24*g +: 24])) - 25'(signed'(prior_q[24*g +: 24]));
      assign high = !difference[24] & difference[23];
      assign low = difference[24] & !difference[23];
      assign change_sat[g] = high | low;
      assign change[24*g +: 24] = high ? 24'h7FFFFF : (low ? 24'h800000 : difference[23:0]);
    end

    assign held_result[t] = result_q;
    assign held_sat[t] = sat_q;
    assign held_loaded[t] = loaded_q;
    assign held_put[t] = put_q;
    assign held_tag[t] = tag_q;
    assign held_step[t] = step_q;
    assign held_change[t] = change;
    assign held_change_sat[t] = change_sat;
  end

  assign result_greeks = held_result;

  // Tile select
  logic         odd;
  logic         any_valid;
  logic [119:0] change;
  logic [4:0]   change_sat;
  logic [4:0]   tile_sat;
  logic         row_loaded;
  logic         row_put;
  logic         row_tag;
  logic [7:0]   row_step;

  assign odd = held_valid[1];
  assign any_valid = held_valid != '0;
  assign change = held_change[odd];
  assign change_sat = held_change_sat[odd];
  assign tile_sat = held_sat[odd];
  assign row_loaded = held_loaded[odd];
  assign row_put = held_put[odd];
  assign row_tag = held_tag[odd];
  assign row_step = held_step[odd];

  // Output word
  logic [2:0]   tile_number;
  logic         first;
  logic         last;
  logic         word_open;
  logic [143:0] word_next;
  logic         word_clk;

  assign tile_number = {2'(ROW), odd};
  assign first = (tile_number == 3'd0) & (row_step == 8'd0);
  assign last = (tile_number == 3'(TILES - 1)) & (row_step == 8'hFF);

  always_comb begin
    word_next = '0;
    word_next[OUT_INDEX +: 11] = {tile_number, row_step};
    word_next[OUT_PUT] = row_put;
    word_next[OUT_FIRST] = first;
    word_next[OUT_LAST] = last;
    word_next[OUT_TAG] = row_tag;
    word_next[OUT_NOT_LOADED] = !row_loaded;
    if (row_loaded) begin
      word_next[119:0] = change;
      word_next[OUT_SAT +: 5] = tile_sat | change_sat;
    end
  end

  // The word gate's enable is decoded from the flags at capture, a cycle before
  // the holding registers show them. The two tiles of a row capture two cycles
  // apart, so one bit of capture at most is set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_open <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_open <= |(capture & emit);
      word_valid <= word_open;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (word_open == (any_valid & (row_loaded | first | last)));
    end
  end

  grk_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_open),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // Bits 130:129 of the word, the upper bits of the tile number, are the row's
  // number and stay out of the register. A register without reset whose next state
  // is a constant is dropped by synthesis, and its netlist then differs from the RTL
  // in every state where the register does not yet hold the constant.
  logic [141:0] word_held;

  always_ff @(posedge word_clk) begin
    word_held <= {word_next[143:131], word_next[128:0]};
  end

  assign word = {word_held[141:129], 2'(ROW), word_held[128:0]};

endmodule
