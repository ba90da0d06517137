// Frame counter, walk sequencer and spot broadcast
// A walk starts when a request is pending, walks are enabled, the spot terms are
// valid and the previous walk has handed out its last step. We decide the start in
// slot 3, where a spot taken in slot 0 has just returned, and the even banks read
// step 0 in the next slot 0 and the odd banks two cycles later. At every start the
// walk tag toggles and the current spot terms go into the new tag's spot bank
// through two register stages, one copy per row.
module grk_sequencer
  import grk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  output logic [1:0]                frame,

  input  logic                      walk_enable,
  input  logic                      spot_done,
  input  logic [23:0]               spot_s,
  input  logic [23:0]               spot_log,
  input  logic [23:0]               spot_inv,
  input  logic                      refresh_written,

  output logic                      walk_read,
  output logic                      walk_active,
  output logic [7:0]                walk_step,
  output logic                      walk_tag,

  output logic [STREAMS-1:0]        spot_valid,
  output logic [STREAMS-1:0]        spot_tag,
  output logic [STREAMS-1:0][71:0]  spot_data,

  output logic                      walk_busy,
  output logic [15:0]               walk_count
);

  // The last word of a walk leaves 27 cycles after its last record read.
  localparam logic [4:0] DRAIN_CYCLES = 5'd28;

  // Frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= 2'd0;
    end else begin
      frame <= frame + 2'd1;
    end
  end

  // Walk start
  // The start reaches the even banks' read setup in the cycle that the spot
  // returns, so everything but the spot's own strobe is prepared in registers.
  // Walk enable comes through a synchroniser and may take one cycle more here.
  logic [7:0] step_count;
  logic       tag_q;
  logic       request_q;
  logic       terms_valid_q;
  logic       start_slot;
  logic       request_now;
  logic       terms_valid;
  logic       start;

  assign request_now = request_q | spot_done | refresh_written;
  assign terms_valid = terms_valid_q | spot_done;
  assign start = start_slot & (((request_q | refresh_written) & terms_valid_q) | spot_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      terms_valid_q <= 1'b0;
      start_slot <= 1'b0;
    end else begin
      request_q <= request_now & !start;
      terms_valid_q <= terms_valid;
      start_slot <= (frame == 2'd2) & walk_enable & !walk_active;
    end
  end

  // Walk steps
  // The banks set up their walk read in the cycle before it, the even banks in
  // slot 3 and the odd banks in slot 1, so the start goes to the even banks in
  // the cycle of the decision. The odd banks take walk_active, since no walk
  // starts in slot 1. The step count rests at zero between walks, and the tag
  // that a starting walk will have is the inverse of the current one.
  logic broadcast_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      step_count <= '0;
      tag_q <= 1'b0;
      walk_count <= '0;
      broadcast_go <= 1'b0;
    end else begin
      broadcast_go <= start;
      if (start) begin
        walk_active <= 1'b1;
        step_count <= '0;
        tag_q <= !tag_q;
        walk_count <= walk_count + 16'd1;
      end else if (walk_active && (frame == 2'd1)) begin
        step_count <= step_count + 8'd1;
        if (step_count == 8'hFF) begin
          walk_active <= 1'b0;
        end
      end
    end
  end

  assign walk_read = walk_active | start;
  assign walk_step = step_count;
  assign walk_tag = walk_active ? tag_q : !tag_q;

  // Checks start once a reset has reached this block, since the registers power up
  // at random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (walk_active || step_count == 8'd0);
    end
  end

  // Walk busy
  logic [4:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
      walk_busy <= 1'b0;
    end else begin
      if (walk_active) begin
        drain <= DRAIN_CYCLES;
      end else if (drain != 5'd0) begin
        drain <= drain - 5'd1;
      end
      walk_busy <= walk_active | (drain != 5'd0);
    end
  end

  // Current spot terms
  logic [71:0] terms;
  logic        terms_clk;

  grk_clock_gate u_terms_gate (
    .clk         (clk),
    .enable      (spot_done),
    .test_enable (scan_en),
    .gated_clk   (terms_clk)
  );

  always_ff @(posedge terms_clk) begin
    terms <= {spot_inv, spot_log, spot_s};
  end

  // Broadcast, two stages per row
  // The row copies carry keep attributes so that synthesis does not merge them.
  for (genvar r = 0; r < STREAMS; r++) begin : g_row
    logic        first_valid;
    logic        first_tag;
    logic [71:0] first_data;
    logic        second_valid;
    logic        second_tag;
    logic [71:0] second_data;
    logic        first_clk;
    logic        second_clk;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        first_valid <= broadcast_go;
        second_valid <= first_valid;
      end
    end

    grk_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (broadcast_go),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    (* keep *)
    always_ff @(posedge first_clk) begin
      first_tag <= tag_q;
      first_data <= terms;
    end

    grk_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (first_valid),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    (* keep *)
    always_ff @(posedge second_clk) begin
      second_tag <= first_tag;
      second_data <= first_data;
    end

    assign spot_valid[r] = second_valid;
    assign spot_tag[r] = second_tag;
    assign spot_data[r] = second_data;
  end

endmodule
