// Function pipeline issue and refresh write-back
// The pending spot takes slot 0 of the frame, and every other slot goes to a bank
// whose read buffer holds a record, round robin, with a record that has waited
// more than a frame ahead of the others. A granted record passes through a
// register stage in its row and an operation stage in the west strip before the
// pipeline takes it, and the fields that the pipeline does not return travel
// beside it in a side line. We shadow each bank's write buffer so the queue sees
// every refresh in flight.
module grk_top_issue
  import grk_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(REFRESH_DEPTH + 1),
  localparam int SIDE_STAGES = FUNC_REFRESH_LATENCY + 1,
  localparam int FOLLOW = 1 + SIDE_STAGES + TILES
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [1:0]                         frame,
  input  logic                               cancel,

  input  logic                               spot_pending,
  input  logic                               spot_incoming,
  input  logic                               spot_arriving,
  input  logic [23:0]                        spot_value,
  output logic                               spot_taken,

  input  logic [TILES-1:0]                   read_go,
  input  logic [TILES-1:0]                   read_waiting,
  input  logic [TILES-1:0]                   backlog,
  input  logic [TILES-1:0][7:0]              read_address,
  input  logic [TILES-1:0][ENTRY_BITS-1:0]   read_entry,
  output logic [TILES-1:0]                   read_accept,
  output logic [TILES-1:0]                   read_accept_next,
  output logic [TILES-1:0]                   read_refuse,
  input  logic [TILES-1:0][145:0]            read_buffer,

  output logic                               issue_next_valid,
  output logic [ENTRY_BITS-1:0]              issue_next_entry,
  output logic [TILES-1:0]                   issue_next_grant,
  output logic [TILES-1:0][ENTRY_BITS-1:0]   buffer_entry_next,
  output logic                               issue_valid,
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

  output logic [FOLLOW-1:0]                  follow_valid,
  output logic [FOLLOW-1:0][10:0]            follow_index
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

  // Frame slot, decoded a cycle ahead
  // The reset value is slot 0, because the frame counter leaves reset in the
  // same cycle.
  logic [1:0] next_frame;
  logic       slot_zero;
  logic       slot_two;

  assign next_frame = frame + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_zero <= 1'b1;
      slot_two <= 1'b0;
    end else begin
      slot_zero <= next_frame == 2'd0;
      slot_two <= next_frame == 2'd2;
    end
  end

  // Spot slot
  assign spot_taken = slot_zero & spot_pending;

  logic [TILES-1:0] grant;
  logic             grant_any;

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
  logic [TILES-1:0]                 full_next;

  assign read_accept = landing_second & (~buffer_full | grant);
  assign read_refuse = landing_second & ~read_accept;
  assign full_next = (buffer_full & ~grant) | read_accept;

  for (genvar b = 0; b < TILES; b++) begin : g_entry_next
    assign buffer_entry_next[b] = read_accept[b] ? landing_entry[b] : buffer_entry[b];
  end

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
  // We choose the bank one cycle ahead, so the grant and the queue's read select
  // come from registers. Slot 3 stays free when a spot will be pending in slot 0.
  // Banks whose next record lands soonest go first, then banks with entries still
  // waiting in the queue, so that few landings find their buffer still full.
  // Ahead of all of them go the banks whose record has waited OVERDUE_CYCLES in
  // its buffer, because banks that land a record in every frame can fill every
  // slot, and a bank with nothing more landing would then never be chosen.
  localparam logic [2:0] OVERDUE_CYCLES = 3'd4;

  logic             spot_next;
  logic             spot_late;
  logic [TILES-1:0] choice;
  logic [TILES-1:0] request;
  logic [TILES-1:0] urgent;
  logic [TILES-1:0] overdue;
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

  assign spot_next = slot_two & (spot_pending | spot_arriving);
  assign request = full_next & {TILES{!spot_next}};
  assign last_next = issue_valid ? issue_bank : last_grant;
  assign landing_soon = request & landing_first;
  assign landing_later = request & read_go;
  assign landing_last = request & (read_waiting | backlog) & ~read_go;
  assign urgent = overdue & {TILES{!spot_next}};

  always_comb begin
    if (urgent != '0) begin
      pool = urgent;
    end else if (landing_soon != '0) begin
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
  assign choice = (upper != '0) ? lowest(upper) : lowest(pool);

  // A spot tick still in the tick port register in slot 2 is pending in slot 0
  // as well. It clears the choice only at the end, to keep its decode off the
  // pick.
  assign spot_late = slot_two & spot_incoming;
  assign grant_next = choice & {TILES{!spot_late}};

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      grant <= '0;
      grant_any <= 1'b0;
    end else begin
      grant <= grant_next;
      grant_any <= grant_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else begin
      last_grant <= last_next;
    end
  end

  // Waiting time of each buffered record
  // overdue is registered for the next choice, without the bank chosen now,
  // whose buffer is empty or holds a new record by then.
  logic [TILES-1:0][2:0] wait_cycles;
  logic [TILES-1:0][2:0] wait_next;

  for (genvar b = 0; b < TILES; b++) begin : g_wait
    assign wait_next[b] = (read_accept[b] | !full_next[b]) ? 3'd0 :
                          (wait_cycles[b] == 3'd7) ? 3'd7 : wait_cycles[b] + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      wait_cycles <= '0;
      overdue <= '0;
    end else begin
      wait_cycles <= wait_next;
      for (int b = 0; b < TILES; b++) begin
        overdue[b] <= (wait_next[b] >= OVERDUE_CYCLES) & !grant_next[b];
      end
    end
  end

  // grant_any repeats the grant's OR in a register, so issue_valid comes straight
  // from a flop.
  assign issue_valid = grant_any;
  assign issue_bank = encode(grant);

  // Queue entry of the next grant
  // The entry follows the choice, which keeps the spot strobe off its select. The
  // queue uses it only where the grant stands.
  always_comb begin
    issue_next_entry = '0;
    for (int b = 0; b < TILES; b++) begin
      issue_next_entry = issue_next_entry | (buffer_entry_next[b] & {ENTRY_BITS{choice[b]}});
    end
  end

  assign issue_next_valid = grant_next != '0;
  assign issue_next_grant = grant_next;

  // Read buffer loads of the next cycle, for the enable registers in the banks
  // Records land only in slots 0 and 2, never in slot 3 where a late spot clears
  // the grant, so the choice stands in for the grant here. This keeps the spot
  // strobe off the paths to the banks.
  assign read_accept_next = {TILES{rst_n & !cancel}} & landing_first & (~full_next | choice);

  // Row stage
  // Each row of two banks has one register stage between its read buffers and
  // the west strip, selected by the row's two grant bits.
  logic [STREAMS-1:0][145:0] row_record;

  for (genvar r = 0; r < STREAMS; r++) begin : g_row
    logic         row_clk;
    logic [145:0] row_word;

    grk_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (grant[2 * r] | grant[2 * r + 1]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= grant[2 * r + 1] ? read_buffer[2 * r + 1] : read_buffer[2 * r];
    end

    assign row_record[r] = row_word;
  end

  // Operation stage
  logic               stage_valid;
  logic               stage_clk;
  logic [STREAMS-1:0] stage_row;
  logic [2:0]         stage_bank;
  logic [7:0]         stage_address;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue_valid;
    end
  end

  grk_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int r = 0; r < STREAMS; r++) begin
      stage_row[r] <= grant[2 * r] | grant[2 * r + 1];
    end
    stage_bank <= issue_bank;
    stage_address <= buffer_address[issue_bank];
  end

  // Checks start once a reset has reached this block, since the registers power up
  // at random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The spot slot and the free slot 3 before it keep these apart.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(spot_taken && stage_valid));
    end
  end

  // Operand select
  logic [145:0] selected;
  logic [241:0] source;

  always_comb begin
    selected = '0;
    for (int r = 0; r < STREAMS; r++) begin
      selected = selected | (row_record[r] & {146{stage_row[r]}});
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

  assign op_valid = spot_taken | stage_valid;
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
    stage_bank,
    stage_address,
    issue_load,
    source[REC_PUT],
    source[REC_LOADED],
    source[95:0]
  };

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      side_valid <= '0;
    end else begin
      side_valid <= {side_valid[SIDE_STAGES-2:0], stage_valid};
    end
  end

  for (genvar s = 0; s < SIDE_STAGES; s++) begin : g_side
    logic                  stage_load;
    logic                  side_clk;
    logic [SIDE_WIDTH-1:0] word_q;

    if (s == 0) begin : g_first
      assign stage_load = stage_valid;
    end else begin : g_next
      assign stage_load = side_valid[s-1];
    end

    grk_clock_gate u_side_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    if (s == 0) begin : g_first_word
      always_ff @(posedge side_clk) begin
        word_q <= side_in;
      end
    end else begin : g_next_word
      always_ff @(posedge side_clk) begin
        word_q <= side_word[s-1];
      end
    end

    assign side_word[s] = word_q;
  end

  // Write-back bus
  // One register stage on the bus makes a bank's result land in its write
  // buffer just before the write slot that follows the next record's landing,
  // so one result per landing never meets an unwritten one. Together with the
  // row and operation stages it keeps the grant-to-write timing of the record.
  localparam int BUS_WIDTH = 8 + 1 + 242;

  logic [CONST_WIDTH-1:0] last_const;
  logic [2:0]             last_bank;
  logic [BUS_WIDTH-1:0]   bus_in;
  logic [BUS_WIDTH-1:0]   bus_word;
  logic [TILES-1:0]       bus_select;
  logic                   bus_clk;
  logic [TILES-1:0]       arrival;

  assign last_const = side_word[LAST][CONST_WIDTH-1:0];
  assign last_bank = side_word[LAST][SIDE_WIDTH-1 -: 3];

  assign bus_in = {
    side_word[LAST][SIDE_WIDTH-4 -: 9],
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
    if (rst_n && reset_seen && side_valid[LAST]) begin
      assert (refresh_done);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      bus_select <= '0;
    end else begin
      for (int b = 0; b < TILES; b++) begin
        bus_select[b] <= side_valid[LAST] & (last_bank == 3'(b));
      end
    end
  end

  grk_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (side_valid[LAST]),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_word <= bus_in;
  end

  // Each bank drops its result itself when a clear starts in the same cycle.
  assign writeback_valid = bus_select;
  assign writeback_address = bus_word[BUS_WIDTH-1 -: 8];
  assign writeback_load = bus_word[242];
  assign writeback_record = bus_word[241:0];
  assign arrival = bus_select & {TILES{!cancel}};

  // Write buffer shadow
  // A bank writes in its slot 2, frame slot 2 for even banks and 0 for odd ones.
  logic [TILES-1:0]      pending;
  logic [TILES-1:0][7:0] pending_address;
  logic [TILES-1:0]      write_slot;
  logic [TILES-1:0]      written;

  for (genvar b = 0; b < TILES; b++) begin : g_shadow
    assign write_slot[b] = (b % 2 == 1) ? slot_zero : slot_two;
  end

  assign written = pending & write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      pending <= '0;
    end else begin
      pending <= arrival | (pending & ~write_slot);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < TILES; b++) begin
      if (arrival[b]) begin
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

  // Refreshes in flight, as they will stand in the next cycle
  // The queue adds the entry that leaves in this cycle.
  assign follow_valid[0] = stage_valid;
  assign follow_index[0] = {stage_bank, stage_address};

  for (genvar s = 0; s < SIDE_STAGES; s++) begin : g_follow_side
    assign follow_valid[1 + s] = side_valid[s];
    assign follow_index[1 + s] = side_word[s][SIDE_WIDTH-1 -: 11];
  end

  for (genvar b = 0; b < TILES; b++) begin : g_follow_bank
    assign follow_valid[1 + SIDE_STAGES + b] = arrival[b] | (pending[b] & !write_slot[b]);
    assign follow_index[1 + SIDE_STAGES + b] = {3'(b), arrival[b] ? writeback_address : pending_address[b]};
  end

endmodule
