`timescale 1ns / 1ps

// Self-checking testbench of grk_top
module grk_tb;

  import grk_tb_pkg::*;

  localparam int APB_TIMEOUT = 400;

  // Bounds under the feed contract (doc/spec.rst, Vol and rate ticks and Loads), and the command handshake of
  // about five pclk cycles (doc/interface.rst) with three more for the clocks' phases
  localparam int REFRESH_BOUND = 700;
  localparam int LOAD_BOUND = 730;
  localparam int HANDSHAKE_PCLK = 8;
  localparam int REFRESH_WINDOW = 400;
  localparam real PCLK_HALF_NS = 4.981;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Run selection
  string test_name;
  int seed;
  longint watchdog_ns;

  // Clocks
  real core_period_ns;
  logic clk_core;
  logic pclk;
  longint cyc;
  longint pcyc;

  initial begin
    core_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // pclk runs slightly off 10 ns so that its edges drift across clk_core
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    pclk = 1'b0;
    #(3.37 + 0.61 * (phase_seed % 7));
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  initial cyc = 0;
  always @(posedge clk_core) cyc <= cyc + 1;

  initial pcyc = 0;
  always @(posedge pclk) pcyc <= pcyc + 1;

  // Design
  logic rst_core_n;
  logic presetn;
  logic test_mode;
  logic tick_valid;
  logic [63:0] tick_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [3:0] greek_valid;
  wire [143:0] greek_data [4];
  wire [16:0] scan_out;

  grk_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .tick_valid(tick_valid),
    .tick_data(tick_data),
    .greek0_valid(greek_valid[0]),
    .greek1_valid(greek_valid[1]),
    .greek2_valid(greek_valid[2]),
    .greek3_valid(greek_valid[3]),
    .greek0_data(greek_data[0]),
    .greek1_data(greek_data[1]),
    .greek2_data(greek_data[2]),
    .greek3_data(greek_data[3]),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // Expected data
  logic [31:0] slot_mem [SLOTS];
  logic [63:0] event_mem [SLOTS * VERSIONS];
  logic [255:0] staged_mem [SLOTS * VERSIONS];
  logic [255:0] record_mem [SLOTS * VERSIONS];
  logic [127:0] greeks_mem [SLOTS * VERSIONS * SPOTS];
  logic [23:0] spot_mem [SPOTS];
  logic [7:0] saturation_spot_mem [SATURATION_WALKS];

  // Errors and the end of a run
  int errors;
  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cyc, message);
    if (errors >= 40) begin
      finish_run();
    end
  endfunction

  function automatic string describe(logic [143:0] word);
    return $sformatf("option %0d changes %h %h %h %h %h sat %b put %b first %b last %b tag %b not-loaded %b",
                     word[130:120], word[23:0], word[47:24], word[71:48], word[95:72], word[119:96],
                     word[135:131], word[136], word[137], word[138], word[139], word[140]);
  endfunction

  initial begin
    watchdog_ns = $test$plusargs("test=queue_replay") ? 600000 : 150000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: %s still running after %0d ns", test_name, watchdog_ns));
    finish_run();
  end

  // Slot data
  function automatic int option_of(int p);
    return int'(slot_mem[p][15:0]);
  endfunction

  function automatic int group_of(int p);
    return int'(slot_mem[p][31:24]);
  endfunction

  function automatic int versions_of(int p);
    return int'(slot_mem[p][23:16]);
  endfunction

  function automatic logic [1:0] event_of(int p, int v);
    return event_mem[p * VERSIONS + v][63:62];
  endfunction

  function automatic logic [255:0] record_of(int p, int v);
    if (v < 0) begin
      return '0;
    end
    return record_mem[p * VERSIONS + v];
  endfunction

  function automatic logic [127:0] greeks_of(int p, int v, int spot);
    return greeks_mem[(p * VERSIONS + v) * SPOTS + spot];
  endfunction

  function automatic bit loaded_in(int p, int v);
    logic [255:0] record;
    record = record_of(p, v);
    return record[REC_LOADED];
  endfunction

  function automatic bit put_in(int p, int v);
    logic [255:0] record;
    record = record_of(p, v);
    return record[REC_PUT];
  endfunction

  function automatic bit load_between(int p, int after, int upto);
    for (int v = after + 1; v <= upto; v++) begin
      if (v >= 0 && event_of(p, v) == EVENT_LOAD) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Scoreboard of the options
  int slot_of [OPTIONS];
  bit reserved [OPTIONS];
  bit tracked [SLOTS];
  int seen_version [SLOTS];
  int sent_version [SLOTS];
  int next_version [SLOTS];
  int floor_version [SLOTS];
  longint version_cyc [SLOTS];
  int word_walk [SLOTS];
  logic [119:0] prior [SLOTS];
  int saturation_seen [5];
  int suspects [$];

  // Options whose word a core reset cut off, whose prior may hold that evaluation
  bit prior_uncertain [SLOTS];
  int uncertain_spot [SLOTS];
  int uncertain_first [SLOTS];
  int uncertain_last [SLOTS];

  function automatic void track(int p);
    slot_of[option_of(p)] = p;
    tracked[p] = 1'b1;
    prior[p] = '0;
    word_walk[p] = -1;
    seen_version[p] = -1;
    sent_version[p] = -1;
    next_version[p] = 0;
    floor_version[p] = -1;
    version_cyc[p] = 0;
    prior_uncertain[p] = 1'b0;
  endfunction

  function automatic void untrack_all();
    for (int o = 0; o < OPTIONS; o++) begin
      slot_of[o] = -1;
    end
    for (int p = 0; p < SLOTS; p++) begin
      tracked[p] = 1'b0;
    end
  endfunction

  // Core and APB reset state
  bit core_reset_active;
  longint core_release_cyc;
  bit apb_abort;
  bit walk_enable_state;
  longint enable_change_cyc;
  bit clear_active;
  longint last_refresh_edge;

  // Every version sent since the last core reset is in its record once the block is idle
  function automatic void settle_versions();
    for (int p = 0; p < SLOTS; p++) begin
      if (tracked[p] && version_cyc[p] > core_release_cyc) begin
        floor_version[p] = sent_version[p];
      end
    end
  endfunction

  // Spot ticks taken since the core reset
  int spot_log_id [$];
  longint spot_log_edge [$];
  bit spot_accepted;

  // Walk state
  bit verbose;
  bit monitor_on;
  bit walk_active;
  longint walk_t0;
  longint walk_t0_first;
  longint walk_abort_at;
  longint reset_assert_cyc;
  longint last_walk_end_cyc;
  bit walk_seen_since_reset;
  bit walk_tag;
  int walk_number;
  int walks_total;
  bit got_first;
  bit got_last;
  int spot_lo;
  int spot_hi;
  logic [63:0] spot_mask;
  int spot_used;
  bit strict_next_walk;
  bit back_to_back_due;
  longint chain_max;
  int chain_pairs;
  bit probe_armed;
  longint probe_edge;
  longint latency_max;
  int latency_samples;

  function automatic int last_spot_before(longint sampled);
    int found;
    found = -1;
    for (int n = 0; n < spot_log_edge.size(); n++) begin
      if (spot_log_edge[n] <= sampled) begin
        found = n;
      end
    end
    return found;
  endfunction

  function automatic void end_walk();
    int first_version;
    bit allowed;

    walk_active = 1'b0;
    last_walk_end_cyc = cyc;
    if (!got_first) begin
      fail($sformatf("walk %0d gave no word for option 0", walk_number));
    end
    if (!got_last) begin
      fail($sformatf("walk %0d gave no word for option 2047", walk_number));
    end

    // Options with no word must have been unloaded
    for (int p = 0; p < SLOTS; p++) begin
      if (tracked[p] && word_walk[p] != walks_total) begin
        first_version = seen_version[p] > floor_version[p] ? seen_version[p] : floor_version[p];
        allowed = 1'b0;
        for (int v = first_version; v <= sent_version[p]; v++) begin
          if (!allowed && !loaded_in(p, v)) begin
            allowed = 1'b1;
            seen_version[p] = v;
          end
        end
        if (!allowed) begin
          fail($sformatf("walk %0d gave no word for option %0d, loaded in version %0d",
                         walk_number, option_of(p), sent_version[p]));
        end
      end
    end

    for (int n = spot_hi; n >= spot_lo; n--) begin
      if (n >= 0 && spot_mask[n - spot_lo]) begin
        spot_used = n;
      end
    end
  endfunction

  function automatic void begin_walk(logic [143:0] word, longint t0);
    longint spacing;
    int latest;
    int must;
    int low;
    bit tag;
    bit before_probe;

    if (walk_active) begin
      fail($sformatf("walk started %0d cycles after the previous one", t0 - walk_t0));
      end_walk();
    end

    if (!spot_accepted) begin
      fail("walk started with no spot tick taken since the core reset");
    end
    if (!walk_enable_state && t0 - enable_change_cyc > 100) begin
      fail("walk started with walk enable clear");
    end

    tag = ~walk_tag;
    if (word[OUT_TAG] !== tag) begin
      fail($sformatf("walk tag %b, expected %b", word[OUT_TAG], tag));
    end
    walk_tag = word[OUT_TAG];

    // A walk this soon after the probe's tick was asked for by something else, so the probe waits for the next one
    before_probe = probe_armed && t0 - probe_edge < SPOT_TO_FIRST_WORD;

    // Frame alignment and the 1,024-cycle rule
    latest = last_spot_before(t0 - SPOT_TO_FIRST_WORD);
    if (walk_seen_since_reset) begin
      spacing = t0 - walk_t0;
      if ((t0 - walk_t0_first) % 4 != 0) begin
        fail($sformatf("walk start off the frame: %0d cycles after the first walk", t0 - walk_t0_first));
      end
      if (spacing < CHAIN_CYCLES) begin
        fail($sformatf("walks %0d cycles apart", spacing));
      end
      if (back_to_back_due) begin
        if (spacing != CHAIN_CYCLES) begin
          fail($sformatf("back-to-back walks %0d cycles apart", spacing));
        end
        if (spacing > chain_max) begin
          chain_max = spacing;
        end
        chain_pairs++;
      end
      if (latest <= spot_used && last_refresh_edge < walk_t0 - START_TO_FIRST_WORD - REFRESH_WINDOW) begin
        fail("walk started with no spot tick or refresh since the previous walk");
      end
    end else begin
      walk_t0_first = t0;
    end

    // Spots that this walk may use
    must = last_spot_before(t0 - LATENCY_BOUND);
    low = must > spot_used ? must : spot_used;
    if (latest < low) begin
      latest = low;
    end
    if (strict_next_walk && !before_probe) begin
      low = latest;
    end
    if (latest - low > 63) begin
      low = latest - 63;
    end
    spot_lo = low;
    spot_hi = latest;
    spot_mask = '1;

    if (probe_armed && !before_probe) begin
      if (t0 - probe_edge > LATENCY_BOUND) begin
        fail($sformatf("first word %0d cycles after the spot tick", t0 - probe_edge));
      end
      if (t0 - probe_edge > latency_max) begin
        latency_max = t0 - probe_edge;
      end
      latency_samples++;
      probe_armed = 1'b0;
    end

    if (verbose) begin
      $display("walk %0d: first word at cycle %0d, tag %b, spot ticks %0d to %0d, last spot %0d", walk_number + 1,
               t0, walk_tag, spot_lo, spot_hi, spot_hi >= 0 ? spot_log_id[spot_hi] : -1);
    end
    walk_active = 1'b1;
    walk_t0 = t0;
    walk_number++;
    walks_total++;
    walk_seen_since_reset = 1'b1;
    got_first = 1'b0;
    got_last = 1'b0;
    back_to_back_due = 1'b0;
    strict_next_walk = before_probe;
  endfunction

  function automatic void check_tracked(int p, int option, logic [143:0] word);
    int first_version;
    int found_version;
    int found_spot;
    bit found;
    logic [63:0] matched;
    logic [143:0] expected;
    logic [119:0] prior_used;
    logic [127:0] greeks;

    first_version = seen_version[p] > floor_version[p] ? seen_version[p] : floor_version[p];

    if (word[OUT_NOT_LOADED]) begin
      for (int v = first_version; v <= sent_version[p]; v++) begin
        if (!loaded_in(p, v) && word === unloaded_word(option, put_in(p, v), walk_tag)) begin
          seen_version[p] = v;
          word_walk[p] = walks_total;
          return;
        end
      end
      fail($sformatf("walk %0d: not-loaded word for option %0d, loaded in version %0d: %s",
                     walk_number, option, sent_version[p], describe(word)));
      word_walk[p] = walks_total;
      return;
    end

    found = 1'b0;
    found_version = -1;
    found_spot = -1;
    matched = '0;
    for (int n = spot_lo; n <= spot_hi; n++) begin
      if (n >= 0 && spot_mask[n - spot_lo]) begin
        for (int v = first_version; v <= sent_version[p]; v++) begin
          if (v >= 0 && loaded_in(p, v) && !matched[n - spot_lo]) begin
            prior_used = load_between(p, seen_version[p], v) ? '0 : prior[p];
            expected = loaded_word(option, greeks_of(p, v, spot_log_id[n]), prior_used, put_in(p, v), walk_tag);
            if (word === expected) begin
              matched[n - spot_lo] = 1'b1;
              if (!found) begin
                found = 1'b1;
                found_version = v;
                found_spot = n;
              end
            end
          end
        end
      end
    end

    // A word cut off by a core reset may still have written its prior
    if (!found && prior_uncertain[p]) begin
      for (int n = spot_lo; n <= spot_hi; n++) begin
        for (int v = first_version; v <= sent_version[p]; v++) begin
          for (int u = uncertain_first[p]; u <= uncertain_last[p]; u++) begin
            if (!found && n >= 0 && spot_mask[n - spot_lo] && v >= 0 && loaded_in(p, v) && u >= 0 &&
                loaded_in(p, u) && !load_between(p, u, v)) begin
              greeks = greeks_of(p, u, uncertain_spot[p]);
              expected = loaded_word(option, greeks_of(p, v, spot_log_id[n]), greeks[119:0], put_in(p, v),
                                     walk_tag);
              if (word === expected) begin
                found = 1'b1;
                found_version = v;
                found_spot = n;
                matched[n - spot_lo] = 1'b1;
              end
            end
          end
        end
      end
      if (found && verbose) begin
        $display("option %0d: prior holds the evaluation that the core reset cut off", option);
      end
    end
    prior_uncertain[p] = 1'b0;

    word_walk[p] = walks_total;
    if (!found) begin
      if (!(p inside {suspects}) && suspects.size() < 4) begin
        suspects.push_back(p);
      end
      if (spot_hi >= 0 && sent_version[p] >= 0) begin
        prior_used = load_between(p, seen_version[p], sent_version[p]) ? '0 : prior[p];
        expected = loaded_word(option, greeks_of(p, sent_version[p], spot_log_id[spot_hi]), prior_used,
                               put_in(p, sent_version[p]), walk_tag);
        fail($sformatf("walk %0d, option %0d (versions %0d to %0d, spots %0d to %0d):\n  seen     %s\n  expected %s",
                       walk_number, option, first_version, sent_version[p], spot_lo, spot_hi,
                       describe(word), describe(expected)));
      end else begin
        fail($sformatf("walk %0d: word for option %0d before its load: %s", walk_number, option, describe(word)));
      end
      return;
    end

    spot_mask = matched;
    greeks = greeks_of(p, found_version, spot_log_id[found_spot]);
    prior[p] = greeks[119:0];
    seen_version[p] = found_version;
    for (int g = 0; g < 5; g++) begin
      if (word[OUT_SAT + g]) begin
        saturation_seen[g]++;
      end
    end
  endfunction

  function automatic void take_word(int stream, logic [143:0] word);
    int option;
    int offset;
    int expected_option;
    int p;

    option = int'(word[OUT_INDEX +: 11]);
    if (word[143:141] !== 3'b000) begin
      fail($sformatf("bits 143:141 set in %s", describe(word)));
    end
    if (stream == 0 && option == 0) begin
      begin_walk(word, cyc);
    end else if (!walk_active && option_stream(option) == stream && cyc - option_offset(option) > walk_t0 + 1022) begin
      fail($sformatf("walk begins without the word of option 0, first seen %s", describe(word)));
      begin_walk(word, cyc - option_offset(option));
    end
    if (!walk_active) begin
      fail($sformatf("word on stream %0d outside a walk: %s", stream, describe(word)));
      return;
    end

    offset = int'(cyc - walk_t0);
    if (offset % 2 != 0 || offset > 1022) begin
      fail($sformatf("word on stream %0d at offset %0d of walk %0d: %s", stream, offset, walk_number, describe(word)));
    end else begin
      expected_option = 256 * (2 * stream + (offset % 4) / 2) + offset / 4;
      if (option != expected_option) begin
        fail($sformatf("stream %0d, offset %0d carries option %0d, expected %0d", stream, offset, option,
                       expected_option));
      end
    end
    if (word[OUT_FIRST] !== (option == 0) || word[OUT_LAST] !== (option == OPTIONS - 1)) begin
      fail($sformatf("first or last flag wrong in %s", describe(word)));
    end
    if (option == 0) begin
      got_first = 1'b1;
    end
    if (option == OPTIONS - 1) begin
      got_last = 1'b1;
    end

    p = slot_of[option];
    if (p >= 0) begin
      check_tracked(p, option, word);
    end else if (option == 0 || option == OPTIONS - 1) begin
      if (word !== unloaded_word(option, 1'b0, walk_tag)) begin
        fail($sformatf("walk %0d: %s, expected %s", walk_number, describe(word),
                       describe(unloaded_word(option, 1'b0, walk_tag))));
      end
    end else begin
      fail($sformatf("walk %0d: word for option %0d, which is not loaded: %s", walk_number, option, describe(word)));
    end
  endfunction

  // A core reset ends the walk. Words due before it must have come. The spec does not say whether a word that
  // the reset cuts off still writes its prior, so we accept either for the words due just after it.
  function automatic void abort_walk();
    int due;
    int spot;
    int first_version;
    spot = -1;
    for (int n = spot_hi; n >= spot_lo; n--) begin
      if (n >= 0 && spot_mask[n - spot_lo]) begin
        spot = spot_log_id[n];
      end
    end
    for (int p = 0; p < SLOTS; p++) begin
      due = int'(walk_t0) + option_offset(option_of(p));
      first_version = seen_version[p] > floor_version[p] ? seen_version[p] : floor_version[p];
      if (walk_active && tracked[p] && word_walk[p] != walks_total) begin
        if (due <= reset_assert_cyc && loaded_in(p, first_version) && loaded_in(p, sent_version[p])) begin
          fail($sformatf("walk %0d gave no word for option %0d before the core reset", walk_number, option_of(p)));
        end else if (due > reset_assert_cyc && due <= reset_assert_cyc + 8 && spot >= 0) begin
          prior_uncertain[p] = 1'b1;
          uncertain_spot[p] = spot;
          uncertain_first[p] = first_version;
          uncertain_last[p] = sent_version[p];
        end
      end
    end
    walk_active = 1'b0;
    walk_abort_at = NEVER;
    spot_log_id.delete();
    spot_log_edge.delete();
    spot_accepted = 1'b0;
    spot_used = -1;
    walk_tag = 1'b0;
    walk_seen_since_reset = 1'b0;
    walk_number = 0;
    back_to_back_due = 1'b0;
    probe_armed = 1'b0;
    strict_next_walk = 1'b0;
  endfunction

  // Output monitor
  always @(negedge clk_core) begin
    if (monitor_on) begin
      if (cyc >= walk_abort_at) begin
        abort_walk();
      end
      for (int s = 0; s < 4; s++) begin
        if (verbose && greek_valid[s] === 1'b1 && slot_of[int'(greek_data[s][OUT_INDEX +: 11])] >= 0 &&
            (!walk_active || walk_abort_at != NEVER)) begin
          $display("word at cycle %0d: %s", cyc, describe(greek_data[s]));
        end
        if (greek_valid[s] === 1'b1) begin
          take_word(s, greek_data[s]);
        end else if (greek_valid[s] !== 1'b0) begin
          fail($sformatf("greek%0d_valid is %b", s, greek_valid[s]));
        end
      end
      if (walk_active && cyc == walk_t0 + 1023) begin
        end_walk();
      end
      if (back_to_back_due && !walk_active && cyc == walk_t0 + CHAIN_CYCLES + 1) begin
        fail($sformatf("no walk %0d cycles after walk %0d, with a spot tick taken during it", CHAIN_CYCLES,
                       walk_number));
        back_to_back_due = 1'b0;
      end
    end
  end

  // Tick driver
  typedef struct {
    logic [63:0] word;
    int slot;
    int version;
    int spot;
    bit probe;
    longint not_before;
  } tick_t;

  tick_t tick_queue [$];
  bit random_idle_data;

  function automatic bit tick_taken(longint sampled);
    return !core_reset_active && sampled - core_release_cyc >= 9;
  endfunction

  function automatic void note_tick(tick_t entry, longint sampled);
    logic [1:0] kind;
    kind = entry.word[63:62];
    if (!tick_taken(sampled)) begin
      return;
    end
    if (kind == KIND_SPOT) begin
      spot_log_id.push_back(entry.spot);
      spot_log_edge.push_back(sampled);
      spot_accepted = 1'b1;
      if (walk_active && walk_enable_state && sampled >= walk_t0 && sampled <= walk_t0 + 950) begin
        back_to_back_due = 1'b1;
      end
      if (entry.probe) begin
        probe_armed = 1'b1;
        probe_edge = sampled;
        strict_next_walk = 1'b1;
      end
    end else if (kind == KIND_VOL || kind == KIND_RATE) begin
      last_refresh_edge = sampled;
      if (entry.slot >= 0 && !clear_active && entry.version > sent_version[entry.slot]) begin
        sent_version[entry.slot] = entry.version;
        version_cyc[entry.slot] = sampled;
      end
      if (verbose) begin
        $display("tick kind %0d for option %0d, value %h, version %0d, at cycle %0d", kind, entry.word[42:32],
                 entry.word[23:0], entry.slot >= 0 ? entry.version : -1, sampled);
      end
    end
  endfunction

  // Bits that every tick ignores carry noise outside the workload
  function automatic logic [63:0] with_noise(logic [63:0] word);
    logic [63:0] noise;
    noise = {$urandom, $urandom};
    word[61:43] = noise[61:43];
    word[31:24] = noise[31:24];
    if (word[63:62] == KIND_SPOT) begin
      word[42:32] = noise[42:32];
    end
    return word;
  endfunction

  always @(negedge clk_core) begin
    tick_t entry;
    if (tick_queue.size() > 0 && cyc >= tick_queue[0].not_before) begin
      entry = tick_queue.pop_front();
      tick_valid = 1'b1;
      tick_data = random_idle_data ? with_noise(entry.word) : entry.word;
      note_tick(entry, cyc + 1);
    end else begin
      tick_valid = 1'b0;
      if (random_idle_data) begin
        tick_data = {$urandom, $urandom};
      end
    end
  end

  function automatic void push_tick(logic [63:0] word, int slot, int version, int spot, bit probe,
                                    longint not_before);
    tick_t entry;
    entry.word = word;
    entry.slot = slot;
    entry.version = version;
    entry.spot = spot;
    entry.probe = probe;
    entry.not_before = not_before;
    tick_queue.push_back(entry);
  endfunction

  function automatic void push_spot(int spot, bit probe, longint not_before);
    push_tick(tick_word(KIND_SPOT, $urandom_range(0, 2047), spot_mem[spot]), -1, -1, spot, probe, not_before);
  endfunction

  // Next version of slot p, a vol or rate tick
  function automatic void push_version(int p, longint not_before);
    int v;
    v = next_version[p];
    if (v >= versions_of(p) || event_of(p, v) == EVENT_LOAD || event_of(p, v) == EVENT_NONE) begin
      fail($sformatf("bench: version %0d of slot %0d is not a tick", v, p));
      return;
    end
    push_tick(event_mem[p * VERSIONS + v], p, v, -1, 1'b0, not_before);
    next_version[p] = v + 1;
  endfunction

  function automatic void push_filler(int bank, longint not_before);
    int option;
    logic [1:0] kind;
    logic [23:0] value;
    option = bank * 256 + $urandom_range(0, 255);
    while (slot_of[option] >= 0 || reserved[option] || option == 0 || option == OPTIONS - 1) begin
      option = bank * 256 + $urandom_range(0, 255);
    end
    kind = $urandom_range(0, 1) == 0 ? KIND_VOL : KIND_RATE;
    if (random_idle_data && $urandom_range(0, 15) == 0) begin
      kind = KIND_IGNORED;
    end
    value = kind == KIND_VOL ? 24'($urandom_range(52429, 1048576)) : 24'($urandom_range(0, 262144));
    push_tick(tick_word(kind, option, value), -1, -1, -1, 1'b0, not_before);
  endfunction

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic wait_walk_start(int limit);
    int start;
    int waited;
    start = walks_total;
    waited = 0;
    while (walks_total == start && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (walks_total == start) begin
      fail($sformatf("no walk started within %0d cycles", limit));
    end
  endtask

  task automatic wait_walk_active();
    int waited;
    waited = 0;
    while (!walk_active && waited < 3000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!walk_active) begin
      fail("walks stopped under spot traffic");
    end
  endtask

  task automatic wait_walk_end();
    int waited;
    waited = 0;
    while (walk_active && waited < 1100) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  task automatic wait_ticks_sent();
    while (tick_queue.size() > 0) begin
      @(negedge clk_core);
    end
  endtask

  // No tick in flight, no walk running and none pending
  task automatic wait_quiet();
    int waited;
    wait_ticks_sent();
    waited = 0;
    while (waited < 20000 && (walk_active || cyc - last_walk_end_cyc < 200 || cyc - last_refresh_edge < 300 ||
                              cyc - enable_change_cyc < 100)) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 20000) begin
      fail("the block did not go idle");
    end
  endtask

  // Spot tick into an idle block, timed for the latency figure
  task automatic probe(int spot, int phase);
    wait_quiet();
    if (walk_seen_since_reset) begin
      while ((cyc + 2 - walk_t0_first) % 4 != phase) begin
        @(negedge clk_core);
      end
    end
    push_spot(spot, 1'b1, cyc + 1);
    wait_walk_start(200);
    wait_walk_end();
  endtask

  task automatic final_walk(int spot);
    wait_quiet();
    settle_versions();
    probe(spot, 0);
  endtask

  // APB master
  realtime apb_free_at;
  logic [255:0] staged_now;
  logic [7:0] staged_valid;
  logic [10:0] index_now;

  // One process drives every APB transfer, so that its steps are compiled once
  bit apb_request;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_reply_data;
  bit apb_reply_error;
  bit apb_reply_aborted;

  initial begin
    int waited;
    apb_request = 1'b0;
    forever begin
      @(posedge apb_request);
      if ($realtime != apb_free_at) begin
        @(negedge pclk);
      end
      apb_reply_aborted = 1'b0;
      apb_reply_error = 1'b0;
      apb_reply_data = '0;
      if (apb_abort) begin
        fail("bench: APB access during presetn");
        apb_reply_aborted = 1'b1;
      end else begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_write ? apb_request_data : $urandom;
        @(negedge pclk);
        apb_penable = 1'b1;
        waited = 0;
        while (apb_pready !== 1'b1 && !apb_abort && waited < APB_TIMEOUT) begin
          if (apb_pready !== 1'b0) begin
            fail($sformatf("apb_pready is %b", apb_pready));
          end
          @(negedge pclk);
          waited++;
        end
        if (waited >= APB_TIMEOUT) begin
          fail($sformatf("APB %s of 0x%03h did not complete in %0d pclk cycles",
                         apb_request_write ? "write" : "read", apb_request_address, APB_TIMEOUT));
        end
        apb_reply_aborted = apb_abort;
        apb_reply_data = apb_prdata;
        apb_reply_error = apb_pslverr;
        if (!apb_abort) begin
          @(negedge pclk);
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_free_at = $realtime;
      end
      apb_request = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    @(negedge apb_request);
    read_data = apb_reply_data;
    error = apb_reply_error;
    aborted = apb_reply_aborted;
  endtask

  // Staged words and INDEX as the bench last wrote them
  task automatic note_write(logic [11:0] address, logic [31:0] data, bit error, bit aborted);
    if (address >= REG_RECORD && address < REG_READBACK && !error) begin
      staged_now[32 * ((address - REG_RECORD) / 4) +: 32] = data;
      staged_valid[(address - REG_RECORD) / 4] = !aborted;
    end
    if (address == REG_INDEX && !error) begin
      index_now = data[10:0];
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, read_data, error, aborted);
    if (error) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h ended with PSLVERR", data, address));
    end
    note_write(address, data, error, aborted);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, '0, data, error, aborted);
    if (error) begin
      fail($sformatf("APB read of 0x%03h ended with PSLVERR", address));
    end
    if ($isunknown(data)) begin
      fail($sformatf("APB read of 0x%03h returned %h", address, data));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     expected, mask));
    end
  endtask

  task automatic set_walk_enable(bit on);
    apb_write(REG_CTRL, {31'd0, on});
    walk_enable_state = on;
    enable_change_cyc = cyc;
    if (!on) begin
      back_to_back_due = 1'b0;
    end
  endtask

  // Table commands

  task automatic stage_record(logic [255:0] record);
    for (int w = 0; w < 8; w++) begin
      if (!staged_valid[w] || staged_now[32 * w +: 32] !== record[32 * w +: 32]) begin
        apb_write(REG_RECORD + 12'(4 * w), record[32 * w +: 32]);
      end
    end
  endtask

  task automatic command(logic [31:0] code, output bit error, output bit aborted);
    logic [31:0] unused;
    if (code[2:0] == CMD_CLEAR[2:0]) begin
      clear_active = 1'b1;
    end
    if (code[2:0] == CMD_LOAD[2:0]) begin
      last_refresh_edge = cyc;
    end
    apb_transfer(1'b1, REG_COMMAND, code, unused, error, aborted);
    if (code[2:0] == CMD_LOAD[2:0]) begin
      last_refresh_edge = cyc;
    end
    clear_active = 1'b0;
  endtask

  task automatic command_ok(logic [31:0] code, string what);
    bit error;
    bit aborted;
    command(code, error, aborted);
    if (error || aborted) begin
      fail($sformatf("%s: command %0d ended with PSLVERR", what, code));
    end
  endtask

  task automatic clear_table();
    command_ok(CMD_CLEAR, "clear");
    untrack_all();
  endtask

  // Load version v of slot p, the slot's next version unless given
  task automatic load_version(int p, int v);
    if (v < 0) begin
      v = next_version[p];
    end
    if (event_of(p, v) != EVENT_LOAD) begin
      fail($sformatf("bench: version %0d of slot %0d is not a load", v, p));
      return;
    end
    stage_record(staged_mem[p * VERSIONS + v]);
    apb_write(REG_INDEX, option_of(p));
    issue_load(p, v);
  endtask

  // Load command alone, with the record staged and INDEX written
  task automatic issue_load(int p, int v);
    if (v > sent_version[p]) begin
      sent_version[p] = v;
      version_cyc[p] = cyc;
    end
    next_version[p] = v + 1;
    command_ok(CMD_LOAD, $sformatf("load of option %0d", option_of(p)));
  endtask

  task automatic track_and_load(int group, int first, int count);
    for (int i = first; i < first + count; i++) begin
      track(GROUP_BASE[group] + i);
      load_version(GROUP_BASE[group] + i, -1);
    end
  endtask

  task automatic read_back(int option, output logic [255:0] record, output bit error);
    bit aborted;
    logic [31:0] word;
    record = '0;
    apb_write(REG_INDEX, option);
    command(CMD_READ_BACK, error, aborted);
    if (error || aborted) begin
      error = 1'b1;
      return;
    end
    for (int w = 0; w < 8; w++) begin
      apb_read(REG_READBACK + 12'(4 * w), word);
      record[32 * w +: 32] = word;
    end
  endtask

  // One word of a read-back
  task automatic read_back_word(int option, int w, output logic [31:0] word);
    bit error;
    bit aborted;
    apb_write(REG_INDEX, option);
    command(CMD_READ_BACK, error, aborted);
    if (error || aborted) begin
      fail($sformatf("read-back of option %0d ended with PSLVERR", option));
    end
    apb_read(REG_READBACK + 12'(4 * w), word);
  endtask

  // A read-back that shows which of the sent versions took effect
  task automatic observe_version(int p, string what);
    logic [255:0] record;
    bit error;
    bit known;
    read_back(option_of(p), record, error);
    known = 1'b0;
    for (int v = sent_version[p]; v >= (seen_version[p] > floor_version[p] ? seen_version[p] : floor_version[p]);
         v--) begin
      if (!known && v >= 0 && record === record_of(p, v)) begin
        known = 1'b1;
        floor_version[p] = v;
        sent_version[p] = v;
        if (verbose) begin
          $display("%s: option %0d holds version %0d", what, option_of(p), v);
        end
      end
    end
    if (error || !known) begin
      fail($sformatf("%s: option %0d reads back\n  %h\n  which is none of its versions %0d to %0d", what,
                     option_of(p), record, seen_version[p], sent_version[p]));
    end
  endtask

  // Words 3 and 4 of a read-back hold vol, rate and the low half of vol x root expiry
  task automatic check_vol_rate(int p, string what);
    logic [255:0] expected;
    logic [31:0] word;
    bit error;
    bit aborted;
    expected = record_of(p, sent_version[p]);
    apb_write(REG_INDEX, option_of(p));
    command(CMD_READ_BACK, error, aborted);
    for (int w = 3; w < 5; w++) begin
      apb_read(REG_READBACK + 12'(4 * w), word);
      if (error || word !== expected[32 * w +: 32]) begin
        fail($sformatf("%s: option %0d, read-back word %0d is %h, expected %h", what, option_of(p), w, word,
                       expected[32 * w +: 32]));
      end
    end
  endtask

  task automatic check_record(int option, logic [255:0] expected, string what);
    logic [255:0] record;
    bit error;
    read_back(option, record, error);
    if (error) begin
      fail($sformatf("%s: read-back of option %0d ended with PSLVERR", what, option));
    end else if (record !== expected) begin
      fail($sformatf("%s: option %0d reads back\n  %h\n  expected\n  %h", what, option, record, expected));
    end
  endtask

  // Resets, asserted and released 0.3 of a period after a rising edge
  task automatic core_reset_assert();
    if (verbose) begin
      $display("rst_core_n falls after cycle %0d", cyc);
    end
    rst_core_n = 1'b0;
    core_reset_active = 1'b1;
    reset_assert_cyc = cyc;
    walk_abort_at = cyc + 4;
  endtask

  task automatic core_reset_release();
    if (verbose) begin
      $display("rst_core_n rises after cycle %0d", cyc);
    end
    rst_core_n = 1'b1;
    core_reset_active = 1'b0;
    core_release_cyc = cyc;
  endtask

  task automatic core_reset(int cycles_low);
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    core_reset_assert();
    repeat (cycles_low) @(posedge clk_core);
    #(core_period_ns * 0.3);
    core_reset_release();
  endtask

  // We release rst_core_n just after a pclk edge and read STATUS with its setup phase in the fourth pclk
  // cycle, then again two cycles later. Bit 1 clears four cycles after the release, so the first read
  // must still see it set and the second must see it clear.
  task automatic release_core_on_pclk();
    realtime released;
    realtime sampled;
    logic [31:0] status;
    @(posedge pclk);
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    core_reset_release();
    released = $realtime;
    repeat (3) @(posedge pclk);
    fork
      apb_read(REG_STATUS, status);
      begin
        @(posedge pclk);
        sampled = $realtime;
      end
    join
    if (sampled - released >= 4.0 * 2.0 * PCLK_HALF_NS) begin
      fail($sformatf("bench: STATUS sampled %0.3f ns after rst_core_n rose", sampled - released));
    end
    if (!status[STATUS_CORE_RESET]) begin
      fail($sformatf("STATUS bit 1 clear %0.3f ns after rst_core_n rose", sampled - released));
    end
    apb_read(REG_STATUS, status);
    if (status[STATUS_CORE_RESET]) begin
      fail("STATUS bit 1 still set more than five pclk cycles after rst_core_n rose");
    end
  endtask

  task automatic apb_reset_assert();
    presetn = 1'b0;
    apb_abort = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    walk_enable_state = 1'b0;
    enable_change_cyc = cyc;
    back_to_back_due = 1'b0;
    staged_valid = '0;
  endtask

  task automatic apb_reset_release();
    presetn = 1'b1;
    apb_abort = 1'b0;
    apb_free_at = -1.0;
  endtask

  task automatic apb_reset(int cycles_low);
    @(posedge pclk);
    #(3.0);
    apb_reset_assert();
    repeat (cycles_low) @(posedge pclk);
    #(3.0);
    apb_reset_release();
  endtask

  // Reset values once the core is out of reset
  task automatic expect_reset_values(bit apb_was_reset, logic [31:0] ctrl, string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    apb_read(REG_STATUS, status);
    while (status[STATUS_CORE_RESET] && reads < 12) begin
      apb_read(REG_STATUS, status);
      reads++;
    end
    wait_pclk(4);
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ", STATUS"});
    apb_expect(REG_WALK_COUNT, 32'hFFFF_FFFF, 32'h0, {what, ", WALK_COUNT"});
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, {what, ", DROP_COUNT"});
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, apb_was_reset ? 32'h0 : ctrl, {what, ", CTRL"});
  endtask

  task automatic expect_walk_count(string what);
    wait_pclk(6);
    apb_expect(REG_WALK_COUNT, 32'h0000_FFFF, 32'(walk_number), what);
  endtask

  // Random traffic: one spot tick in every walk, vol and rate ticks at the feed's contract
  bit traffic_on;
  bit traffic_spots;
  bit traffic_bursts;
  int traffic_percent;
  int traffic_cap;

  function automatic int pick_tracked(int bank);
    int p;
    for (int tries = 0; tries < 8; tries++) begin
      p = $urandom_range(0, SLOTS - 1);
      if (tracked[p] && (bank < 0 || option_bank(option_of(p)) == bank) && next_version[p] < versions_of(p) &&
          next_version[p] <= traffic_cap && event_of(p, next_version[p]) inside {EVENT_VOL, EVENT_RATE}) begin
        return p;
      end
    end
    return -1;
  endfunction

  function automatic void push_traffic_tick(int bank);
    int p;
    p = -1;
    if ($urandom_range(0, 2) == 0) begin
      p = pick_tracked(bank);
    end
    if (p >= 0) begin
      push_version(p, cyc);
    end else begin
      push_filler(bank < 0 ? $urandom_range(0, 7) : bank, cyc);
    end
  endfunction

  task automatic feed_traffic();
    int burst_left;
    int burst_bank;
    int quiet;
    longint next_burst;
    burst_left = 0;
    burst_bank = 0;
    quiet = 0;
    next_burst = cyc + $urandom_range(1500, 2500);
    while (traffic_on) begin
      @(negedge clk_core);
      if (tick_queue.size() > 2) begin
        continue;
      end
      if (quiet > 0) begin
        quiet--;
      end else if (burst_left > 0) begin
        push_traffic_tick(burst_bank);
        burst_left--;
        if (burst_left == 0) begin
          quiet = 64;
          next_burst = cyc + $urandom_range(2500, 3500);
        end
      end else if (traffic_bursts && cyc >= next_burst) begin
        burst_bank = $urandom_range(0, 7);
        burst_left = 16;
      end else if ($urandom_range(0, 99) < traffic_percent) begin
        push_traffic_tick(-1);
      end
    end
  endtask

  task automatic spot_traffic();
    int walk_seen;
    longint spot_at;
    longint restarted;
    int spot;
    walk_seen = -1;
    spot_at = 0;
    restarted = cyc;
    spot = SPOT_WALK_FIRST;
    while (traffic_spots) begin
      @(negedge clk_core);
      if (walk_active && walks_total != walk_seen) begin
        walk_seen = walks_total;
        spot_at = walk_t0 + $urandom_range(30, 900);
      end
      if (walk_active && walk_seen == walks_total && cyc == spot_at) begin
        push_spot(spot, 1'b0, cyc);
        spot = spot == SPOT_WALK_FIRST + SPOT_WALK_COUNT - 1 ? SPOT_WALK_FIRST : spot + 1;
      end
      if (!walk_active && cyc - last_walk_end_cyc > 300 && cyc - restarted > 300 && tick_queue.size() == 0 &&
          walk_enable_state && !core_reset_active && cyc - core_release_cyc > 20) begin
        push_spot(spot, 1'b0, cyc);
        spot = spot == SPOT_WALK_FIRST + SPOT_WALK_COUNT - 1 ? SPOT_WALK_FIRST : spot + 1;
        restarted = cyc;
      end
    end
  endtask

  task automatic start_traffic(int percent, int cap, bit spots, bit bursts);
    traffic_percent = percent;
    traffic_cap = cap;
    traffic_spots = spots;
    traffic_bursts = bursts;
    traffic_on = 1'b1;
    fork
      feed_traffic();
      spot_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    traffic_spots = 1'b0;
    wait_cycles(2);
    wait_ticks_sent();
  endtask

  // One vol tick per cycle into bank 3, far beyond the queue, to set the overflow bit
  task automatic cause_drops();
    for (int i = 0; i < 200; i++) begin
      push_filler(3, cyc + 1 + i);
    end
    wait_ticks_sent();
    wait_cycles(1000);
  endtask

  // Both resets from power-up, then a cleared table
  task automatic bring_up();
    #(120.0);
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    core_reset_release();
    apb_reset(0);
    monitor_on = 1'b1;
    expect_reset_values(1'b1, 32'h0, "after power-up");
    clear_table();
  endtask

  // Sustained workload

  task automatic test_workload();
    realtime traffic_from_ns;
    realtime traffic_to_ns;

    bring_up();
    track_and_load(GROUP_WORK, 0, GROUP_COUNT[GROUP_WORK]);
    set_walk_enable(1'b1);

    // Latency from an idle block, with the tick in each cycle of the frame
    for (int phase = 0; phase < 5; phase++) begin
      probe(SPOT_WALK_FIRST + phase, phase % 4);
    end

    // Back-to-back walks under feed traffic
    random_idle_data = 1'b0;
    traffic_from_ns = $realtime;
    start_traffic(30, VERSIONS, 1'b1, 1'b1);
    wait_cycles(14 * CHAIN_CYCLES);
    stop_traffic();
    traffic_to_ns = $realtime;

    final_walk(SPOT_100_00);
    expect_walk_count("workload, WALK_COUNT");
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "workload, DROP_COUNT");
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "workload, STATUS");

    if (chain_pairs == 0) begin
      fail("no back-to-back walks");
    end
    $display("FIGURE chain_cycles %0d", chain_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE traffic_from_ns %0d", longint'(traffic_from_ns));
    $display("FIGURE traffic_to_ns %0d", longint'(traffic_to_ns));
    $display("workload: %0d walks, %0d back to back, %0d latency samples", walks_total, chain_pairs,
             latency_samples);
  endtask

  // Core reset alone

  task automatic drive_away_from_reset();
    apb_write(REG_INDEX, 32'h5A5);
    cause_drops();
    if (walk_number % 2 == 0) begin
      probe(SPOT_WALK_FIRST + 5, 0);
    end
    expect_walk_count("before the reset, WALK_COUNT");
    apb_expect(REG_STATUS, 32'h4, 32'h4, "before the reset, overflow");
    apb_expect(REG_CTRL, 32'h1, 32'h1, "before the reset, CTRL");
  endtask

  // Marker options of the reset run, which no group of this run loads
  localparam int RESET_MARKERS = 14;
  localparam int RESET_MARKERS_BEFORE = 6;
  localparam int RESET_MARKER_ADDRESS = 210;

  function automatic int reset_marker_option(int i);
    return 256 * (i % 8) + RESET_MARKER_ADDRESS + i / 8;
  endfunction

  // Cycle in which marker i is sampled. The first six run from five cycles before the reset reaches the tick port
  // to the first cycle that it holds low, the rest from four cycles before the end of the hold-off to four after.
  function automatic longint reset_marker_cycle(int i, longint asserted, int cycles_low);
    if (i < RESET_MARKERS_BEFORE) begin
      return asserted - 3 + i;
    end
    return asserted + cycles_low + 5 + (i - RESET_MARKERS_BEFORE);
  endfunction

  task automatic test_reset_core();
    bit error;
    bit aborted;
    longint issued;
    longint asserted;
    longint sampled;
    bit landed;
    logic [31:0] word;

    for (int i = 0; i < RESET_MARKERS; i++) begin
      reserved[reset_marker_option(i)] = 1'b1;
    end
    bring_up();
    track(GROUP_BASE[GROUP_SWEEP]);
    track_and_load(GROUP_RESET, 0, GROUP_COUNT[GROUP_RESET]);
    set_walk_enable(1'b1);
    probe(SPOT_WALK_FIRST, 0);
    drive_away_from_reset();

    // Reset in mid-walk under traffic, held long enough to look at the APB side
    start_traffic(25, 3, 1'b1, 1'b0);
    wait_walk_start(3000);
    wait_cycles($urandom_range(100, 700));
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    core_reset_assert();
    wait_pclk(4);
    apb_expect(REG_STATUS, 32'h2, 32'h2, "in core reset, STATUS");
    apb_expect(REG_WALK_COUNT, 32'hFFFF_FFFF, 32'h0, "in core reset, WALK_COUNT");
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "in core reset, DROP_COUNT");

    // Staged words and INDEX take writes in core reset, but a table command ends with PSLVERR
    stage_record(staged_mem[(GROUP_BASE[GROUP_SWEEP]) * VERSIONS]);
    apb_write(REG_INDEX, option_of(GROUP_BASE[GROUP_SWEEP]));
    issued = pcyc;
    command(CMD_LOAD, error, aborted);
    if (!error) begin
      fail("load in core reset ended without PSLVERR");
    end
    if (pcyc - issued > 4) begin
      fail($sformatf("load in core reset took %0d pclk cycles", pcyc - issued));
    end
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "in core reset, CTRL");
    set_walk_enable(1'b1);
    wait_cycles(100);
    traffic_spots = 1'b0;
    release_core_on_pclk();
    wait_cycles(200);
    stop_traffic();
    expect_reset_values(1'b0, 32'h1, "after the core reset");
    for (int w = 0; w < 8; w++) begin
      apb_expect(REG_RECORD + 12'(4 * w), 32'hFFFF_FFFF, staged_now[32 * w +: 32], "staged word written in core reset");
    end
    apb_expect(REG_INDEX, 32'h0000_07FF, 32'(index_now), "INDEX written in core reset");
    check_record(option_of(GROUP_BASE[GROUP_SWEEP]), '0, "load refused in core reset");

    // No walk without a spot after the core reset, though loads and refreshes ask for one
    track(GROUP_BASE[GROUP_SWEEP]);
    load_version(GROUP_BASE[GROUP_SWEEP], -1);
    for (int i = 0; i < GROUP_COUNT[GROUP_RESET]; i++) begin
      if (next_version[GROUP_BASE[GROUP_RESET] + i] <= 4) begin
        push_version(GROUP_BASE[GROUP_RESET] + i, cyc + 3 * i);
      end
    end
    wait_cycles(1500);
    if (walk_number != 0) begin
      fail("walk after the core reset before any spot tick");
    end
    probe(SPOT_WALK_FIRST + 1, 0);
    check_record(option_of(GROUP_BASE[GROUP_SWEEP]), record_of(GROUP_BASE[GROUP_SWEEP], 0), "load after core reset");

    // Minimum length from a random state, then a tick one cycle inside the hold-off
    start_traffic(25, 5, 1'b1, 1'b0);
    wait_cycles($urandom_range(200, 1500));
    core_reset(80);
    traffic_on = 1'b0;
    traffic_spots = 1'b0;
    tick_queue.delete();
    push_spot(SPOT_WALK_FIRST + 2, 1'b0, core_release_cyc + 7);
    wait_cycles(400);
    if (walk_number != 0) begin
      fail("a spot tick in the hold-off started a walk");
    end
    wait_ticks_sent();
    expect_reset_values(1'b0, 32'h1, "after a minimum core reset");

    // Minimum length again, a spot tick in the first cycle that is taken
    start_traffic(25, 5, 1'b1, 1'b0);
    wait_cycles($urandom_range(200, 1500));
    core_reset(80);
    traffic_on = 1'b0;
    traffic_spots = 1'b0;
    tick_queue.delete();
    push_spot(SPOT_WALK_FIRST + 3, 1'b1, core_release_cyc + 8);
    wait_walk_start(200);
    wait_walk_end();

    // And a vol tick in the first cycle that is taken
    core_reset(80);
    for (int i = 0; i < GROUP_COUNT[GROUP_RESET]; i++) begin
      if (next_version[GROUP_BASE[GROUP_RESET] + i] <= 6) begin
        push_version(GROUP_BASE[GROUP_RESET] + i, core_release_cyc + 8);
        break;
      end
    end
    wait_quiet();
    settle_versions();
    probe(SPOT_WALK_FIRST + 4, 0);

    // Vol and rate ticks in every cycle across a minimum core reset and the end of its hold-off, each for a marker
    // option. The last one before the reset is still in the port register when the reset reaches it. Only ticks
    // sampled after the hold-off may land.
    wait_quiet();
    asserted = cyc + 10;
    for (int i = 0; i < RESET_MARKERS; i++) begin
      push_tick(tick_word(clear_marker_rate(i) ? KIND_RATE : KIND_VOL, reset_marker_option(i), clear_marker_value(i)),
                -1, -1, -1, 1'b0, reset_marker_cycle(i, asserted, 80) - 1);
    end
    while (cyc < asserted - 1) begin
      @(negedge clk_core);
    end
    core_reset(80);
    if (reset_assert_cyc != asserted) begin
      fail($sformatf("bench: rst_core_n fell after cycle %0d, planned for %0d", reset_assert_cyc, asserted));
    end
    wait_ticks_sent();
    wait_cycles(100);
    for (int i = 0; i < RESET_MARKERS; i++) begin
      sampled = reset_marker_cycle(i, asserted, 80);
      landed = i >= RESET_MARKERS_BEFORE && tick_taken(sampled);
      read_back_word(reset_marker_option(i), 3, word);
      if (word !== (landed ? clear_marker_word(i) : 32'd0)) begin
        fail($sformatf("marker tick sampled in cycle %0d, reset from %0d to %0d: option %0d, word 3 %h, expected %h",
                       sampled, asserted, core_release_cyc, reset_marker_option(i), word,
                       landed ? clear_marker_word(i) : 32'd0));
      end
    end

    // Every option to its last version
    for (int i = 0; i < GROUP_COUNT[GROUP_RESET]; i++) begin
      while (next_version[GROUP_BASE[GROUP_RESET] + i] < versions_of(GROUP_BASE[GROUP_RESET] + i)) begin
        push_version(GROUP_BASE[GROUP_RESET] + i, cyc + 4 * i);
      end
    end
    final_walk(SPOT_WALK_FIRST + 5);
    expect_walk_count("after the core resets, WALK_COUNT");
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "after the core resets, DROP_COUNT");
  endtask

  // APB reset alone

  task automatic test_reset_apb();
    logic [31:0] drops;
    int walks_before;

    bring_up();
    track(GROUP_BASE[GROUP_SWEEP]);
    track_and_load(GROUP_RESET, 0, GROUP_COUNT[GROUP_RESET]);
    set_walk_enable(1'b1);
    probe(SPOT_WALK_FIRST, 0);
    drive_away_from_reset();
    apb_read(REG_DROP_COUNT, drops);
    if (drops == 0) begin
      fail("no drop counted");
    end

    // Minimum reset in mid-walk under traffic, then a read in the first cycle
    start_traffic(25, VERSIONS, 1'b1, 1'b0);
    wait_walk_start(3000);
    wait_cycles($urandom_range(100, 700));
    apb_reset(8);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "first access after presetn, CTRL");
    apb_expect(REG_STATUS, 32'h6, 32'h4, "after presetn, STATUS");
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, drops, "after presetn, DROP_COUNT");
    wait_cycles(200);
    walks_before = walks_total;
    wait_cycles(1500);
    if (walks_total != walks_before) begin
      fail("walk with walk enable cleared by presetn");
    end
    expect_walk_count("after presetn, WALK_COUNT");
    set_walk_enable(1'b1);
    wait_walk_start(1200);

    // Minimum reset from a random state, then a CTRL write in the first cycle
    wait_cycles($urandom_range(300, 2000));
    apb_reset(8);
    set_walk_enable(1'b1);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL written in the first cycle after presetn");
    wait_walk_start(2500);

    // Minimum reset from a random state, then staged words in the first cycle
    wait_cycles($urandom_range(300, 2000));
    apb_reset(8);
    track(GROUP_BASE[GROUP_SWEEP]);
    load_version(GROUP_BASE[GROUP_SWEEP], -1);
    check_record(option_of(GROUP_BASE[GROUP_SWEEP]), record_of(GROUP_BASE[GROUP_SWEEP], 0),
                 "load staged in the first cycle after presetn");
    set_walk_enable(1'b1);

    stop_traffic();
    final_walk(SPOT_WALK_FIRST + 6);
    expect_walk_count("after the APB resets, WALK_COUNT");
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, drops, "after the APB resets, DROP_COUNT");
    apb_expect(REG_STATUS, 32'h4, 32'h4, "after the APB resets, overflow");
  endtask

  // Both resets

  task automatic test_reset_both();
    bring_up();
    track_and_load(GROUP_RESET, 0, GROUP_COUNT[GROUP_RESET]);
    set_walk_enable(1'b1);
    probe(SPOT_WALK_FIRST, 0);

    for (int round = 0; round < 3; round++) begin
      drive_away_from_reset();
      start_traffic(25, 2 * round + 2, 1'b1, 1'b0);
      wait_cycles($urandom_range(300, 2500));

      // Together, core first, APB first; each at its minimum length
      if (round == 0) begin
        fork
          core_reset(80);
          apb_reset(8);
        join
      end else if (round == 1) begin
        fork
          core_reset(80);
          begin
            wait_cycles(37);
            apb_reset(8);
          end
        join
      end else begin
        fork
          apb_reset(8);
          begin
            wait_cycles(23);
            core_reset(80);
          end
        join
      end
      traffic_on = 1'b0;
      traffic_spots = 1'b0;
      tick_queue.delete();

      // A spot tick and an APB read in the first cycle each port takes them
      push_spot(SPOT_WALK_FIRST + round, 1'b0, core_release_cyc + 8);
      apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "first access after both resets, CTRL");
      expect_reset_values(1'b1, 32'h0, "after both resets");
      strict_next_walk = 1'b1;
      set_walk_enable(1'b1);
      wait_walk_start(300);
      wait_walk_end();
    end

    for (int i = 0; i < GROUP_COUNT[GROUP_RESET]; i++) begin
      while (next_version[GROUP_BASE[GROUP_RESET] + i] < versions_of(GROUP_BASE[GROUP_RESET] + i)) begin
        push_version(GROUP_BASE[GROUP_RESET] + i, cyc + 4 * i);
      end
    end
    final_walk(SPOT_WALK_FIRST + 7);
    expect_walk_count("after both resets, WALK_COUNT");
  endtask

  // Resets across a command handshake

  task automatic test_reset_command();
    int p;
    int option;
    int loaded;
    int target;
    longint started;
    int handshake;
    bit error;
    bit aborted;
    bit retry;
    bit completed;
    logic [255:0] record;

    bring_up();
    p = GROUP_BASE[GROUP_SWEEP];
    option = option_of(p);
    track(p);
    load_version(p, 0);
    check_record(option, record_of(p, 0), "sweep, first load");

    // Length of one load handshake in pclk cycles
    stage_record(staged_mem[p * VERSIONS + 1]);
    apb_write(REG_INDEX, option);
    started = pcyc;
    command_ok(CMD_LOAD, "sweep, timed load");
    handshake = int'(pcyc - started);
    check_record(option, record_of(p, 1), "sweep, timed load");
    loaded = 1;
    $display("reset_command: a load takes %0d pclk cycles", handshake);

    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step <= handshake + 1; step++) begin
        target = 1 - loaded;
        stage_record(staged_mem[p * VERSIONS + target]);
        apb_write(REG_INDEX, option);
        fork
          command(CMD_LOAD, error, aborted);
          begin
            @(negedge pclk);
            if (step == 0) begin
              #(1.0);
            end else begin
              repeat (step) @(posedge pclk);
              #(2.0);
            end
            if (kind == 0) begin
              apb_reset_assert();
              repeat (8) @(posedge pclk);
              #(3.0);
              apb_reset_release();
            end else begin
              core_reset_assert();
              repeat (80) @(posedge clk_core);
              #(core_period_ns * 0.3);
              core_reset_release();
            end
          end
        join

        if (kind == 0) begin
          // Staged word written in the first cycle; it must wait for the load in the core
          apb_write(REG_RECORD, ~staged_mem[p * VERSIONS + target][31:0]);
        end else begin
          completed = !error && !aborted;
          retry = 1'b1;
          for (int tries = 0; tries < 20 && retry; tries++) begin
            command(CMD_READ_BACK, error, aborted);
            retry = error;
          end
          if (retry) begin
            fail("read-back refused long after the core reset");
          end
        end

        wait_pclk(4);
        read_back(option, record, error);
        if (error) begin
          fail($sformatf("sweep step %0d: read-back ended with PSLVERR", step));
        end else if (record === record_of(p, target)) begin
          loaded = target;
        end else if (kind == 1 && completed) begin
          fail($sformatf("load completed with OKAY across a core reset at step %0d, yet option %0d reads back\n  %h",
                         step, option, record));
        end else if (record !== record_of(p, 1 - target)) begin
          fail($sformatf("%s reset at step %0d of a load: option %0d reads back\n  %h\n  expected\n  %h\n  or\n  %h",
                         kind == 0 ? "APB" : "core", step, option, record, record_of(p, target),
                         record_of(p, 1 - target)));
        end
      end
    end

    // Minimum presetn during a clear, then a load straight after it
    track(p + 1);
    load_version(p + 1, 0);
    fork
      command(CMD_CLEAR, error, aborted);
      begin
        wait_pclk(30);
        apb_reset(8);
      end
    join
    untrack_all();
    track(p);
    load_version(p, 1 - loaded);
    check_record(option, record_of(p, 1 - loaded), "load after presetn in a clear");
    check_record(option_of(p + 1), '0, "other option after the clear");
    set_walk_enable(1'b1);
    probe(SPOT_WALK_FIRST, 0);
  endtask

  // Table run

  task automatic test_table();
    bit error;
    bit aborted;
    int p;
    longint start;
    logic [11:0] unused [5] = '{12'h018, 12'h01C, 12'h060, 12'h100, 12'hFFC};
    logic [31:0] unknown [4] = '{32'd0, 32'd5, 32'd6, 32'd7};

    bring_up();
    random_idle_data = 1'b1;

    // Register map
    apb_expect(REG_COMMAND, 32'hFFFF_FFFF, 32'h0, "COMMAND read");
    foreach (unused[i]) begin
      apb_write(unused[i], 32'hFFFF_FFFF);
      apb_expect(unused[i], 32'hFFFF_FFFF, 32'h0, "unused offset");
    end
    apb_write(REG_INDEX, 32'hFFFF_FFFF);
    apb_expect(REG_INDEX, 32'hFFFF_FFFF, 32'h7FF, "INDEX");
    for (int w = 0; w < 8; w++) begin
      apb_write(REG_RECORD + 12'(4 * w), 32'hA5C3_0F00 ^ (32'h1111_1111 * w));
    end
    for (int w = 0; w < 8; w++) begin
      apb_expect(REG_RECORD + 12'(4 * w), 32'hFFFF_FFFF, 32'hA5C3_0F00 ^ (32'h1111_1111 * w), "RECORD");
    end

    // Loads and read-backs, both ends of the chain among them
    track_and_load(GROUP_TABLE, 0, GROUP_COUNT[GROUP_TABLE]);
    for (int i = 0; i < GROUP_COUNT[GROUP_TABLE]; i++) begin
      p = GROUP_BASE[GROUP_TABLE] + i;
      check_record(option_of(p), record_of(p, 0), "load");
    end

    // Discounted strikes that hang on the low bits of the exponential's product
    track_and_load(GROUP_EXPONENT, 0, GROUP_COUNT[GROUP_EXPONENT]);
    for (int i = 0; i < GROUP_COUNT[GROUP_EXPONENT]; i++) begin
      p = GROUP_BASE[GROUP_EXPONENT] + i;
      check_record(option_of(p), record_of(p, 0), "load of a rare discounted strike");
    end

    // Unknown command codes do nothing
    apb_write(REG_INDEX, option_of(GROUP_BASE[GROUP_TABLE]));
    foreach (unknown[i]) begin
      command(unknown[i], error, aborted);
      if (!error) begin
        fail($sformatf("command code %0d ended without PSLVERR", unknown[i]));
      end
    end
    check_record(option_of(GROUP_BASE[GROUP_TABLE]), record_of(GROUP_BASE[GROUP_TABLE], 0), "after unknown commands");
    command(32'hFFFF_FFF8, error, aborted);
    if (!error) begin
      fail("command 0xfffffff8 ended without PSLVERR");
    end

    // A read-back while a refresh of the option is in flight gives the old or the new record
    p = GROUP_BASE[GROUP_TABLE] + 5;
    apb_write(REG_INDEX, option_of(p));
    push_version(p, cyc + 1);
    wait_ticks_sent();
    wait_cycles(4);
    begin
      logic [255:0] record;
      bit refused;
      read_back(option_of(p), record, refused);
      if (refused || (record !== record_of(p, 0) && record !== record_of(p, 1))) begin
        fail($sformatf("read-back during a refresh:\n  %h\n  expected\n  %h\n  or\n  %h", record, record_of(p, 0),
                       record_of(p, 1)));
      end
    end
    wait_cycles(200);
    check_record(option_of(p), record_of(p, 1), "after a read-back during a refresh");

    // Vol and rate ticks through the refresh
    for (int i = 0; i < GROUP_COUNT[GROUP_TABLE]; i++) begin
      if (next_version[GROUP_BASE[GROUP_TABLE] + i] == 1) begin
        push_version(GROUP_BASE[GROUP_TABLE] + i, cyc + i);
      end
      push_version(GROUP_BASE[GROUP_TABLE] + i, cyc + 20 + i);
    end
    wait_ticks_sent();
    wait_cycles(200);
    for (int i = 0; i < GROUP_COUNT[GROUP_TABLE]; i++) begin
      p = GROUP_BASE[GROUP_TABLE] + i;
      check_record(option_of(p), record_of(p, 2), "vol and rate ticks");
    end
    set_walk_enable(1'b1);
    probe(SPOT_WALK_FIRST, 0);
    probe(SPOT_WALK_FIRST + 1, 1);
    set_walk_enable(1'b0);
    wait_quiet();

    // Clear with refreshes in flight as it starts and ticks during it
    track_and_load(GROUP_CLEAR, 0, GROUP_COUNT[GROUP_CLEAR]);
    wait_quiet();
    start = cyc;
    for (int i = 0; i < GROUP_COUNT[GROUP_CLEAR]; i++) begin
      push_version(GROUP_BASE[GROUP_CLEAR] + i, start + 2 * i);
    end
    for (int i = 0; i < 24; i++) begin
      push_tick(event_mem[(GROUP_BASE[GROUP_TABLE] + i % 8) * VERSIONS + 1], -1, -1, -1, 1'b0, start + 100 + 37 * i);
    end
    push_spot(SPOT_WALK_FIRST + 5, 1'b0, start + 500);
    wait_cycles(18);
    clear_table();
    wait_ticks_sent();
    wait_cycles(100);
    for (int i = 0; i < GROUP_COUNT[GROUP_CLEAR]; i++) begin
      check_record(option_of(GROUP_BASE[GROUP_CLEAR] + i), '0, "after a clear with a refresh in flight");
    end
    for (int i = 0; i < GROUP_COUNT[GROUP_TABLE]; i++) begin
      check_record(option_of(GROUP_BASE[GROUP_TABLE] + i), '0, "after a clear with ticks during it");
    end
    // A load after the clear, with bits 31:3 of its COMMAND set; the walk uses the spot taken during the clear
    p = GROUP_BASE[GROUP_TABLE] + 3;
    track(p);
    stage_record(staged_mem[p * VERSIONS]);
    apb_write(REG_INDEX, option_of(p));
    sent_version[p] = 0;
    next_version[p] = 1;
    version_cyc[p] = cyc;
    command_ok(32'hFFFF_FFF9, "load with bits 31:3 set");
    check_record(option_of(p), record_of(p, 0), "load after a clear");
    strict_next_walk = 1'b1;
    set_walk_enable(1'b1);
    wait_walk_start(300);
    wait_walk_end();
    final_walk(SPOT_WALK_FIRST + 3);

    // Clear status after drops
    cause_drops();
    apb_expect(REG_STATUS, 32'h4, 32'h4, "before clear status, overflow");
    command_ok(CMD_CLEAR_STATUS, "clear status");
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "after clear status, DROP_COUNT");
    apb_expect(REG_STATUS, 32'hFFFF_FFFE, 32'h0, "after clear status, STATUS");
    expect_walk_count("table, WALK_COUNT");
  endtask

  // Clamps and saturation

  task automatic test_saturation();
    int p;

    bring_up();
    random_idle_data = 1'b1;
    track_and_load(GROUP_SATURATE, 0, GROUP_COUNT[GROUP_SATURATE]);
    for (int i = 0; i < GROUP_COUNT[GROUP_SATURATE]; i++) begin
      p = GROUP_BASE[GROUP_SATURATE] + i;
      check_record(option_of(p), record_of(p, 0), "load beyond the clamps");
    end
    set_walk_enable(1'b1);

    // The first two walks move spot from 100.00 to 100.01
    for (int i = 0; i < SATURATION_WALKS; i++) begin
      probe(int'(saturation_spot_mem[i]), i % 4);
    end

    // Vol and rate ticks beyond their clamps, one at a time, with a walk after some of them
    p = GROUP_BASE[GROUP_SATURATE] + 4;
    for (int v = 1; v < versions_of(p); v++) begin
      set_walk_enable(v % 3 == 0);
      push_version(p, cyc + 1);
      wait_quiet();
      check_record(option_of(p), record_of(p, v), $sformatf("tick %0d beyond a clamp", v));
      if (v % 3 == 0) begin
        final_walk(SPOT_WALK_FIRST + v);
      end
    end
    set_walk_enable(1'b1);
    final_walk(SPOT_100_01);

    for (int g = 2; g < 4; g++) begin
      if (saturation_seen[g] == 0) begin
        fail($sformatf("no saturation flag of Greek %0d seen", g));
      end
    end
    $display("saturation flags seen: delta %0d, gamma %0d, vega %0d, theta %0d, vanna %0d", saturation_seen[0],
             saturation_seen[1], saturation_seen[2], saturation_seen[3], saturation_seen[4]);
  endtask

  // Feed contract and overflow

  localparam int OVERFLOW_FIRST = 8;
  localparam int OVERFLOW_TICKS = 120;
  localparam int OVERFLOW_MERGED = 12;

  function automatic logic [23:0] overflow_vol(int i);
    return 24'h040000 + 24'(i * 256);
  endfunction

  // Vol and rate tick pairs for unloaded options of banks 1 to 7, each pair's rate tick meant to
  // arrive while the vol tick's refresh is in flight
  localparam int HOLD_SWEEP = 24;
  localparam int HOLD_FLOODS = 9;
  localparam int FLOOD_PAIRS = 8;
  localparam int FLOOD_START = 20;
  localparam int FLOOD_CYCLES = 110;
  localparam int FLOOD_FILLERS = 55;
  localparam int HOLD_PAIRS = HOLD_SWEEP + HOLD_FLOODS * FLOOD_PAIRS;
  localparam int FLOOD_IDLE = -1;
  localparam int FLOOD_FILLER = -2;

  int flood_plan [FLOOD_CYCLES];

  function automatic int hold_option(int n);
    return 256 * (1 + n % 7) + 192 + n / 7;
  endfunction

  function automatic logic [23:0] hold_vol(int n);
    return 24'h040000 + 24'(n * 4099);
  endfunction

  function automatic logic [23:0] hold_rate(int n);
    return 24'h000800 + 24'(n * 771);
  endfunction

  function automatic void push_hold_tick(int n, bit rate, longint not_before);
    push_tick(tick_word(rate ? KIND_RATE : KIND_VOL, hold_option(n), rate ? hold_rate(n) : hold_vol(n)), -1, -1, -1,
              1'b0, not_before);
  endfunction

  // Both ticks of every pair must have reached the record
  task automatic check_hold_pairs(int first, int count, string what);
    logic [31:0] word;
    logic [23:0] rate;
    for (int n = first; n < first + count; n++) begin
      read_back_word(hold_option(n), 3, word);
      rate = hold_rate(n);
      if (word !== {rate[7:0], hold_vol(n)}) begin
        fail($sformatf("%s: option %0d, read-back word 3 is %h, expected %h", what, hold_option(n), word,
                       {rate[7:0], hold_vol(n)}));
      end
    end
  endtask

  // Over the floods a rate tick arrives in each of the first 72 cycles after the fillers start
  function automatic int flood_rate_cycle(int flood, int k);
    return FLOOD_START + 9 * k + flood;
  endfunction

  // A pair's tick goes to the first free cycle from the one asked for
  function automatic void place_flood_tick(int j, int code);
    while (flood_plan[j] != FLOOD_IDLE) begin
      j++;
    end
    flood_plan[j] = code;
  endfunction

  function automatic int flood_gap(int flood, int k);
    return 11 + (3 * k + flood) % 9;
  endfunction

  task automatic test_contract();
    longint start;
    int p;
    int bank;
    int sent;
    int dropped;
    int filler;
    logic [31:0] vol;

    bring_up();
    for (int i = 0; i < OVERFLOW_TICKS; i++) begin
      reserved[OVERFLOW_FIRST + i] = 1'b1;
    end
    for (int n = 0; n < HOLD_PAIRS; n++) begin
      reserved[hold_option(n)] = 1'b1;
    end
    for (int tile = 0; tile < 8; tile++) begin
      track_and_load(GROUP_WORK, 16 * tile, 8);
    end
    set_walk_enable(1'b1);
    probe(SPOT_WALK_FIRST, 0);

    // Two refreshes of one bank a few cycles apart among ticks for the other banks, each record read back
    for (int gap = 0; gap < 6; gap++) begin
      for (int b = 0; b < 8; b++) begin
        p = GROUP_BASE[GROUP_WORK] + 16 * b + 2 * (gap % 4);
        start = cyc + 2;
        for (int i = 0; i < 16; i++) begin
          if (i == 4) begin
            push_version(p, start + i);
          end else if (i == 5 + gap) begin
            push_version(p + 1, start + i);
          end else begin
            push_filler((b + 1 + i % 7) % 8, start + i);
          end
        end
        wait_ticks_sent();
        wait_cycles(60);
        check_vol_rate(p, $sformatf("refreshes %0d cycles apart", gap + 1));
        check_vol_rate(p + 1, $sformatf("refreshes %0d cycles apart", gap + 1));
      end
    end

    // Three ticks in every four cycles, spread over the banks, and a spot every 50 cycles in turn in each cycle
    // of the frame, so that spots meet refreshes in every issue slot
    start = cyc + 4;
    sent = 0;
    for (int i = 0; i < 1600; i++) begin
      if (i % 50 == 25 + (i / 50) % 4) begin
        push_spot(SPOT_WALK_FIRST + 1 + (i / 50) % 5, 1'b0, start + i);
        continue;
      end
      if (i % 4 == 3) begin
        continue;
      end
      bank = sent % 8;
      sent++;
      p = -1;
      for (int j = 0; j < 8 && p < 0; j++) begin
        if (next_version[GROUP_BASE[GROUP_WORK] + 16 * bank + j] < versions_of(GROUP_BASE[GROUP_WORK] + 16 * bank + j)) begin
          p = GROUP_BASE[GROUP_WORK] + 16 * bank + j;
        end
      end
      if (p >= 0 && (i / 4) % 2 == 0) begin
        push_version(p, start + i);
      end else begin
        push_filler(bank, start + i);
      end
    end
    wait_ticks_sent();
    final_walk(SPOT_WALK_FIRST + 6);
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "ticks at three in four cycles, DROP_COUNT");
    apb_expect(REG_STATUS, 32'h4, 32'h0, "ticks at three in four cycles, overflow");

    // Every cycle a tick, spread over the banks, a spot in every eighth
    start = cyc + 4;
    for (int i = 0; i < 1200; i++) begin
      if (i % 8 == 5) begin
        push_spot(SPOT_WALK_FIRST + (i / 8) % SPOT_WALK_COUNT, 1'b0, start);
      end else begin
        push_filler(i % 8, start);
      end
    end
    wait_ticks_sent();
    wait_cycles(400);
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "one tick per cycle over the banks, DROP_COUNT");
    apb_expect(REG_STATUS, 32'h4, 32'h0, "one tick per cycle over the banks, overflow");

    // Bursts of 16 ticks into one bank, each bank at one in four on average
    start = cyc + 4;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 16; i++) begin
        push_filler(b, start + 64 * b + i);
      end
    end
    wait_ticks_sent();
    wait_cycles(200);
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "bursts of 16, DROP_COUNT");
    apb_expect(REG_STATUS, 32'h4, 32'h0, "bursts of 16, overflow");

    // A rate tick 1 to 24 cycles after a vol tick of the same option, into an idle queue
    start = cyc + 4;
    for (int n = 0; n < HOLD_SWEEP; n++) begin
      push_hold_tick(n, 1'b0, start + 64 * n);
      push_hold_tick(n, 1'b1, start + 64 * n + 1 + n);
    end
    wait_ticks_sent();
    wait_cycles(100);
    check_hold_pairs(0, HOLD_SWEEP, "rate tick behind a vol tick");

    // The same pairs while a flood into bank 0 fills the queue, so the later entries hold them.
    // Each flood starts in the same cycle of the frame, so the queue fills alike in every one.
    for (int flood = 0; flood < HOLD_FLOODS; flood++) begin
      for (int j = 0; j < FLOOD_CYCLES; j++) begin
        flood_plan[j] = FLOOD_IDLE;
      end
      for (int k = 0; k < FLOOD_PAIRS; k++) begin
        place_flood_tick(flood_rate_cycle(flood, k) - flood_gap(flood, k), 2 * (FLOOD_PAIRS * flood + k));
        place_flood_tick(flood_rate_cycle(flood, k), 2 * (FLOOD_PAIRS * flood + k) + 1);
      end
      filler = 0;
      for (int j = FLOOD_START; j < FLOOD_CYCLES && filler < FLOOD_FILLERS; j++) begin
        if (flood_plan[j] == FLOOD_IDLE) begin
          flood_plan[j] = FLOOD_FILLER;
          filler++;
        end
      end

      while ((cyc + 2 - walk_t0_first) % 4 != 0) begin
        @(negedge clk_core);
      end
      start = cyc + 1;
      filler = 0;
      for (int j = 0; j < FLOOD_CYCLES; j++) begin
        if (flood_plan[j] == FLOOD_FILLER) begin
          push_tick(tick_word(KIND_VOL, 128 + filler, 24'($urandom_range(16384, 4194304))), -1, -1, -1, 1'b0,
                    start + j);
          filler++;
        end else if (flood_plan[j] >= 0) begin
          push_hold_tick(HOLD_SWEEP + flood_plan[j] / 2, flood_plan[j] % 2 == 1, start + j);
        end
      end
      wait_ticks_sent();
      wait_cycles(100);
      apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "flood kept within the queue, DROP_COUNT");
      check_hold_pairs(HOLD_SWEEP + FLOOD_PAIRS * flood, FLOOD_PAIRS,
                       "rate tick behind a vol tick in a filling queue");
    end

    // One tick per cycle into bank 0: the queue fills and ticks are dropped
    // A second tick for one option follows its first closely, so it finds that entry queued
    start = cyc + 4;
    for (int i = 0; i < OVERFLOW_TICKS; i++) begin
      push_tick(tick_word(KIND_VOL, OVERFLOW_FIRST + i, overflow_vol(i)), -1, -1, -1, 1'b0, start);
      if (i == OVERFLOW_MERGED + 2) begin
        push_tick(tick_word(KIND_VOL, OVERFLOW_FIRST + OVERFLOW_MERGED, overflow_vol(OVERFLOW_TICKS)), -1, -1, -1,
                  1'b0, start);
      end
    end
    wait_ticks_sent();
    wait_cycles(1000);

    // Each tick either wrote its vol or was dropped
    dropped = 0;
    for (int i = 0; i < OVERFLOW_TICKS; i++) begin
      read_back_word(OVERFLOW_FIRST + i, 3, vol);
      if (i == OVERFLOW_MERGED) begin
        if (vol[23:0] !== overflow_vol(OVERFLOW_TICKS)) begin
          fail($sformatf("second tick for queued option %0d was not merged: vol %h, expected %h", OVERFLOW_FIRST + i,
                         vol[23:0], overflow_vol(OVERFLOW_TICKS)));
        end
      end else if (vol[23:0] === 24'd0) begin
        dropped++;
      end else if (vol[23:0] !== overflow_vol(i)) begin
        fail($sformatf("option %0d has vol %h, expected %h or zero", OVERFLOW_FIRST + i, vol[23:0], overflow_vol(i)));
      end
    end
    $display("contract: %0d of %0d ticks dropped", dropped, OVERFLOW_TICKS + 1);
    if (dropped == 0) begin
      fail("no tick dropped at one tick per cycle into one bank");
    end
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'(dropped), "after the overflow, DROP_COUNT");
    apb_expect(REG_STATUS, 32'h4, 32'h4, "after the overflow, overflow");
    wait_cycles(500);
    apb_expect(REG_STATUS, 32'h4, 32'h4, "overflow, sticky");

    command_ok(CMD_CLEAR_STATUS, "clear status");
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "after clear status, DROP_COUNT");
    apb_expect(REG_STATUS, 32'h4, 32'h0, "after clear status, overflow");

    final_walk(SPOT_WALK_FIRST + 8);
    expect_walk_count("contract, WALK_COUNT");
  endtask

  // Loads and ticks against walks and refreshes

  localparam int GRANT_OPTIONS = 16;
  localparam int GRANT_PAIRS = 3;
  localparam int GRANT_OFFSETS = 4;
  localparam int LOAD_TRAINS = 8;
  localparam int TRAIN_CYCLES = 240;
  localparam int TRAIN_LEAD = 8;
  localparam int LOAD_ARRIVAL = 50;

  // Frame slot of the cycle in which a walk's first word leaves
  localparam int FRAME_AT_FIRST_WORD = 3;

  // Second ticks by the cycle of their merge check, from three cycles before the entry's grant to the grant's own
  int grant_checks [GRANT_OFFSETS];
  int load_ticks;

  function automatic int frame_slot(longint cycle);
    return int'((cycle - walk_t0_first + FRAME_AT_FIRST_WORD) % 4);
  endfunction

  function automatic string grant_offset_text(int offset);
    if (offset == 0) begin
      return "in its entry's grant cycle";
    end else if (offset == -1) begin
      return "one cycle before its entry's grant";
    end
    return $sformatf("%0d cycles before its entry's grant", -offset);
  endfunction

  // The grant is not visible at the ports, so the bench works it out for an entry alone in an idle queue. The tick
  // reaches the queue two cycles after it is sampled, its record is read in the bank's first refresh read slot at
  // least three cycles later (four for banks 4 to 7), and the grant follows that read by two cycles.
  function automatic longint grant_cycle(longint sampled, int bank);
    longint read;
    read = sampled + 2 + (bank < 4 ? 3 : 4);
    while (frame_slot(read) != (bank % 2 == 0 ? 1 : 3)) begin
      read++;
    end
    return read + 2;
  endfunction

  // A second tick for an option whose only entry is about to be granted. The queue compares a tick's index one
  // cycle before the tick lands. A check one cycle before the grant must see the entry leave and allocate a new
  // one, and a check two cycles before is the last that merges.
  task automatic grant_pairs();
    int p;
    int n;
    int bank;
    int offset;
    longint first;
    longint grant;

    for (int k = 0; k < GRANT_OFFSETS; k++) begin
      grant_checks[k] = 0;
    end
    for (int tile = 0; tile < 8; tile++) begin
      track_and_load(GROUP_WORK, 16 * tile + 10, GRANT_OPTIONS / 8);
    end
    wait_cycles(150);

    for (int pair = 0; pair < GRANT_PAIRS; pair++) begin
      for (int i = 0; i < GRANT_OPTIONS; i++) begin
        p = GROUP_BASE[GROUP_WORK] + 16 * (i % 8) + 10 + i / 8;
        bank = option_bank(option_of(p));
        n = GRANT_OPTIONS * pair + i;
        first = cyc + 3;
        while (frame_slot(first) != (i / 2 + pair) % 4) begin
          first++;
        end
        push_version(p, first - 1);
        wait_ticks_sent();
        if (version_cyc[p] != first) begin
          fail($sformatf("bench: first tick of pair %0d sampled at cycle %0d, not %0d", n, version_cyc[p], first));
        end

        grant = grant_cycle(first, bank);
        offset = (i + pair) % GRANT_OFFSETS;
        push_version(p, grant - GRANT_OFFSETS + offset - 1);
        wait_ticks_sent();
        offset = int'(version_cyc[p] + 1 - grant);
        if (verbose) begin
          $display("pair %0d: option %0d, ticks sampled at cycles %0d and %0d, grant expected at cycle %0d", n,
                   option_of(p), first, version_cyc[p], grant);
        end
        if (offset >= 1 - GRANT_OFFSETS && offset <= 0) begin
          grant_checks[offset + GRANT_OFFSETS - 1]++;
        end

        wait_cycles(150);
        check_record(option_of(p), record_of(p, sent_version[p]),
                     {"second tick checked ", grant_offset_text(offset)});
      end
    end

    $display("races: second ticks checked 3, 2, 1 and 0 cycles before their entry's grant: %0d %0d %0d %0d",
             grant_checks[0], grant_checks[1], grant_checks[2], grant_checks[3]);
    if (grant_checks[1] == 0 || grant_checks[2] == 0) begin
      fail("no second tick checked one or two cycles before its entry's grant");
    end
  endtask

  // Ticks for an option while its load waits. A train with a tick in every cycle runs from before the COMMAND write
  // to after the load's end, so the option's ticks in every fourth cycle meet the load in the port, in its entry
  // and in flight. The load's request reaches the queue within LOAD_ARRIVAL cycles of the COMMAND write, and only
  // ticks after that are counted. A later vol tick sets the expected record whichever way the train and the load
  // met.
  task automatic load_trains();
    int p;
    int v;
    int bank;
    longint start;
    longint command_cyc;
    longint train_end;

    // Fillers of the ignored kind would leave a cycle without an update.
    load_ticks = 0;
    random_idle_data = 1'b0;
    for (int t = 0; t < LOAD_TRAINS; t++) begin
      p = GROUP_BASE[GROUP_INFLIGHT] + t;
      v = next_version[p];
      bank = option_bank(option_of(p));
      if (event_of(p, v) != EVENT_VOL || event_of(p, v + 1) != EVENT_LOAD || event_of(p, v + 2) != EVENT_VOL) begin
        fail($sformatf("bench: versions %0d to %0d of slot %0d are not a vol tick, a load and a vol tick", v, v + 2,
                       p));
        return;
      end
      stage_record(staged_mem[p * VERSIONS + v + 1]);
      apb_write(REG_INDEX, option_of(p));

      start = cyc + 2;
      for (int i = 0; i <= TRAIN_CYCLES; i++) begin
        if (i % 4 == 0) begin
          push_tick(event_mem[p * VERSIONS + v], p, v, -1, 1'b0, start + i);
        end else begin
          push_filler((bank + 1 + i % 7) % 8, start + i);
        end
      end
      train_end = start + TRAIN_CYCLES + 3;

      while (cyc < start + TRAIN_LEAD) begin
        @(negedge clk_core);
      end
      command_cyc = cyc;
      issue_load(p, v + 1);
      if (cyc >= train_end) begin
        fail($sformatf("load of option %0d completed at cycle %0d, after the tick train that ends at cycle %0d",
                       option_of(p), cyc, train_end));
      end
      if (cyc - command_cyc > LOAD_BOUND + 10 * HANDSHAKE_PCLK) begin
        fail($sformatf("load of option %0d took %0d cycles against a tick train, bound %0d plus %0d pclk cycles",
                       option_of(p), cyc - command_cyc, LOAD_BOUND, HANDSHAKE_PCLK));
      end
      for (longint landed = start + 3; landed <= train_end; landed += 4) begin
        if (landed >= command_cyc + LOAD_ARRIVAL && landed < cyc) begin
          load_ticks++;
        end
      end

      wait_cycles(150);
      push_version(p, cyc + 1);
      wait_ticks_sent();
      wait_cycles(150);
      check_record(option_of(p), record_of(p, v + 2), "vol tick after a tick train against a load");
    end
    random_idle_data = 1'b1;

    $display("races: %0d ticks reached the queue while a load of their option waited", load_ticks);
    if (load_ticks == 0) begin
      fail("no tick reached the queue while a load of its option waited");
    end
  endtask

  task automatic test_races();
    int p;
    int option;
    int spot;
    longint target;
    int delay;

    bring_up();
    random_idle_data = 1'b1;
    track_and_load(GROUP_RELOAD, 0, GROUP_COUNT[GROUP_RELOAD]);
    track_and_load(GROUP_INFLIGHT, 0, GROUP_COUNT[GROUP_INFLIGHT]);
    set_walk_enable(1'b1);

    // A spot tick in each of the last 12 cycles of a walk
    probe(SPOT_WALK_FIRST, 0);
    spot = SPOT_WALK_FIRST + 1;
    push_spot(spot, 1'b0, cyc);
    wait_walk_start(100);
    for (int j = 1; j <= 12; j++) begin
      spot = spot == SPOT_WALK_FIRST + SPOT_WALK_COUNT - 1 ? SPOT_WALK_FIRST : spot + 1;
      target = walk_t0 - START_TO_FIRST_WORD + CHAIN_CYCLES - j;
      push_spot(spot, 1'b0, target - 1);
      strict_next_walk = 1'b1;
      wait_walk_start(1200);
    end
    wait_walk_end();

    // A walk asked for by a vol tick after two spot walks
    probe(SPOT_WALK_FIRST + 3, 0);
    probe(SPOT_WALK_FIRST + 4, 1);
    wait_quiet();
    push_version(GROUP_BASE[GROUP_INFLIGHT], cyc);
    wait_ticks_sent();
    strict_next_walk = 1'b1;
    wait_walk_start(400);
    wait_walk_end();

    // Reloads during back-to-back walks, around the option's own record read
    start_traffic(0, 0, 1'b1, 1'b0);
    for (int i = 0; i < GROUP_COUNT[GROUP_RELOAD]; i++) begin
      p = GROUP_BASE[GROUP_RELOAD] + i;
      option = option_of(p);
      stage_record(staged_mem[p * VERSIONS + next_version[p]]);
      apb_write(REG_INDEX, option);
      delay = -48 + 6 * i;
      wait_walk_active();
      target = walk_t0 + option_offset(option) - START_TO_FIRST_WORD + delay;
      while (target < cyc + 10) begin
        target += CHAIN_CYCLES;
      end
      while (cyc < target) begin
        @(negedge clk_core);
      end
      issue_load(p, next_version[p]);
    end

    // Loads behind a vol tick of the same option, a little later each time
    for (int i = 0; i < GROUP_COUNT[GROUP_INFLIGHT]; i++) begin
      p = GROUP_BASE[GROUP_INFLIGHT] + i;
      if (event_of(p, next_version[p]) == EVENT_LOAD) begin
        load_version(p, -1);
        continue;
      end
      stage_record(staged_mem[p * VERSIONS + next_version[p] + 1]);
      apb_write(REG_INDEX, option_of(p));
      push_version(p, cyc + 1);
      wait_ticks_sent();
      wait_cycles(2 * i);
      issue_load(p, next_version[p]);
      check_record(option_of(p), record_of(p, next_version[p] - 1), "load behind a vol tick");
    end

    // Walks stay off from here on, since a tick that lands first is briefly in the old record before a load
    // overwrites it.
    stop_traffic();
    set_walk_enable(1'b0);
    wait_quiet();
    grant_pairs();
    load_trains();

    // A vol tick just behind a load of the same option leaves either the loaded record or the one after the tick.
    for (int i = 0; i < GROUP_COUNT[GROUP_INFLIGHT]; i++) begin
      p = GROUP_BASE[GROUP_INFLIGHT] + i;
      next_version[p] = VERSIONS - 2;
      stage_record(staged_mem[p * VERSIONS + VERSIONS - 2]);
      apb_write(REG_INDEX, option_of(p));
      fork
        issue_load(p, VERSIONS - 2);
        begin
          wait_cycles(3 * i);
          push_version(p, cyc + 1);
        end
      join
      wait_ticks_sent();
      wait_cycles(100);
      observe_version(p, "vol tick behind a load");
    end
    set_walk_enable(1'b1);
    final_walk(SPOT_100_00);
    expect_walk_count("races, WALK_COUNT");
  endtask

  // Spot ticks against refresh grants

  localparam int SPOT_ROUNDS = 4;
  localparam int STREAM_TICKS = 64;
  localparam int SPOT_FIRST = 24;
  localparam int SPOT_SPACING = 9;

  task automatic test_spot_refresh();
    longint start;
    int bank;
    int p;
    int turn [8];
    int spot;

    bring_up();
    for (int tile = 0; tile < 8; tile++) begin
      track_and_load(GROUP_WORK, 16 * tile, 8);
      turn[tile] = 0;
    end
    set_walk_enable(1'b1);
    probe(SPOT_WALK_FIRST, 0);

    // One tick per cycle into four banks of one parity brings each of them a record in every frame, four in all,
    // more than the pipeline takes in a frame with a spot, so their read buffers stay full. Four spot ticks 9 cycles
    // apart fall once in each cycle of the frame. The one sampled in slot 3 is pending in slot 0 without a wait,
    // and takes that slot from the refresh that would have been issued there. Walks check every refreshed record.
    spot = SPOT_WALK_FIRST + 1;
    for (int round = 0; round < SPOT_ROUNDS; round++) begin
      wait_quiet();
      start = cyc + 1;
      for (int i = 0; i < STREAM_TICKS; i++) begin
        bank = 2 * (i % 4) + round % 2;
        p = GROUP_BASE[GROUP_WORK] + 16 * bank + turn[bank] % 8;
        if (i >= SPOT_FIRST && i < SPOT_FIRST + 4 * SPOT_SPACING && (i - SPOT_FIRST) % SPOT_SPACING == 0) begin
          push_spot(spot, 1'b0, start + i);
          spot = spot == SPOT_WALK_FIRST + SPOT_WALK_COUNT - 1 ? SPOT_WALK_FIRST : spot + 1;
        end else if (next_version[p] < versions_of(p)) begin
          push_version(p, start + i);
          turn[bank]++;
        end else begin
          push_filler(bank, start + i);
        end
      end
      wait_ticks_sent();
    end

    final_walk(SPOT_100_00);
    expect_walk_count("spot_refresh, WALK_COUNT");
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "spot_refresh, DROP_COUNT");
  endtask

  // Vol and rate ticks around a clear

  localparam int CLEAR_ROUNDS = 3;
  localparam int CLEAR_LEAD = 8;
  localparam int CLEAR_START_TICKS = 80;
  localparam int CLEAR_END_FIRST = 1036;
  localparam int CLEAR_END_TICKS = 48;
  localparam int CLEAR_MARKER_ADDRESS = 160;
  localparam logic [23:0] VOL_FLOOR = 24'h004000;

  function automatic int clear_marker_option(int i);
    return 256 * (i % 8) + CLEAR_MARKER_ADDRESS + i / 8;
  endfunction

  function automatic bit clear_marker_rate(int i);
    return (i / 8) % 2 == 1;
  endfunction

  function automatic logic [23:0] clear_marker_value(int i);
    return clear_marker_rate(i) ? 24'h000900 + 24'(i + 1) : 24'h040000 + 24'(i * 4099);
  endfunction

  // Read-back word 3 holds rate bits 7:0 and vol. A rate tick into a cleared record also writes vol, clamped up
  // from zero.
  function automatic logic [31:0] clear_marker_word(int i);
    logic [23:0] value;
    value = clear_marker_value(i);
    return clear_marker_rate(i) ? {value[7:0], VOL_FLOOR} : {8'd0, value};
  endfunction

  // Two options of every tile, loaded and ticked with walks on
  task automatic clear_ticks_load(int set, int spot);
    for (int tile = 0; tile < 8; tile++) begin
      track_and_load(GROUP_WORK, 16 * tile + 2 * set, 2);
    end
    set_walk_enable(1'b1);
    for (int version = 1; version < 3; version++) begin
      for (int i = 0; i < 16; i++) begin
        push_version(GROUP_BASE[GROUP_WORK] + 16 * (i % 8) + 2 * set + i / 8, cyc + 4 * i);
      end
      wait_ticks_sent();
    end
    final_walk(spot);
  endtask

  task automatic test_clear_ticks();
    longint start;
    longint command_cyc;
    int set_base;
    int first_taken;
    logic [31:0] word;

    bring_up();
    for (int i = 0; i < CLEAR_END_TICKS; i++) begin
      reserved[clear_marker_option(i)] = 1'b1;
    end
    clear_ticks_load(0, SPOT_WALK_FIRST);

    // One tick per cycle from before the clear's command to after its end. The ticks around its start are the
    // tracked options' last versions, which the clear discards or cancels. Around its end each tick is for a marker
    // option of its own, so that those ignored and those taken show in the records.
    for (int round = 0; round < CLEAR_ROUNDS; round++) begin
      set_base = GROUP_BASE[GROUP_WORK] + 2 * round;
      set_walk_enable(1'b0);
      wait_quiet();

      // A cycle later each round, against pclk
      @(negedge pclk);
      start = cyc + 1 + round;
      command_cyc = start + CLEAR_LEAD;
      for (int i = 0; i < CLEAR_START_TICKS; i++) begin
        push_version(set_base + 16 * (i % 8) + (i / 8) % 2, start + i);
      end
      for (int i = CLEAR_START_TICKS; i < CLEAR_LEAD + CLEAR_END_FIRST; i++) begin
        push_filler(i % 8, start + i);
      end
      for (int i = 0; i < CLEAR_END_TICKS; i++) begin
        push_tick(tick_word(clear_marker_rate(i) ? KIND_RATE : KIND_VOL, clear_marker_option(i),
                            clear_marker_value(i)), -1, -1, -1, 1'b0, command_cyc + CLEAR_END_FIRST + i);
      end
      while (cyc < command_cyc) begin
        @(negedge clk_core);
      end
      clear_table();
      wait_ticks_sent();
      wait_cycles(100);

      // Tracked records all zero, markers ignored up to the clear's end and taken after it
      for (int i = 0; i < 16; i++) begin
        check_record(option_of(set_base + 16 * (i % 8) + i / 8), '0, "tick at the start of a clear");
      end
      first_taken = -1;
      for (int i = 0; i < CLEAR_END_TICKS; i++) begin
        read_back_word(clear_marker_option(i), 3, word);
        if (word === clear_marker_word(i)) begin
          if (first_taken < 0) begin
            first_taken = i;
          end
        end else if (word !== 32'd0 || first_taken >= 0) begin
          fail($sformatf("round %0d, marker tick %0d at the end of a clear: option %0d, read-back word 3 is %h, %s%h",
                         round, i, clear_marker_option(i), word, first_taken < 0 ? "expected 0 or " : "expected ",
                         clear_marker_word(i)));
        end
      end
      if (first_taken <= 0) begin
        fail($sformatf("round %0d: %s marker tick ignored at the end of a clear", round,
                       first_taken < 0 ? "every" : "no"));
      end

      clear_ticks_load(round + 1, SPOT_WALK_FIRST + round + 1);
    end

    expect_walk_count("clear_ticks, WALK_COUNT");
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "clear_ticks, DROP_COUNT");
  endtask

  // Scan test mode with scan_en low, where both reset pins bypass their synchronisers

  task automatic test_test_mode();
    bit error;
    bit aborted;
    int p;

    bring_up();
    random_idle_data = 1'b1;
    track_and_load(GROUP_TABLE, 0, GROUP_COUNT[GROUP_TABLE]);
    for (int i = 0; i < GROUP_COUNT[GROUP_TABLE]; i++) begin
      p = GROUP_BASE[GROUP_TABLE] + i;
      check_record(option_of(p), record_of(p, 0), "load in test mode");
    end
    set_walk_enable(1'b1);
    probe(SPOT_WALK_FIRST, 0);

    // Vol ticks through the refresh
    for (int i = 0; i < GROUP_COUNT[GROUP_TABLE]; i++) begin
      push_version(GROUP_BASE[GROUP_TABLE] + i, cyc + 4 * i);
    end
    final_walk(SPOT_WALK_FIRST + 1);

    // Core reset at its minimum length, with a read-back refused during it
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    core_reset_assert();
    wait_pclk(4);
    apb_expect(REG_STATUS, 32'h2, 32'h2, "in core reset in test mode, STATUS");
    apb_write(REG_INDEX, option_of(GROUP_BASE[GROUP_TABLE]));
    command(CMD_READ_BACK, error, aborted);
    if (!error) begin
      fail("read-back in core reset ended without PSLVERR in test mode");
    end
    while (cyc - reset_assert_cyc < 80) begin
      @(negedge clk_core);
    end
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    core_reset_release();
    expect_reset_values(1'b0, 32'h1, "after a core reset in test mode");
    probe(SPOT_WALK_FIRST + 2, 0);

    // APB reset at its minimum length
    apb_reset(8);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "after presetn in test mode, CTRL");
    set_walk_enable(1'b1);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL written after presetn in test mode");
    for (int i = 0; i < GROUP_COUNT[GROUP_TABLE]; i++) begin
      push_version(GROUP_BASE[GROUP_TABLE] + i, cyc + 4 * i);
    end
    final_walk(SPOT_WALK_FIRST + 3);
    expect_walk_count("test mode, WALK_COUNT");
  endtask

  // Refresh path under a full-rate feed

  localparam int FEED_FIRST = 10;
  localparam int FEED_OPTIONS = 8;
  localparam int LOAD_FEED_TICKS = 8000;
  localparam int LOAD_AT = 600;
  localparam int LOAD_OPTION = 1357;
  localparam int LONE_PLACEMENTS = 16;
  localparam int LONE_FIRST = 500;
  localparam int LONE_SPACING = 1001;
  localparam int LONE_ADDRESS = 200;

  // One vol tick in every cycle, each of four banks at one tick in four cycles
  function automatic int feed_option(int first_bank, int i);
    return 256 * (first_bank + i % 4) + FEED_FIRST + (i / 4) % FEED_OPTIONS;
  endfunction

  function automatic logic [63:0] feed_tick(int first_bank, int i);
    return tick_word(KIND_VOL, feed_option(first_bank, i), 24'($urandom_range(65536, 2097152)));
  endfunction

  // A load version of the vectors, for a record that the model has computed
  function automatic int load_slot(int n);
    int p;
    p = GROUP_BASE[GROUP_WORK] + n;
    if (event_of(p, 0) != EVENT_LOAD) begin
      fail($sformatf("bench: version 0 of slot %0d is not a load", p));
    end
    return p;
  endfunction

  task automatic load_record(int option, int p);
    stage_record(staged_mem[p * VERSIONS]);
    apb_write(REG_INDEX, option);
    command_ok(CMD_LOAD, $sformatf("load of option %0d", option));
  endtask

  // Case 1: a load of a bank 5 option while banks 0 to 3 take a tick in every cycle
  task automatic test_load_feed();
    int first;
    int again;
    longint start;
    longint command_cyc;
    longint waited;
    bit error;
    bit aborted;

    bring_up();
    first = load_slot(0);
    again = load_slot(1);
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < FEED_OPTIONS; k++) begin
        load_record(256 * b + FEED_FIRST + k, first);
      end
    end
    load_record(LOAD_OPTION, first);
    push_spot(SPOT_WALK_FIRST, 1'b0, cyc + 1);
    wait_cycles(2000);

    start = cyc + 4;
    for (int i = 0; i < LOAD_FEED_TICKS; i++) begin
      push_tick(feed_tick(0, i), -1, -1, -1, 1'b0, start + i);
    end
    stage_record(staged_mem[again * VERSIONS]);
    apb_write(REG_INDEX, LOAD_OPTION);
    if (cyc >= start + LOAD_AT) begin
      fail("bench: the load was staged too late");
    end
    while (cyc < start + LOAD_AT) begin
      @(negedge clk_core);
    end
    command_cyc = cyc;
    command(CMD_LOAD, error, aborted);
    waited = cyc - command_cyc;
    $display("load_feed: COMMAND = 1 held PREADY low for %0d clk_core cycles", waited);
    $display("FIGURE load_wait_cycles %0d", waited);
    if (error || aborted) begin
      fail("load under the feed ended with PSLVERR");
    end
    if (waited > LOAD_BOUND + 10 * HANDSHAKE_PCLK) begin
      fail($sformatf("load under the feed took %0d cycles, bound %0d plus %0d pclk cycles", waited, LOAD_BOUND,
                     HANDSHAKE_PCLK));
    end
    if (cyc >= start + LOAD_FEED_TICKS) begin
      fail("bench: the feed ended before the load did");
    end

    wait_quiet();
    check_record(LOAD_OPTION, record_of(again, 0), "load under the feed");
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "load_feed, DROP_COUNT");
  endtask

  // Case 2: a lone vol tick for a bank with nothing else queued, beside four banks at the contract's full rate,
  // then the same with the roles of banks 0 to 3 and 4 to 7 swapped. Each lone tick takes a cycle of the feed,
  // and its placement moves by one cycle each time, so that every bank of the other four meets every frame slot.
  function automatic int lone_option(int role, int k);
    return 256 * (4 * (1 - role) + (k / 4) % 4) + LONE_ADDRESS + k;
  endfunction

  function automatic logic [23:0] lone_vol(int role, int k);
    return 24'h060000 + 24'((LONE_PLACEMENTS * role + k) * 4099);
  endfunction

  task automatic test_lone_tick();
    longint start;
    longint sampled;
    longint begun;
    longint feed_end;
    longint slowest;
    int ticks;
    int option;
    int k;
    bit shown;
    bit error;
    bit aborted;
    logic [31:0] word;

    bring_up();
    push_spot(SPOT_WALK_FIRST, 1'b0, cyc + 1);
    wait_cycles(1500);
    slowest = 0;
    ticks = LONE_FIRST + LONE_PLACEMENTS * LONE_SPACING + REFRESH_BOUND + 500;

    for (int role = 0; role < 2; role++) begin
      wait_quiet();
      start = cyc + 4;
      feed_end = start + ticks;
      k = 0;
      for (int i = 0; i < ticks; i++) begin
        if (k < LONE_PLACEMENTS && i == LONE_FIRST + LONE_SPACING * k) begin
          push_tick(tick_word(KIND_VOL, lone_option(role, k), lone_vol(role, k)), -1, -1, -1, 1'b0, start + i);
          k++;
        end else begin
          push_tick(feed_tick(4 * role, i), -1, -1, -1, 1'b0, start + i);
        end
      end

      for (k = 0; k < LONE_PLACEMENTS; k++) begin
        option = lone_option(role, k);
        sampled = start + LONE_FIRST + LONE_SPACING * k + 1;
        while (cyc < sampled) begin
          @(negedge clk_core);
        end
        apb_write(REG_INDEX, option);
        shown = 1'b0;
        begun = cyc;
        while (!shown && begun < sampled + REFRESH_BOUND) begin
          begun = cyc;
          command(CMD_READ_BACK, error, aborted);
          apb_read(REG_READBACK + 12'd12, word);
          if (error || aborted) begin
            fail($sformatf("read-back of option %0d ended with PSLVERR", option));
          end
          shown = word[23:0] === lone_vol(role, k);
        end
        if (!shown) begin
          fail($sformatf("vol tick for option %0d, sampled at cycle %0d, not in its record at a read-back begun %0d cycles later",
                         option, sampled, begun - sampled));
        end else if (begun - sampled > slowest) begin
          slowest = begun - sampled;
        end
        if (cyc >= feed_end) begin
          fail("bench: the feed ended before a lone tick was checked");
        end
      end
      wait_ticks_sent();
    end

    $display("lone_tick: slowest lone tick shown by a read-back begun %0d cycles after it", slowest);
    $display("FIGURE lone_tick_shown_cycles %0d", slowest);
    wait_quiet();
    apb_expect(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "lone_tick, DROP_COUNT");
  endtask

  // Replay of model/queue_bound.py's patterns, written by tb/run.sh to the file given with +traces=. Each word
  // holds the kind (0 spot, 1 vol or rate) in bits 31:30, the option in 29:19 and the pattern's cycle in 18:0, and
  // all ones ends a pattern. Model cycle 0 is sampled in frame slot 1. Neither the queue's occupancy nor the
  // write-back bus shows at the ports, so tb/grk_queue_probe.sv measures and checks them from the events below,
  // and the run fails when no probe reports.
  bit replay_on;
  bit replay_reported;
  event replay_pattern_start;
  event replay_pattern_end;
  event replay_done;

  // Frame slot by the bench's own count. The frame counter leaves reset after the two synchroniser stages and the
  // sequencer's reset register, so slot 0 falls three cycles after rst_core_n rises and every four cycles on.
  localparam int FRAME_AT_RELEASE = 1;

  function automatic int release_frame_slot(longint cycle);
    return int'((cycle - core_release_cyc + FRAME_AT_RELEASE) % 4);
  endfunction

  task automatic test_queue_replay();
    string path;
    int fd;
    int pattern;
    int ticks;
    int count;
    longint base;
    logic [31:0] word;
    logic [31:0] drops;

    bring_up();
    if (!$value$plusargs("traces=%s", path)) begin
      fail("replay: no trace file given with +traces=");
      return;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("replay: cannot open %s", path));
      return;
    end

    pattern = 0;
    ticks = 0;
    replay_on = 1'b1;
    while (!$feof(fd)) begin
      wait_quiet();
      while (release_frame_slot(cyc) != 0) begin
        @(negedge clk_core);
      end
      base = cyc;
      -> replay_pattern_start;
      count = 0;
      while ($fscanf(fd, "%h", word) == 1 && word != 32'hFFFF_FFFF) begin
        if (word[31:30] == 2'd0) begin
          push_spot(SPOT_WALK_FIRST, 1'b0, base + longint'(word[18:0]));
        end else begin
          push_tick(tick_word(KIND_VOL, int'(word[29:19]), 24'h040000 + 24'(word[18:0])), -1, -1, -1, 1'b0,
                    base + longint'(word[18:0]));
          count++;
        end
      end
      if (count == 0) begin
        continue;
      end
      wait_ticks_sent();
      wait_cycles(400);
      apb_read(REG_DROP_COUNT, drops);
      -> replay_pattern_end;
      $display("replay: pattern %0d, %0d ticks, %0d dropped", pattern, count, drops);
      if (drops != 0) begin
        fail($sformatf("replay: pattern %0d dropped %0d ticks", pattern, drops));
        command_ok(CMD_CLEAR_STATUS, "clear status");
      end
      ticks += count;
      pattern++;
    end
    $fclose(fd);
    replay_on = 1'b0;

    if (ticks == 0) begin
      fail($sformatf("replay: no tick in %s", path));
    end
    $display("replay: %0d patterns, %0d ticks", pattern, ticks);
    -> replay_done;
    @(negedge clk_core);
    if (!replay_reported) begin
      fail("replay: no queue probe reported, so occupancy and write-back latency went unchecked");
    end
  endtask

  // Run

  initial begin
    errors = 0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");

    $readmemh("tb/vectors/slot.hex", slot_mem);
    $readmemh("tb/vectors/event.hex", event_mem);
    $readmemh("tb/vectors/staged.hex", staged_mem);
    $readmemh("tb/vectors/record.hex", record_mem);
    $readmemh("tb/vectors/greeks.hex", greeks_mem);
    $readmemh("tb/vectors/spot.hex", spot_mem);
    $readmemh("tb/vectors/saturation_spots.hex", saturation_spot_mem);
    for (int group = 0; group < GROUPS; group++) begin
      if ($isunknown(slot_mem[GROUP_BASE[group]]) || group_of(GROUP_BASE[group]) != group ||
          group_of(GROUP_BASE[group] + GROUP_COUNT[group] - 1) != group) begin
        fail($sformatf("tb/vectors do not match the bench's slot groups at group %0d", group));
        finish_run();
      end
    end
    if ($isunknown(greeks_mem[SLOTS * VERSIONS * SPOTS - 1]) || $isunknown(spot_mem[SPOTS - 1])) begin
      fail("tb/vectors are incomplete");
      finish_run();
    end

    // Power-up state of the bench
    // Both resets fall just after time 0, so that the synchronisers' asynchronous reset
    // sees an edge even where every register starts from a random value.
    rst_core_n = 1'b1;
    presetn = 1'b1;
    #0.001;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    test_mode = test_name == "test_mode";
    tick_valid = 1'b0;
    tick_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_free_at = -1.0;
    apb_abort = 1'b1;
    untrack_all();
    for (int o = 0; o < OPTIONS; o++) begin
      reserved[o] = 1'b0;
    end
    for (int p = 0; p < SLOTS; p++) begin
      seen_version[p] = -1;
      sent_version[p] = -1;
      next_version[p] = 0;
      floor_version[p] = -1;
      word_walk[p] = -1;
      version_cyc[p] = 0;
      prior[p] = '0;
      prior_uncertain[p] = 1'b0;
    end
    for (int g = 0; g < 5; g++) begin
      saturation_seen[g] = 0;
    end
    core_reset_active = 1'b1;
    core_release_cyc = 0;
    walk_enable_state = 1'b0;
    enable_change_cyc = 0;
    clear_active = 1'b0;
    last_refresh_edge = -100000;
    spot_accepted = 1'b0;
    monitor_on = 1'b0;
    walk_active = 1'b0;
    walk_t0 = -100000;
    walk_t0_first = 0;
    walk_abort_at = NEVER;
    reset_assert_cyc = 0;
    last_walk_end_cyc = -100000;
    walk_seen_since_reset = 1'b0;
    walk_tag = 1'b0;
    walk_number = 0;
    walks_total = 0;
    got_first = 1'b0;
    got_last = 1'b0;
    spot_lo = -1;
    spot_hi = -1;
    spot_mask = '0;
    spot_used = -1;
    strict_next_walk = 1'b0;
    back_to_back_due = 1'b0;
    chain_max = 0;
    chain_pairs = 0;
    probe_armed = 1'b0;
    probe_edge = 0;
    latency_max = 0;
    latency_samples = 0;
    random_idle_data = 1'b0;
    staged_now = '0;
    staged_valid = '0;
    index_now = '0;
    traffic_on = 1'b0;
    traffic_spots = 1'b0;
    traffic_bursts = 1'b0;
    traffic_percent = 0;
    traffic_cap = 0;
    replay_on = 1'b0;
    replay_reported = 1'b0;

    if (!(test_name inside {"workload", "reset_core", "reset_apb", "reset_both", "reset_command", "table",
                            "saturation", "contract", "races", "spot_refresh", "clear_ticks", "test_mode",
                            "load_feed", "lone_tick", "queue_replay"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Records of options whose words did not match, for the log
  task automatic report_suspects();
    logic [255:0] record;
    bit error;
    traffic_on = 1'b0;
    traffic_spots = 1'b0;
    foreach (suspects[i]) begin
      read_back(option_of(suspects[i]), record, error);
      $display("option %0d reads back %h", option_of(suspects[i]), record);
      for (int v = 0; v <= sent_version[suspects[i]]; v++) begin
        $display("  version %0d (%s) %h", v, event_of(suspects[i], v) == EVENT_LOAD ? "load" :
                 event_of(suspects[i], v) == EVENT_VOL ? "vol" : event_of(suspects[i], v) == EVENT_RATE ? "rate" :
                 "none", record_of(suspects[i], v));
      end
    end
  endtask

  // A walk that nothing asked for would start within a walk's length of the last one
  task automatic end_run();
    wait_cycles(CHAIN_CYCLES + 100);
    if (errors > 0) begin
      report_suspects();
    end
    finish_run();
  endtask

  // Runs, each in a process of its own

  // Review items R4 and R6
  initial begin
    #(1.0);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  // Review items R1 and R9
  initial begin
    #(1.0);
    if (test_name == "reset_core") begin
      test_reset_core();
      end_run();
    end
  end

  // Review item R1, APB side
  initial begin
    #(1.0);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      end_run();
    end
  end

  // Review item R1, both resets
  initial begin
    #(1.0);
    if (test_name == "reset_both") begin
      test_reset_both();
      end_run();
    end
  end

  // Review item S4
  initial begin
    #(1.0);
    if (test_name == "reset_command") begin
      test_reset_command();
      end_run();
    end
  end

  // Review item S3
  initial begin
    #(1.0);
    if (test_name == "table") begin
      test_table();
      end_run();
    end
  end

  // Review item S1
  initial begin
    #(1.0);
    if (test_name == "saturation") begin
      test_saturation();
      end_run();
    end
  end

  // Review items R5 and S2
  initial begin
    #(1.0);
    if (test_name == "contract") begin
      test_contract();
      end_run();
    end
  end

  // Review items R2, R3, S5 and L10
  initial begin
    #(1.0);
    if (test_name == "races") begin
      test_races();
      end_run();
    end
  end

  // Review item L4
  initial begin
    #(1.0);
    if (test_name == "spot_refresh") begin
      test_spot_refresh();
      end_run();
    end
  end

  initial begin
    #(1.0);
    if (test_name == "clear_ticks") begin
      test_clear_ticks();
      end_run();
    end
  end

  initial begin
    #(1.0);
    if (test_name == "test_mode") begin
      test_test_mode();
      end_run();
    end
  end

  initial begin
    #(1.0);
    if (test_name == "load_feed") begin
      test_load_feed();
      end_run();
    end
  end

  initial begin
    #(1.0);
    if (test_name == "lone_tick") begin
      test_lone_tick();
      end_run();
    end
  end

  initial begin
    #(1.0);
    if (test_name == "queue_replay") begin
      test_queue_replay();
      end_run();
    end
  end

endmodule
