// Refresh queue
// Each entry holds one option's waiting refresh: its index, a vol and a rate with
// a flag for each that a tick replaced, or a load. An update or a load merges into
// its option's entry until the function pipeline takes it, and a new entry whose
// option still has a refresh in flight is held for six frames before its record
// may be read. Updates allocate from the tick entries through the queue's one write
// port, and a load has an entry of its own beside them, so it never waits for a
// cycle without an update. Each bank picks one ready entry per frame, round robin,
// and every compare, candidate set and issue select is prepared one cycle ahead in
// registers, as are the enables of the entries' clock gates.
module grk_refresh_queue
  import grk_pkg::*;
#(
  parameter  int FOLLOW = FUNC_REFRESH_LATENCY + 2 + TILES,
  localparam int ENTRY_BITS = $clog2(REFRESH_DEPTH + 1)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [1:0]                         frame,

  input  logic                               flush,
  input  logic                               clear_busy,
  input  logic                               clear_busy_next,
  input  logic                               clear_status,

  input  logic                               update_valid,
  input  logic                               update_rate,
  input  logic [10:0]                        update_index,
  input  logic [23:0]                        update_value,
  input  logic                               next_update_valid,
  input  logic                               next_update_rate,
  input  logic [10:0]                        next_update_index,

  input  logic                               load_request,
  input  logic [10:0]                        load_index,
  output logic                               load_accepted,

  input  logic [FOLLOW-1:0]                  follow_valid,
  input  logic [FOLLOW-1:0][10:0]            follow_index,

  output logic [TILES-1:0]                   read_go,
  output logic [TILES-1:0]                   read_waiting,
  output logic [TILES-1:0]                   backlog,
  output logic [TILES-1:0][7:0]              read_address,
  output logic [TILES-1:0][ENTRY_BITS-1:0]   read_entry,
  input  logic [TILES-1:0]                   read_refuse,

  input  logic                               issue_next_valid,
  input  logic [ENTRY_BITS-1:0]              issue_next_entry,
  input  logic [TILES-1:0]                   issue_next_grant,
  input  logic [TILES-1:0][ENTRY_BITS-1:0]   buffer_entry_next,
  input  logic                               issue_valid,
  output logic                               issue_load,
  output logic                               issue_new_vol,
  output logic                               issue_new_rate,
  output logic [23:0]                        issue_vol,
  output logic [23:0]                        issue_rate,

  output logic                               overflow,
  output logic [15:0]                        drop_count
);

  // Tick entries, then the load entry
  localparam int DEPTH = REFRESH_DEPTH + 1;
  localparam int LOAD_ENTRY = REFRESH_DEPTH;
  localparam logic [REFRESH_DEPTH:0] TICK_ENTRIES = {1'b0, {REFRESH_DEPTH{1'b1}}};
  localparam int GROUP = 8;
  localparam int GROUPS = (DEPTH + GROUP - 1) / GROUP;

  // An issued refresh is written back at most 23 cycles later. A held entry
  // is picked at least 22 cycles after it is allocated and read two cycles
  // after the pick, so it always reads the written record.
  localparam logic [2:0] HOLD_FRAMES = 3'd6;

  // Lowest set bit, in two levels: the lowest group of eight that has a bit
  // set, from a registered flag per group, and the lowest bit in each group.
  // Synthesis maps a flat priority over all entries to a long chain, and the
  // registered flags keep it from merging the two levels back into one.
  function automatic logic [GROUP-1:0] lowest_in_group(input logic [GROUP-1:0] request);
    lowest_in_group = request & (~request + 1'b1);
  endfunction

  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] request);
    lowest_group = request & (~request + 1'b1);
  endfunction

  function automatic logic [DEPTH-1:0] lowest(
    input logic [DEPTH-1:0]  request,
    input logic [GROUPS-1:0] group_set
  );
    logic [GROUPS*GROUP-1:0] padded;
    logic [GROUPS*GROUP-1:0] first;
    logic [GROUPS-1:0]       first_group;
    padded = (GROUPS*GROUP)'(request);
    first_group = lowest_group(group_set);
    for (int g = 0; g < GROUPS; g++) begin
      first[GROUP*g +: GROUP] = lowest_in_group(padded[GROUP*g +: GROUP]) & {GROUP{first_group[g]}};
    end
    lowest = first[DEPTH-1:0];
  endfunction

  function automatic logic [GROUPS-1:0] groups_set(input logic [DEPTH-1:0] request);
    logic [GROUPS*GROUP-1:0] padded;
    padded = (GROUPS*GROUP)'(request);
    for (int g = 0; g < GROUPS; g++) begin
      groups_set[g] = padded[GROUP*g +: GROUP] != '0;
    end
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input logic [DEPTH-1:0] onehot);
    encode = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (onehot[i]) begin
        encode = encode | ENTRY_BITS'(i);
      end
    end
  endfunction

  // Banks whose pick turn falls in a frame slot, one for each picker
  function automatic logic [TILES-1:0] turn_banks(input logic [1:0] slot);
    turn_banks = '0;
    for (int p = 0; p < 2; p++) begin
      case (slot)
        2'd0: turn_banks[2 * p + 5] = 1'b1;
        2'd1: turn_banks[2 * p + 1] = 1'b1;
        2'd2: turn_banks[2 * p + 4] = 1'b1;
        default: turn_banks[2 * p] = 1'b1;
      endcase
    end
  endfunction

  // Frame decodes
  // These registers decode the slot ahead of time. Their reset values are those
  // of slot 0, because the frame counter leaves reset in the same cycle.
  logic [1:0]       next_frame;
  logic [TILES-1:0] turn_next;
  logic [TILES-1:0] pick_turn;
  logic             hold_step;

  assign next_frame = frame + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_next <= turn_banks(2'd1);
      pick_turn <= turn_banks(2'd0);
      hold_step <= 1'b1;
    end else begin
      turn_next <= turn_banks(frame + 2'd2);
      pick_turn <= turn_next;
      hold_step <= next_frame == 2'd0;
    end
  end

  // Entry state
  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0]         entry_load;
  logic [DEPTH-1:0]         entry_new_vol;
  logic [DEPTH-1:0]         entry_new_rate;
  logic [1:0][DEPTH-1:0]    candidate_next;
  logic [DEPTH-1:0][10:0]   entry_index;
  logic [DEPTH-1:0][23:0]   entry_vol;
  logic [DEPTH-1:0][23:0]   entry_rate;

  // Entry leaving for the pipeline
  // The issue logic names the entry a cycle ahead. A clear that starts in that
  // cycle still cancels the grant, so the select is qualified by issue_valid.
  logic [DEPTH-1:0]      leaving_select_next;
  logic [DEPTH-1:0]      leaving_select;
  logic [ENTRY_BITS-1:0] leaving_entry;
  logic [DEPTH-1:0]      leaving;

  for (genvar i = 0; i < DEPTH; i++) begin : g_leaving
    assign leaving_select_next[i] = issue_next_valid & (issue_next_entry == ENTRY_BITS'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaving_select <= '0;
      leaving_entry <= '0;
    end else begin
      leaving_select <= leaving_select_next;
      leaving_entry <= issue_next_entry;
    end
  end

  assign leaving = leaving_select & {DEPTH{issue_valid}};

  // Port
  // A load compares its index one cycle ahead like an update, so it is taken
  // from the second cycle of its request, once that compare has seen its index.
  logic        load_armed;
  logic        take_update;
  logic        take_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_armed <= 1'b0;
    end else begin
      load_armed <= load_request;
    end
  end

  assign take_update = update_valid & !clear_busy;
  assign take_load = load_request & load_armed;

  // Matches for this cycle's update or load
  // An option has one entry at most, so one bit of match at most is set, and
  // its number is kept beside it. An entry that the pipeline takes in this
  // cycle is already in flight.
  logic [DEPTH-1:0]      match;
  logic [GROUPS-1:0]     match_groups;
  logic [ENTRY_BITS-1:0] match_entry;
  logic                  match_any;
  logic                  follow_hit;
  logic                  leaving_match;
  logic [DEPTH-1:0]      merge;
  logic                  merge_found;
  logic                  inflight_found;

  assign match_any = match_groups != '0;
  assign leaving_match = issue_valid & match_any & (match_entry == leaving_entry);
  assign merge = match & ~leaving & {DEPTH{take_update}};
  assign merge_found = take_update & match_any & !leaving_match;
  assign inflight_found = follow_hit | leaving_match;

  // Allocation and drop
  logic [DEPTH-1:0]  free;
  logic [GROUPS-1:0] free_groups;
  logic [DEPTH-1:0]  allocate;
  logic              room;
  logic              drop;

  assign free = ~entry_valid & TICK_ENTRIES;
  assign room = free_groups != '0;
  assign allocate = (take_update & !merge_found & room) ? lowest(free, free_groups) : '0;
  assign drop = take_update & !merge_found & !room;

  // Load placement
  // A load goes with this cycle's update when that is for its option, else into
  // its option's queued entry, else into the load entry, which the command's
  // own ordering keeps free. The load entry is chosen a cycle ahead for its gate
  // enable. If the option's entry leaves the queue in this cycle instead, the
  // load waits one cycle and takes the load entry then.
  logic [DEPTH-1:0] load_match;
  logic             load_inflight;
  logic             same_option;
  logic             load_allocate;
  logic [DEPTH-1:0] load_merge;
  logic             load_merge_found;
  logic [DEPTH-1:0] load_written;
  logic [DEPTH-1:0] taken;

  assign load_merge = load_match & ~leaving & {DEPTH{take_load & !same_option}};
  assign load_merge_found = load_merge != '0;
  assign load_written = same_option ? ((merge | allocate) & {DEPTH{take_load}})
                                    : (load_merge | (DEPTH'(load_allocate) << LOAD_ENTRY));
  assign load_accepted = take_load & (same_option ? (merge_found | room) : (load_merge_found | load_allocate));
  assign taken = allocate | (DEPTH'(load_allocate) << LOAD_ENTRY);

  // Matches for the next cycle
  // The next operation's index is compared with the entries as they will stand
  // after this cycle, which includes the entry allocated now, so a second tick
  // for one option in the next cycle still merges. The refreshes in flight are
  // compared at the positions they move to, and the entry leaving now is the
  // one that enters the operation stage.
  logic [10:0]       next_index;
  logic              same_index;
  logic              next_is_load;
  logic [DEPTH-1:0]  index_equal;
  logic [DEPTH-1:0]  next_match;
  logic [FOLLOW-1:0] follow_equal;

  assign next_index = next_update_index;
  assign same_index = update_index == next_index;
  assign next_is_load = load_index == next_index;

  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign index_equal[i] = entry_index[i] == next_index;
    if (i == LOAD_ENTRY) begin : g_load
      assign next_match[i] = (entry_valid[i] & !leaving[i] & index_equal[i]) | (load_allocate & next_is_load);
    end else begin : g_tick
      assign next_match[i] = (entry_valid[i] & !leaving[i] & index_equal[i]) | (allocate[i] & same_index);
    end
  end

  for (genvar j = 0; j < FOLLOW; j++) begin : g_follow
    assign follow_equal[j] = follow_valid[j] & (follow_index[j] == next_index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      match <= '0;
      match_groups <= '0;
      match_entry <= '0;
      follow_hit <= 1'b0;
    end else begin
      match <= next_match;
      match_groups <= groups_set(next_match);
      match_entry <= encode(next_match);
      follow_hit <= (|follow_equal) | (|(leaving & index_equal));
    end
  end

  // Matches for the load's option
  // The load's index stays put while it waits, so these compares start from
  // registers. They see the entries as they will stand in the next cycle, like the
  // update's, with this cycle's update allocation included.
  logic [DEPTH-1:0]  load_equal;
  logic [DEPTH-1:0]  load_match_next;
  logic [FOLLOW-1:0] follow_load_equal;
  logic              update_is_load;

  assign update_is_load = update_index == load_index;

  for (genvar i = 0; i < DEPTH; i++) begin : g_load_match
    if (i == LOAD_ENTRY) begin : g_own
      assign load_equal[i] = 1'b0;
    end else begin : g_tick
      assign load_equal[i] = entry_index[i] == load_index;
    end
    assign load_match_next[i] = (entry_valid[i] & !leaving[i] & load_equal[i]) | (allocate[i] & update_is_load);
  end

  for (genvar j = 0; j < FOLLOW; j++) begin : g_follow_load
    assign follow_load_equal[j] = follow_valid[j] & (follow_index[j] == load_index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      load_match <= '0;
      load_inflight <= 1'b0;
    end else begin
      load_match <= load_match_next;
      load_inflight <= (|follow_load_equal) | (|(leaving & load_equal));
    end
  end

  // Bank picks
  // Two pickers serve the eight banks, each bank once per frame. Banks 0 to 3
  // pick two cycles before their refresh read and banks 4 to 7 three cycles
  // before it. A record that finds the bank's read buffer still full is refused.
  // The refusal comes in the bank's next turn or one cycle before it, and the
  // bank then reads the same entry again instead of picking a new one.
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

  // Each picker's candidates for the next cycle are registered together with
  // the part of them above the bank's rotation point, so a pick starts from
  // registers.
  for (genvar p = 0; p < 2; p++) begin : g_picker
    localparam logic [TILES-1:0] SERVED = TILES'(8'h33 << (2 * p));

    logic [2:0]            next_bank;
    logic [DEPTH-1:0]      above_next;
    logic [DEPTH-1:0]      upper_next;
    logic [DEPTH-1:0]      candidate;
    logic [DEPTH-1:0]      upper;
    logic [GROUPS-1:0]     candidate_groups;
    logic [GROUPS-1:0]     upper_groups;
    logic                  candidate_found;
    logic                  upper_found;
    logic [DEPTH-1:0]      choice;
    logic [DEPTH-1:0][7:0] chosen_address;
    logic [7:0]            address;
    logic [ENTRY_BITS-1:0] choice_entry;
    logic                  turn_retry;

    // The rotation point of the bank whose turn comes next. That bank does not
    // pick in this cycle, so its last pick is already in place.
    always_comb begin
      next_bank = '0;
      for (int b = 0; b < TILES; b++) begin
        if (turn_next[b] && SERVED[b]) begin
          next_bank = 3'(b);
        end
      end
    end

    assign above_next = ~((DEPTH'(2) << last_pick[next_bank]) - 1'b1);
    assign upper_next = candidate_next[p] & above_next;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        candidate <= '0;
        upper <= '0;
        candidate_groups <= '0;
        upper_groups <= '0;
        candidate_found <= 1'b0;
        upper_found <= 1'b0;
      end else begin
        candidate <= candidate_next[p];
        upper <= upper_next;
        candidate_groups <= groups_set(candidate_next[p]);
        upper_groups <= groups_set(upper_next);
        candidate_found <= candidate_next[p] != '0;
        upper_found <= upper_next != '0;
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_address
      assign chosen_address[i] = entry_index[i][7:0] & {8{choice[i]}};
    end

    assign choice = upper_found ? lowest(upper, upper_groups) : lowest(candidate, candidate_groups);
    assign choice_entry = encode(choice);
    assign turn_retry = |(retry & pick_turn & SERVED);
    assign picker_take[p] = choice & {DEPTH{!turn_retry}};

    always_comb begin
      address = '0;
      for (int i = 0; i < DEPTH; i++) begin
        address = address | chosen_address[i];
      end
    end

    for (genvar b = 0; b < TILES; b++) begin : g_bank
      if (SERVED[b]) begin : g_served
        assign pick_found[b] = candidate_found;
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
  // The read strobe itself is registered, since it crosses the die to the banks.
  logic [TILES-1:0] pick_held;
  logic [TILES-1:0] held_next;
  logic [TILES-1:0] read_slot_next;

  for (genvar b = 0; b < TILES; b++) begin : g_read_slot
    assign read_slot_next[b] = next_frame == ((b % 2 == 1) ? 2'd2 : 2'd0);
  end

  assign held_next = (pick_held & ~(pick_turn & ~retry)) | pick_new;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pick_held <= '0;
      read_go <= '0;
      read_waiting <= '0;
    end else begin
      pick_held <= held_next;
      read_go <= held_next & read_slot_next;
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

  // Entries waiting for a pick, by bank
  // backlog repeats waiting_count != 0 in a register, because the issue choice
  // of the next grant starts from it. An update and a load can add an entry to
  // one bank in the same cycle.
  logic [TILES-1:0]                 allocate_bank;
  logic [TILES-1:0]                 load_bank;
  logic [TILES-1:0][ENTRY_BITS-1:0] waiting_count;
  logic [TILES-1:0][ENTRY_BITS-1:0] count_next;

  for (genvar b = 0; b < TILES; b++) begin : g_backlog
    assign allocate_bank[b] = (allocate != '0) & (update_index[10:8] == 3'(b));
    assign load_bank[b] = load_allocate & (load_index[10:8] == 3'(b));
    assign count_next[b] = waiting_count[b] + ENTRY_BITS'(allocate_bank[b]) + ENTRY_BITS'(load_bank[b])
                           - ENTRY_BITS'(pick_new[b]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      waiting_count <= '0;
      backlog <= '0;
    end else begin
      for (int b = 0; b < TILES; b++) begin
        waiting_count[b] <= count_next[b];
        backlog[b] <= count_next[b] != '0;
      end
    end
  end

  // Entries
  logic [DEPTH-1:0] valid_next;

  assign valid_next = (entry_valid & ~leaving) | taken;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      entry_valid <= '0;
      free_groups <= '1;
    end else begin
      entry_valid <= valid_next;
      free_groups <= groups_set(~valid_next & TICK_ENTRIES);
    end
  end

  // Entry writes of the next cycle
  // Each entry's gates take their enables from registers, so the merge and the
  // allocation of the next cycle's update or load are decided here, on the
  // entries as they will stand. A load request stays up until the queue accepts
  // it, and a clear or reset empties the queue.
  logic                  kept;
  logic                  take_update_next;
  logic                  take_load_next;
  logic                  same_option_next;
  logic                  load_allocate_next;
  logic [DEPTH-1:0]      match_next;
  logic                  match_any_next;
  logic [ENTRY_BITS-1:0] match_entry_next;
  logic [TILES-1:0]      bank_match_next;
  logic                  leaving_match_next;
  logic                  merge_found_next;
  logic [DEPTH-1:0]      merge_next;
  logic [DEPTH-1:0]      free_next;
  logic [GROUPS-1:0]     free_groups_next;
  logic                  room_next;
  logic [DEPTH-1:0]      allocate_next;
  logic [DEPTH-1:0]      written_next;
  logic [DEPTH-1:0]      write_vol_next;
  logic [DEPTH-1:0]      write_rate_next;

  assign kept = rst_n & !flush;
  assign take_update_next = rst_n & next_update_valid & !clear_busy_next;
  assign take_load_next = kept & load_request & !load_accepted;

  assign match_next = next_match & {DEPTH{kept}};
  assign match_any_next = kept & (next_match != '0);
  assign match_entry_next = encode(next_match);

  // The next match leaves if the next grant goes to the bank whose buffer will
  // hold its entry. Every bank is compared before the grant settles, which keeps
  // the issue choice off a decode of the granted entry and a reduction over all
  // entries.
  for (genvar b = 0; b < TILES; b++) begin : g_bank_match
    assign bank_match_next[b] = buffer_entry_next[b] == match_entry_next;
  end

  assign leaving_match_next = (issue_next_grant & bank_match_next) != '0;
  assign merge_found_next = take_update_next & match_any_next & !leaving_match_next;
  assign merge_next = match_next & {DEPTH{take_update_next & !leaving_match_next}};

  assign free_next = (~valid_next | {DEPTH{!kept}}) & TICK_ENTRIES;
  assign free_groups_next = groups_set(free_next);
  assign room_next = free_groups_next != '0;
  assign allocate_next = (take_update_next & !merge_found_next & room_next) ? lowest(free_next, free_groups_next) : '0;

  // The load entry, for a load that finds no entry of its option and no update
  // of it beside it
  assign same_option_next = take_update_next & next_is_load;
  assign load_allocate_next = take_load_next & !same_option_next & (load_match_next == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      same_option <= 1'b0;
      load_allocate <= 1'b0;
    end else begin
      same_option <= same_option_next;
      load_allocate <= load_allocate_next;
    end
  end

  assign written_next = merge_next | allocate_next;
  assign write_vol_next = written_next & {DEPTH{take_update_next & !next_update_rate}};
  assign write_rate_next = written_next & {DEPTH{take_update_next & next_update_rate}};

  // Checks start once a reset has reached this block, since the registers power up
  // at random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // One entry per option
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert ((next_match & (next_match - 1'b1)) == '0);
      assert ((load_match_next & (load_match_next - 1'b1)) == '0);
    end
  end

  // The load entry is free whenever a load takes it
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && load_allocate) begin
      assert (take_load && !entry_valid[LOAD_ENTRY]);
    end
  end

  // Backlog flags against their counts
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      for (int b = 0; b < TILES; b++) begin
        assert (backlog[b] == (waiting_count[b] != '0));
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        own_entry;
    logic        held_found;
    logic        opened_next;
    logic [10:0] written_index;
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
    logic        index_open;
    logic        vol_open;
    logic        rate_open;
    logic        index_clk;
    logic        vol_clk;
    logic        rate_clk;
    logic        idle_next;
    logic        released_next;
    logic [2:0]  bank_next;
    logic        on_turn;

    // Tick entry or load entry
    if (i == LOAD_ENTRY) begin : g_load
      assign held_found = load_inflight;
      assign opened_next = load_allocate_next;
      assign written_index = load_index;
    end else begin : g_tick
      assign held_found = inflight_found;
      assign opened_next = allocate_next[i];
      assign written_index = update_index;
    end

    assign own_entry = taken[i];
    assign write_vol = take_update & !update_rate & (merge[i] | allocate[i]);
    assign write_rate = take_update & update_rate & (merge[i] | allocate[i]);

    // A load takes vol and rate from its staged record, so it clears the
    // flags of older ticks. A tick in the same cycle or later sets them again.
    always_ff @(posedge clk) begin
      if (own_entry) begin
        reading_q <= 1'b0;
        load_q <= load_written[i];
        new_vol_q <= write_vol;
        new_rate_q <= write_rate;
        hold_q <= held_found ? HOLD_FRAMES : 3'd0;
      end else begin
        if (picked[i]) begin
          reading_q <= 1'b1;
        end
        if (load_written[i]) begin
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
        if (hold_step && (hold_q != 3'd0)) begin
          hold_q <= hold_q - 3'd1;
        end
      end
    end

    // Candidate for its bank's turn in the next cycle
    // A pick in this cycle needs no term here, since the picked entry's bank
    // has no turn in the next cycle.
    assign idle_next = own_entry | !reading_q;
    assign released_next = own_entry ? !held_found : ((hold_q == 3'd0) | ((hold_q == 3'd1) & hold_step));
    assign bank_next = own_entry ? written_index[10:8] : index_q[10:8];
    assign on_turn = valid_next[i] & idle_next & released_next & turn_next[bank_next];
    assign candidate_next[0][i] = on_turn & !bank_next[1];
    assign candidate_next[1][i] = on_turn & bank_next[1];

    // Gate enables, registered beside the gates
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        index_open <= 1'b0;
        vol_open <= 1'b0;
        rate_open <= 1'b0;
      end else begin
        index_open <= opened_next;
        vol_open <= write_vol_next[i];
        rate_open <= write_rate_next[i];
      end
    end

    // Enable registers against the decodes they stand for
    always_ff @(posedge clk) begin
      if (reset_seen) begin
        assert (index_open == own_entry);
        assert (vol_open == write_vol);
        assert (rate_open == write_rate);
      end
    end

    grk_clock_gate u_index_gate (
      .clk         (clk),
      .enable      (index_open),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    grk_clock_gate u_vol_gate (
      .clk         (clk),
      .enable      (vol_open),
      .test_enable (scan_en),
      .gated_clk   (vol_clk)
    );

    grk_clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (rate_open),
      .test_enable (scan_en),
      .gated_clk   (rate_clk)
    );

    always_ff @(posedge index_clk) begin
      index_q <= written_index;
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
    assign entry_index[i] = index_q;
    assign entry_vol[i] = vol_q;
    assign entry_rate[i] = rate_q;
  end

  // Read of the leaving entry, registered for the operation stage
  logic        issue_clk;
  logic        read_load;
  logic        read_new_vol;
  logic        read_new_rate;
  logic [23:0] read_vol;
  logic [23:0] read_rate;

  always_comb begin
    read_load = 1'b0;
    read_new_vol = 1'b0;
    read_new_rate = 1'b0;
    read_vol = '0;
    read_rate = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_load = read_load | (entry_load[i] & leaving_select[i]);
      read_new_vol = read_new_vol | (entry_new_vol[i] & leaving_select[i]);
      read_new_rate = read_new_rate | (entry_new_rate[i] & leaving_select[i]);
      read_vol = read_vol | (entry_vol[i] & {24{leaving_select[i]}});
      read_rate = read_rate | (entry_rate[i] & {24{leaving_select[i]}});
    end
  end

  grk_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_load <= read_load;
    issue_new_vol <= read_new_vol;
    issue_new_rate <= read_new_rate;
    issue_vol <= read_vol;
    issue_rate <= read_rate;
  end

  // Overflow and drop count
  // The drop is decided in one cycle and counted in the next. A clear-status
  // command in the cycle of the drop still wins over it.
  logic drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= drop & !clear_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_status) begin
      overflow <= 1'b0;
      drop_count <= '0;
    end else if (drop_q) begin
      overflow <= 1'b1;
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
