// Tick input
// A tick is registered at the port as it arrives, then again with its kind
// decoded. A spot tick lands in the pending-spot register, where a later spot
// overwrites it until the function pipeline takes it. A vol or rate tick becomes a
// one-cycle update for the refresh queue, which also sees its index one cycle
// earlier.
module grk_tick_in
  import grk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tick_valid,
  input  logic [63:0] tick_data,

  input  logic        spot_taken,
  output logic        spot_incoming,
  output logic        spot_arriving,
  output logic        spot_pending,
  output logic [23:0] spot_value,

  output logic        update_valid,
  output logic        update_rate,
  output logic [10:0] update_index,
  output logic [23:0] update_value,
  output logic        next_update_valid,
  output logic        next_update_rate,
  output logic [10:0] next_update_index
);

  localparam logic signed [23:0] SPOT_MIN = 24'sd4096;

  // The core reset reaches this logic three edges after rst_core_n rises (two
  // synchroniser stages and the distribution register), so we count only the
  // remaining edges of the hold-off here.
  localparam int RESET_EDGES = 3;
  localparam int HOLDOFF_EDGES = TICK_HOLDOFF - RESET_EDGES;
  localparam int HOLDOFF_WIDTH = $clog2(HOLDOFF_EDGES + 1);

  // Hold-off after reset
  logic [HOLDOFF_WIDTH-1:0] holdoff_count;
  logic                     port_open;

  assign port_open = holdoff_count == HOLDOFF_WIDTH'(HOLDOFF_EDGES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_count <= '0;
    end else if (!port_open) begin
      holdoff_count <= holdoff_count + 1'b1;
    end
  end

  // Port register
  // The port's 400 ps of input delay leave too little of the cycle for the issue
  // grant and the queue's entry enables, which the spot strobe below reaches, so
  // the tick is taken into a register first. Its data flops have no clock gate,
  // since the gate's enable would come from the port as well.
  logic        port_valid;
  logic [1:0]  port_kind;
  logic [10:0] port_index;
  logic [23:0] port_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= tick_valid & port_open;
    end
  end

  always_ff @(posedge clk) begin
    port_kind <= tick_data[63:62];
    port_index <= tick_data[42:32];
    port_value <= tick_data[23:0];
  end

  logic unused_tick_bits;

  assign unused_tick_bits = ^{tick_data[61:43], tick_data[31:24]};

  // Tick register
  // The kind is decoded ahead of the register, because the spot and update
  // strobes feed the issue grant and the queue's compares in the next cycle.
  // The issue grant also sees a spot tick in the port register, a cycle before it
  // is held.
  logic        spot_held;
  logic        update_held;
  logic [1:0]  held_kind;
  logic [10:0] held_index;
  logic [23:0] held_value;
  logic        tick_clk;

  assign spot_incoming = port_valid & (port_kind == TICK_SPOT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spot_held <= 1'b0;
      update_held <= 1'b0;
    end else begin
      spot_held <= spot_incoming;
      update_held <= port_valid & ((port_kind == TICK_VOL) | (port_kind == TICK_RATE));
    end
  end

  grk_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    held_kind <= port_kind;
    held_index <= port_index;
    held_value <= port_value;
  end

  assign spot_arriving = spot_held;

  // The queue compares the next update's index and decides its entry one cycle
  // early.
  assign next_update_valid = update_held;
  assign next_update_rate = held_kind == TICK_RATE;
  assign next_update_index = held_index;

  // Pending spot
  logic [23:0] clamped_spot;
  logic        spot_clk;

  assign clamped_spot = ($signed(held_value) < SPOT_MIN) ? SPOT_MIN : held_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spot_pending <= 1'b0;
    end else if (spot_held) begin
      spot_pending <= 1'b1;
    end else if (spot_taken) begin
      spot_pending <= 1'b0;
    end
  end

  grk_clock_gate u_spot_gate (
    .clk         (clk),
    .enable      (spot_held),
    .test_enable (scan_en),
    .gated_clk   (spot_clk)
  );

  always_ff @(posedge spot_clk) begin
    spot_value <= clamped_spot;
  end

  // Vol and rate updates
  logic update_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= update_held;
    end
  end

  grk_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_held),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_rate <= held_kind == TICK_RATE;
    update_index <= held_index;
    update_value <= held_value;
  end

endmodule
