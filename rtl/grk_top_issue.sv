// Function pipeline issue and refresh write-back
// The pending spot takes slot 0 of the frame, and every other slot goes to a bank
// whose read buffer holds a record, round robin. A record lands in its buffer only
// if the buffer is free by then, otherwise the bank reads it again later. The
// record fields that the pipeline does not return travel beside it in a side line,
// and we shadow each bank's write buffer so the queue sees every refresh in flight.
module grk_top_issue
  import grk_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(REFRESH_DEPTH),
  localparam int SIDE_STAGES = FUNC_REFRESH_LATENCY + 1,
  localparam int BUS_STAGES = 2,
  localparam int INFLIGHT = SIDE_STAGES + BUS_STAGES + TILES
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [1:0]                         frame,
  input  logic                               cancel,
  input  logic                               clear_busy,

  input  logic                               spot_pending,
  input  logic                               spot_arriving,
  input  logic [23:0]                        spot_value,
  output logic                               spot_taken,

  input  logic [TILES-1:0]                   read_go,
  input  logic [TILES-1:0]                   read_waiting,
  input  logic [TILES-1:0]                   backlog,
  input  logic [TILES-1:0][7:0]              read_address,
  input  logic [TILES-1:0][ENTRY_BITS-1:0]   read_entry,
  output logic [TILES-1:0]                   read_accept,
  output logic [TILES-1:0]                   read_refuse,
  input  logic [TILES-1:0][145:0]            read_buffer,

  output logic                               issue_valid,
  output logic [ENTRY_BITS-1:0]              issue_entry,
  input  logic                               issue_load,
  input  logic                               issue_new_vol,
  input  logic                               issue_new_rate,
  input  logic [23:0]                        issue_vol,
  input  logic [23:0]                        issue_rate,
  input  logic [241:0]                       staged_record,

  output logic                               op_valid,
  output logic                               op_refresh,
  output logic [23:0]                        op_spot,
  output logic [23:0]                        op_log_strike,
  output logic [23:0]                        op_expiry,
  output logic [23:0]                        op_root_expiry,
  output logic [23:0]                        op_vol,
  output logic [23:0]                        op_rate,

  input  logic                               refresh_done,
  input  logic [23:0]                        refresh_vol,
  input  logic [23:0]                        refresh_rate,
  input  logic [23:0]                        refresh_vol_root,
  input  logic [23:0]                        refresh_recip,
  input  logic [23:0]                        refresh_drift,
  input  logic [23:0]                        refresh_disc_strike,

  output logic [TILES-1:0]                   writeback_valid,
  output logic [241:0]                       writeback_record,
  output logic [7:0]                         writeback_address,
  output logic                               writeback_load,
  output logic                               refresh_written,

  output logic [INFLIGHT-1:0]                inflight_valid,
  output logic [INFLIGHT-1:0][10:0]          inflight_index
);

  // Side line word: bank, address, load, put, loaded, hit, sqt, T, ln K
  localparam int CONST_WIDTH = 98;
  localparam int SIDE_WIDTH = 3 + 8 + 1 + CONST_WIDTH;
  localparam int LAST = SIDE_STAGES - 1;

  function automatic logic [TILES-1:0] lowest(input logic [TILES-1:0] request);
    lowest = request & (~request + 1'b1);
  endfunction

  function automatic logic [2:0] encode(input logic [TILES-1:0] onehot);
    encode = '0;
    for (int b = 0; b < TILES; b++) begin
      if (onehot[b]) begin
        encode = encode | 3'(b);
      end
    end
  endfunction

  // Spot slot
  assign spot_taken = (frame == 2'd0) & spot_pending;

  // Read buffer state
  // A bank's record lands in its read buffer three cycles after the queue's pick
  // reaches it.
  logic [TILES-1:0]                 landing_first;
  logic [TILES-1:0]                 landing_second;
  logic [TILES-1:0][ENTRY_BITS-1:0] landing_entry;
  logic [TILES-1:0][7:0]            landing_address;
  logic [TILES-1:0]                 buffer_full;
  logic [TILES-1:0][ENTRY_BITS-1:0] buffer_entry;
  logic [TILES-1:0][7:0]            buffer_address;
  logic [TILES-1:0]                 grant;
  logic [TILES-1:0]                 full_next;

  assign read_accept = landing_second & (~buffer_full | grant);
  assign read_refuse = landing_second & ~read_accept;
  assign full_next = (buffer_full & ~grant) | read_accept;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      landing_first <= '0;
      landing_second <= '0;
      buffer_full <= '0;
    end else begin
      landing_first <= read_go;
      landing_second <= landing_first;
      buffer_full <= full_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < TILES; b++) begin
      if (read_go[b]) begin
        landing_entry[b] <= read_entry[b];
        landing_address[b] <= read_address[b];
      end
      if (read_accept[b]) begin
        buffer_entry[b] <= landing_entry[b];
        buffer_address[b] <= landing_address[b];
      end
    end
  end

  // Refresh grant
  // We choose the bank one cycle ahead, so the operand select comes from a
  // register. Slot 0 stays free when a spot will be pending in it. Banks whose
  // next record lands soonest go first, then banks with entries still waiting
  // in the queue, so that few landings find their buffer still full.
  logic             spot_next;
  logic [TILES-1:0] request;
  logic [TILES-1:0] landing_soon;
  logic [TILES-1:0] landing_later;
  logic [TILES-1:0] landing_last;
  logic [TILES-1:0] pool;
  logic [TILES-1:0] upper;
  logic [TILES-1:0] above;
  logic [2:0]       last_grant;
  logic [2:0]       last_next;
  logic [TILES-1:0] grant_next;
  logic [2:0]       issue_bank;

  assign spot_next = (frame == 2'd3) & (spot_pending | spot_arriving);
  assign request = full_next & {TILES{!spot_next}};
  assign last_next = issue_valid ? issue_bank : last_grant;
  assign landing_soon = request & landing_first;
  assign landing_later = request & read_go;
  assign landing_last = request & (read_waiting | backlog) & ~read_go;

  always_comb begin
    if (landing_soon != '0) begin
      pool = landing_soon;
    end else if (landing_later != '0) begin
      pool = landing_later;
    end else if (landing_last != '0) begin
      pool = landing_last;
    end else begin
      pool = request;
    end
  end

  assign above = ~((TILES'(2) << last_next) - 1'b1);
  assign upper = pool & above;
  assign grant_next = (upper != '0) ? lowest(upper) : lowest(pool);

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      grant <= '0;
    end else begin
      grant <= grant_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else begin
      last_grant <= last_next;
    end
  end

  assign issue_valid = grant != '0;
  assign issue_bank = encode(grant);
  assign issue_entry = buffer_entry[issue_bank];

  // Operand select
  logic [145:0] selected;
  logic [241:0] source;

  always_comb begin
    selected = '0;
    for (int b = 0; b < TILES; b++) begin
      selected = selected | (read_buffer[b] & {146{grant[b]}});
    end
  end

  // A load takes every field from its staged record and sets loaded.
  always_comb begin
    source = '0;
    if (issue_load) begin
      source[143:0] = staged_record[143:0];
      source[REC_LOADED] = 1'b1;
      source[REC_PUT] = staged_record[REC_PUT];
    end else begin
      source[143:0] = selected[143:0];
      source[REC_LOADED] = selected[144];
      source[REC_PUT] = selected[145];
    end
  end

  assign op_valid = spot_taken | issue_valid;
  assign op_refresh = !spot_taken;
  assign op_spot = spot_value;
  assign op_log_strike = source[REC_LOG_STRIKE +: 24];
  assign op_expiry = source[REC_EXPIRY +: 24];
  assign op_root_expiry = source[REC_ROOT_EXPIRY +: 24];
  assign op_vol = issue_new_vol ? issue_vol : source[REC_VOL +: 24];
  assign op_rate = issue_new_rate ? issue_rate : source[REC_RATE +: 24];

  // Side line
  logic [SIDE_STAGES-1:0]                 side_valid;
  logic [SIDE_STAGES-1:0][SIDE_WIDTH-1:0] side_word;
  logic [SIDE_WIDTH-1:0]                  side_in;

  assign side_in = {
    issue_bank,
    buffer_address[issue_bank],
    issue_load,
    source[REC_PUT],
    source[REC_LOADED],
    source[95:0]
  };

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      side_valid <= '0;
    end else begin
      side_valid <= {side_valid[SIDE_STAGES-2:0], issue_valid};
    end
  end

  for (genvar s = 0; s < SIDE_STAGES; s++) begin : g_side
    logic                  stage_load;
    logic                  stage_clk;
    logic [SIDE_WIDTH-1:0] word_q;

    if (s == 0) begin : g_first
      assign stage_load = issue_valid;
    end else begin : g_next
      assign stage_load = side_valid[s-1];
    end

    grk_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (s == 0) begin : g_first_word
      always_ff @(posedge stage_clk) begin
        word_q <= side_in;
      end
    end else begin : g_next_word
      always_ff @(posedge stage_clk) begin
        word_q <= side_word[s-1];
      end
    end

    assign side_word[s] = word_q;
  end

  // Write-back bus
  // Two register stages on the bus make a bank's result land in its write
  // buffer just before the write slot that follows the next record's landing,
  // so one result per landing never meets an unwritten one. They also split
  // the wire to the far banks.
  localparam int BUS_WIDTH = 3 + 8 + 1 + 242;

  logic [CONST_WIDTH-1:0]               last_const;
  logic [BUS_WIDTH-1:0]                 bus_in;
  logic [BUS_STAGES-1:0]                bus_valid;
  logic [BUS_STAGES-1:0][BUS_WIDTH-1:0] bus_word;
  logic [2:0]                           bus_bank;

  assign last_const = side_word[LAST][CONST_WIDTH-1:0];

  assign bus_in = {
    side_word[LAST][SIDE_WIDTH-1 -: 12],
    last_const[97],
    last_const[96],
    refresh_disc_strike,
    refresh_drift,
    refresh_recip,
    refresh_vol_root,
    refresh_rate,
    refresh_vol,
    last_const[95:0]
  };

  // A cancelled refresh still leaves the pipeline, so only this direction holds.
  always_ff @(posedge clk) begin
    if (rst_n && side_valid[LAST]) begin
      assert (refresh_done);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= {bus_valid[BUS_STAGES-2:0], side_valid[LAST]};
    end
  end

  for (genvar n = 0; n < BUS_STAGES; n++) begin : g_bus
    logic                 stage_load;
    logic                 stage_clk;
    logic [BUS_WIDTH-1:0] word_q;

    if (n == 0) begin : g_first
      assign stage_load = side_valid[LAST];

      always_ff @(posedge stage_clk) begin
        word_q <= bus_in;
      end
    end else begin : g_next
      assign stage_load = bus_valid[n-1];

      always_ff @(posedge stage_clk) begin
        word_q <= bus_word[n-1];
      end
    end

    grk_clock_gate u_bus_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    assign bus_word[n] = word_q;
  end

  assign bus_bank = bus_word[BUS_STAGES-1][BUS_WIDTH-1 -: 3];
  assign writeback_address = bus_word[BUS_STAGES-1][BUS_WIDTH-4 -: 8];
  assign writeback_load = bus_word[BUS_STAGES-1][242];

  for (genvar b = 0; b < TILES; b++) begin : g_writeback
    assign writeback_valid[b] = bus_valid[BUS_STAGES-1] & (bus_bank == 3'(b)) & !cancel;
  end

  // During a clear the bus carries zeros, which the banks keep for the clear writes.
  assign writeback_record = bus_word[BUS_STAGES-1][241:0] & {242{!clear_busy}};

  // Write buffer shadow
  // A bank writes in its slot 2, frame slot 2 for even banks and 0 for odd ones.
  logic [TILES-1:0]      pending;
  logic [TILES-1:0][7:0] pending_address;
  logic [TILES-1:0]      write_slot;
  logic [TILES-1:0]      written;

  for (genvar b = 0; b < TILES; b++) begin : g_shadow
    assign write_slot[b] = frame == ((b % 2 == 1) ? 2'd0 : 2'd2);
  end

  assign written = pending & write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      pending <= '0;
    end else begin
      pending <= writeback_valid | (pending & ~write_slot);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < TILES; b++) begin
      if (writeback_valid[b]) begin
        pending_address[b] <= writeback_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_written <= 1'b0;
    end else begin
      refresh_written <= written != '0;
    end
  end

  // Refreshes in flight
  for (genvar s = 0; s < SIDE_STAGES; s++) begin : g_inflight_side
    assign inflight_valid[s] = side_valid[s];
    assign inflight_index[s] = side_word[s][SIDE_WIDTH-1 -: 11];
  end

  for (genvar n = 0; n < BUS_STAGES; n++) begin : g_inflight_bus
    assign inflight_valid[SIDE_STAGES + n] = bus_valid[n];
    assign inflight_index[SIDE_STAGES + n] = bus_word[n][BUS_WIDTH-1 -: 11];
  end

  for (genvar b = 0; b < TILES; b++) begin : g_inflight_bank
    assign inflight_valid[SIDE_STAGES + BUS_STAGES + b] = pending[b];
    assign inflight_index[SIDE_STAGES + BUS_STAGES + b] = {3'(b), pending_address[b]};
  end

endmodule
