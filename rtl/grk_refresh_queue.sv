// Refresh queue
// Each entry holds one option's waiting refresh: its index, a vol and a rate with
// a flag for each that a tick replaced, or a load. An update or a load merges into
// its option's entry until the function pipeline takes that entry. A new entry
// whose option still has a refresh in flight is held for six frames before its
// record may be read. Each bank picks one ready entry per frame, round robin.
module grk_refresh_queue
  import grk_pkg::*;
#(
  parameter  int INFLIGHT = FUNC_REFRESH_LATENCY + 3 + TILES,
  localparam int ENTRY_BITS = $clog2(REFRESH_DEPTH)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [1:0]                         frame,

  input  logic                               flush,
  input  logic                               clear_busy,
  input  logic                               clear_status,

  input  logic                               update_valid,
  input  logic                               update_rate,
  input  logic [10:0]                        update_index,
  input  logic [23:0]                        update_value,

  input  logic                               load_request,
  input  logic [10:0]                        load_index,
  output logic                               load_accepted,

  input  logic [INFLIGHT-1:0]                inflight_valid,
  input  logic [INFLIGHT-1:0][10:0]          inflight_index,

  output logic [TILES-1:0]                   read_go,
  output logic [TILES-1:0]                   read_waiting,
  output logic [TILES-1:0]                   backlog,
  output logic [TILES-1:0][7:0]              read_address,
  output logic [TILES-1:0][ENTRY_BITS-1:0]   read_entry,
  input  logic [TILES-1:0]                   read_refuse,

  input  logic                               issue_valid,
  input  logic [ENTRY_BITS-1:0]              issue_entry,
  output logic                               issue_load,
  output logic                               issue_new_vol,
  output logic                               issue_new_rate,
  output logic [23:0]                        issue_vol,
  output logic [23:0]                        issue_rate,

  output logic                               overflow,
  output logic [15:0]                        drop_count
);

  localparam int DEPTH = REFRESH_DEPTH;

  // An issued refresh is written back at most 23 cycles later. A held entry
  // is picked at least 22 cycles after it is allocated and read two cycles
  // after the pick, so it always reads the written record.
  localparam logic [2:0] HOLD_FRAMES = 3'd6;

  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] request);
    lowest = request & (~request + 1'b1);
  endfunction

  function automatic logic [DEPTH-1:0] rotate_pick(
    input logic [DEPTH-1:0]      request,
    input logic [ENTRY_BITS-1:0] last
  );
    logic [DEPTH-1:0] above;
    logic [DEPTH-1:0] upper;
    above = ~((DEPTH'(2) << last) - 1'b1);
    upper = request & above;
    rotate_pick = (upper != '0) ? lowest(upper) : lowest(request);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [DEPTH-1:0] onehot);
    encode = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (onehot[i]) begin
        encode = encode | ENTRY_BITS'(i);
      end
    end
  endfunction

  // Entry state
  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0]         entry_load;
  logic [DEPTH-1:0]         entry_new_vol;
  logic [DEPTH-1:0]         entry_new_rate;
  logic [DEPTH-1:0]         entry_ready;
  logic [DEPTH-1:0][10:0]   entry_index;
  logic [DEPTH-1:0][23:0]   entry_vol;
  logic [DEPTH-1:0][23:0]   entry_rate;

  // Port, an update before a load
  logic        take_update;
  logic        take_load;
  logic        op_valid;
  logic [10:0] op_index;

  assign take_update = update_valid & !clear_busy;
  assign take_load = load_request & !take_update;
  assign op_valid = take_update | take_load;
  assign op_index = take_update ? update_index : load_index;

  // Match against entries and refreshes in flight
  logic [DEPTH-1:0]    match;
  logic [DEPTH-1:0]    leaving;
  logic [DEPTH-1:0]    merge;
  logic [INFLIGHT-1:0] inflight_match;
  logic                merge_found;
  logic                inflight_found;

  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign match[i] = entry_valid[i] & (entry_index[i] == op_index);
    assign leaving[i] = issue_valid & (issue_entry == ENTRY_BITS'(i));
  end

  for (genvar j = 0; j < INFLIGHT; j++) begin : g_inflight_match
    assign inflight_match[j] = inflight_valid[j] & (inflight_index[j] == op_index);
  end

  // An entry that the pipeline takes in this cycle is already in flight.
  assign merge = match & ~leaving & {DEPTH{op_valid}};
  assign merge_found = |merge;
  assign inflight_found = (|inflight_match) | (|(match & leaving));

  // Allocation and drop
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] allocate;
  logic             room;
  logic             drop;

  assign free = ~entry_valid;
  assign room = |free;
  assign allocate = (op_valid & !merge_found & room) ? lowest(free) : '0;
  assign load_accepted = take_load & (merge_found | room);
  assign drop = take_update & !merge_found & !room;

  // Bank picks
  // Two pickers serve the eight banks, each bank once per frame. Banks 0 to 3
  // pick two cycles before their refresh read and banks 4 to 7 three cycles
  // before it. A record that finds the bank's read buffer still full is refused.
  // The refusal comes in the bank's next turn or one cycle before it, and the
  // bank then reads the same entry again instead of picking a new one.
  logic [TILES-1:0]                 pick_turn;
  logic [TILES-1:0]                 pick_found;
  logic [TILES-1:0][ENTRY_BITS-1:0] pick_entry;
  logic [TILES-1:0][7:0]            pick_address;
  logic [TILES-1:0][ENTRY_BITS-1:0] last_pick;
  logic [TILES-1:0]                 retry_held;
  logic [TILES-1:0]                 retry;
  logic [TILES-1:0]                 pick_new;
  logic [1:0][DEPTH-1:0]            picker_take;
  logic [DEPTH-1:0]                 picked;

  assign retry = retry_held | read_refuse;
  assign pick_new = pick_turn & pick_found & ~retry;

  for (genvar p = 0; p < 2; p++) begin : g_picker
    logic [2:0]            bank;
    logic [DEPTH-1:0]      candidate;
    logic [DEPTH-1:0]      choice;
    logic [DEPTH-1:0][7:0] chosen_address;
    logic [7:0]            address;
    logic [ENTRY_BITS-1:0] choice_entry;

    always_comb begin
      case (frame)
        2'd0: bank = 3'(2 * p + 5);
        2'd1: bank = 3'(2 * p + 1);
        2'd2: bank = 3'(2 * p + 4);
        default: bank = 3'(2 * p);
      endcase
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_candidate
      assign candidate[i] = entry_ready[i] & (entry_index[i][10:8] == bank);
      assign chosen_address[i] = entry_index[i][7:0] & {8{choice[i]}};
    end

    assign choice = rotate_pick(candidate, last_pick[bank]);
    assign choice_entry = encode(choice);
    assign picker_take[p] = choice & {DEPTH{!retry[bank]}};

    always_comb begin
      address = '0;
      for (int i = 0; i < DEPTH; i++) begin
        address = address | chosen_address[i];
      end
    end

    for (genvar b = 0; b < TILES; b++) begin : g_bank
      if (b % 4 == 2 * p || b % 4 == 2 * p + 1) begin : g_served
        assign pick_turn[b] = bank == 3'(b);
        assign pick_found[b] = choice != '0;
        assign pick_entry[b] = choice_entry;
        assign pick_address[b] = address;
      end
    end
  end

  assign picked = picker_take[0] | picker_take[1];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      retry_held <= '0;
    end else begin
      retry_held <= retry & ~pick_turn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= '0;
    end else begin
      for (int b = 0; b < TILES; b++) begin
        if (pick_new[b]) begin
          last_pick[b] <= pick_entry[b];
        end
      end
    end
  end

  // Held picks and reads
  // A pick waits in these registers until the bank's read slot comes round.
  logic [TILES-1:0] pick_held;
  logic [TILES-1:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pick_held <= '0;
      read_waiting <= '0;
    end else begin
      pick_held <= (pick_held & ~(pick_turn & ~retry)) | pick_new;
      read_waiting <= (read_waiting & ~read_go & ~pick_turn) | (pick_turn & ((pick_held & retry) | pick_new));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < TILES; b++) begin
      if (pick_new[b]) begin
        read_address[b] <= pick_address[b];
        read_entry[b] <= pick_entry[b];
      end
    end
  end

  for (genvar b = 0; b < TILES; b++) begin : g_read_slot
    assign read_slot[b] = frame == ((b % 2 == 1) ? 2'd2 : 2'd0);
  end

  assign read_go = pick_held & read_slot;

  // Entries waiting for a pick, by bank
  logic [TILES-1:0]                 allocate_bank;
  logic [TILES-1:0][ENTRY_BITS-1:0] waiting_count;

  for (genvar b = 0; b < TILES; b++) begin : g_backlog
    assign allocate_bank[b] = (allocate != '0) & (op_index[10:8] == 3'(b));
    assign backlog[b] = waiting_count[b] != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      waiting_count <= '0;
    end else begin
      for (int b = 0; b < TILES; b++) begin
        if (allocate_bank[b] && !pick_new[b]) begin
          waiting_count[b] <= waiting_count[b] + 1'b1;
        end else if (!allocate_bank[b] && pick_new[b]) begin
          waiting_count[b] <= waiting_count[b] - 1'b1;
        end
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~leaving) | allocate;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        write_vol;
    logic        write_rate;
    logic        reading_q;
    logic        load_q;
    logic        new_vol_q;
    logic        new_rate_q;
    logic [2:0]  hold_q;
    logic [10:0] index_q;
    logic [23:0] vol_q;
    logic [23:0] rate_q;
    logic        index_clk;
    logic        vol_clk;
    logic        rate_clk;

    assign write_vol = take_update & !update_rate & (merge[i] | allocate[i]);
    assign write_rate = take_update & update_rate & (merge[i] | allocate[i]);

    // A load takes vol and rate from its staged record, so it clears the
    // flags of older ticks. Later ticks set them again.
    always_ff @(posedge clk) begin
      if (allocate[i]) begin
        reading_q <= 1'b0;
        load_q <= take_load;
        new_vol_q <= write_vol;
        new_rate_q <= write_rate;
        hold_q <= inflight_found ? HOLD_FRAMES : 3'd0;
      end else begin
        if (picked[i]) begin
          reading_q <= 1'b1;
        end
        if (merge[i] & take_load) begin
          load_q <= 1'b1;
          new_vol_q <= 1'b0;
          new_rate_q <= 1'b0;
        end
        if (write_vol) begin
          new_vol_q <= 1'b1;
        end
        if (write_rate) begin
          new_rate_q <= 1'b1;
        end
        if ((frame == 2'd0) && (hold_q != 3'd0)) begin
          hold_q <= hold_q - 3'd1;
        end
      end
    end

    grk_clock_gate u_index_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    grk_clock_gate u_vol_gate (
      .clk         (clk),
      .enable      (write_vol),
      .test_enable (scan_en),
      .gated_clk   (vol_clk)
    );

    grk_clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (write_rate),
      .test_enable (scan_en),
      .gated_clk   (rate_clk)
    );

    always_ff @(posedge index_clk) begin
      index_q <= op_index;
    end

    always_ff @(posedge vol_clk) begin
      vol_q <= update_value;
    end

    always_ff @(posedge rate_clk) begin
      rate_q <= update_value;
    end

    assign entry_load[i] = load_q;
    assign entry_new_vol[i] = new_vol_q;
    assign entry_new_rate[i] = new_rate_q;
    assign entry_ready[i] = entry_valid[i] & !reading_q & (hold_q == 3'd0);
    assign entry_index[i] = index_q;
    assign entry_vol[i] = vol_q;
    assign entry_rate[i] = rate_q;
  end

  // Entry leaving for the pipeline
  always_comb begin
    issue_load = 1'b0;
    issue_new_vol = 1'b0;
    issue_new_rate = 1'b0;
    issue_vol = '0;
    issue_rate = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_load = issue_load | (entry_load[i] & leaving[i]);
      issue_new_vol = issue_new_vol | (entry_new_vol[i] & leaving[i]);
      issue_new_rate = issue_new_rate | (entry_new_rate[i] & leaving[i]);
      issue_vol = issue_vol | (entry_vol[i] & {24{leaving[i]}});
      issue_rate = issue_rate | (entry_rate[i] & {24{leaving[i]}});
    end
  end

  // Overflow and drop count
  always_ff @(posedge clk) begin
    if (!rst_n || clear_status) begin
      overflow <= 1'b0;
      drop_count <= '0;
    end else if (drop) begin
      overflow <= 1'b1;
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
