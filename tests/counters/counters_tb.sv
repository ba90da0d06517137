// WALK_COUNT and DROP_COUNT read over APB across core resets and clear-status commands
module counters_tb;

  localparam logic [11:0] WALK_COUNT = 12'h008;
  localparam logic [11:0] DROP_COUNT = 12'h00C;
  localparam logic [11:0] COMMAND = 12'h014;

  localparam realtime PCLK_HALF_NS = 5.003;
  localparam realtime PCLK_NS = 2 * PCLK_HALF_NS;
  localparam realtime LAG_NS = 40.0;
  localparam realtime RESET_MIN_NS = 80.0;
  localparam int REPORT_LIMIT = 12;

  // Clocks
  // pclk runs 6 ps a cycle slow against ten core cycles, so the phase between the two
  // clocks sweeps a whole core period every 167 pclk cycles.
  logic pclk = 1'b0;
  logic clk_core = 1'b0;

  always #(PCLK_HALF_NS) pclk = !pclk;

  initial begin
    #0.25;
    forever #0.5 clk_core = !clk_core;
  end

  realtime pclk_edge_time = 0;

  always @(posedge pclk) begin
    pclk_edge_time = $realtime;
  end

  // Device
  logic         test_mode = 1'b0;
  logic         presetn = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         core_rst_n;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         walk_enable;
  logic         apb_in_reset;
  logic         cmd_valid;
  logic [2:0]   cmd_code;
  logic [10:0]  cmd_index;
  logic [255:0] cmd_record;
  logic         cmd_done;
  logic [15:0]  walk_count;
  logic [15:0]  drop_count;

  grk_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  grk_control dut (
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .rst_core_n     (rst_core_n),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .walk_enable    (walk_enable),
    .apb_in_reset   (apb_in_reset),
    .cmd_valid      (cmd_valid),
    .cmd_code       (cmd_code),
    .cmd_index      (cmd_index),
    .cmd_record     (cmd_record),
    .cmd_done       (cmd_done),
    .cmd_read_data  ('0),
    .walk_busy      (1'b0),
    .queue_overflow (1'b0),
    .walk_count     (walk_count),
    .drop_count     (drop_count)
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %t", name, $realtime);
    end
  endfunction

  // Core model
  // The counters step at random rates of up to one a cycle, far faster than walks, so
  // that they reach many bit patterns between resets. Nothing counts until 8 cycles after
  // the core reset, as the tick port ignores ticks until then. A command completes a few cycles after it opens, and a clear-status
  // clears DROP_COUNT at the edge where the acknowledge rises, the latest that still
  // completes it before the transfer ends. A drop in that cycle is lost to the clear.
  int          walk_percent = 0;
  int          drop_percent = 0;
  int          quiet_cycles;
  logic        responding;
  int          timer;
  logic [2:0]  open_code;
  logic        clear_drop;
  realtime     clear_time = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      walk_count <= '0;
      drop_count <= '0;
      quiet_cycles <= 8;
      responding <= 1'b0;
      cmd_done <= 1'b0;
      clear_drop <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      clear_drop <= 1'b0;

      if (cmd_valid && !responding && !cmd_done) begin
        responding <= 1'b1;
        timer <= $urandom_range(6);
        open_code <= cmd_code;
      end else if (responding) begin
        if (timer == 0) begin
          responding <= 1'b0;
          cmd_done <= 1'b1;
          clear_drop <= open_code == grk_pkg::CMD_CLEAR_STATUS;
        end else begin
          timer <= timer - 1;
        end
      end

      if (clear_drop) begin
        drop_count <= '0;
        clear_time = $realtime;
      end else if (quiet_cycles == 0 && $urandom_range(99) < drop_percent) begin
        drop_count <= drop_count + 16'd1;
      end

      if (quiet_cycles == 0 && $urandom_range(99) < walk_percent) begin
        walk_count <= walk_count + 16'd1;
      end

      if (quiet_cycles != 0) begin
        quiet_cycles <= quiet_cycles - 1;
      end
    end
  end

  // Histories of both counters and of rst_core_n
  typedef struct {
    realtime     time_ns;
    logic [15:0] value;
  } entry_t;

  entry_t walk_history[$];
  entry_t drop_history[$];
  entry_t reset_history[$];

  function automatic void record(ref entry_t history[$], input logic [15:0] value);
    entry_t entry;
    entry.time_ns = $realtime;
    entry.value = value;
    history.push_back(entry);
    while (history.size() > 2 && history[1].time_ns < $realtime - 10 * LAG_NS) begin
      void'(history.pop_front());
    end
  endfunction

  always @(walk_count) record(walk_history, walk_count);
  always @(drop_count) record(drop_history, drop_count);
  initial record(reset_history, 16'h0);
  always @(rst_core_n) record(reset_history, 16'(rst_core_n));

  // Age of the latest time in [from, to] at which the history held value, or -1 if it
  // never did
  function automatic realtime age(ref entry_t history[$], input logic [15:0] value, input realtime from,
                                  input realtime to);
    realtime held_until;
    for (int position = history.size() - 1; position >= 0; position--) begin
      held_until = position + 1 < history.size() ? history[position + 1].time_ns : to;
      if (history[position].time_ns <= to && held_until >= from && history[position].value === value) begin
        return held_until >= to ? 0.0 : to - held_until;
      end
      if (held_until < from) begin
        break;
      end
    end
    return -1.0;
  endfunction

  // Read checks
  // A read must return a value that its counter held in the four pclk cycles before the
  // read's PREADY cycle, or zero if rst_core_n was low in that time.
  int      reads = 0;
  int      bad_reads = 0;
  int      bad_reads_total = 0;
  realtime walk_age_max = 0;
  realtime drop_age_max = 0;

  task automatic check_read(input logic [11:0] address, input logic [31:0] value, input realtime ready_time,
                            input realtime after);
    realtime from;
    realtime value_age;
    bit      walk;

    walk = address == WALK_COUNT;
    from = ready_time - LAG_NS > after ? ready_time - LAG_NS : after;
    value_age = walk ? age(walk_history, value[15:0], from, ready_time) : age(drop_history, value[15:0], from, ready_time);
    reads++;
    if (value[31:16] == 16'h0 && value_age >= 0) begin
      if (walk && value_age > walk_age_max) begin
        walk_age_max = value_age;
      end
      if (!walk && value_age > drop_age_max) begin
        drop_age_max = value_age;
      end
    end else if (value != 32'h0 || age(reset_history, 16'h0, ready_time - LAG_NS, ready_time) < 0) begin
      bad_reads++;
      bad_reads_total++;
      if (bad_reads_total <= REPORT_LIMIT) begin
        $display("FAIL %s read %0d at %t, a value not held from %t on (core now %0d)", walk ? "WALK_COUNT" : "DROP_COUNT",
                 value, ready_time, from, walk ? walk_count : drop_count);
      end
    end
  endtask

  // APB master, called and returning 1 ns after a pclk edge. ready_time is the edge that
  // starts the transfer's last cycle.
  logic bus_abort = 1'b0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output logic error, output realtime ready_time,
                            output logic completed);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(negedge pclk);
    while (!apb_pready && !bus_abort) begin
      @(negedge pclk);
    end
    ready_time = pclk_edge_time;
    completed = apb_pready;
    read_value = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_count(input logic [11:0] address, input realtime after);
    logic [31:0] value;
    logic        error;
    realtime     ready_time;
    logic        completed;

    apb_access(1'b0, address, 32'h0, value, error, ready_time, completed);
    check(completed && !error, "counter read completes with OKAY");
    check_read(address, value, ready_time, after);
  endtask

  task automatic clear_status(output logic error, output logic completed);
    logic [31:0] value;
    realtime     ready_time;

    apb_access(1'b1, COMMAND, 32'(grk_pkg::CMD_CLEAR_STATUS), value, error, ready_time, completed);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  task automatic set_rates();
    int choice;
    choice = $urandom_range(3);
    drop_percent = choice == 0 ? 100 : choice == 1 ? 50 : choice == 2 ? 10 : 0;
    walk_percent = $urandom_range(1) == 1 ? 25 : 3;
  endtask

  task automatic phase_end(input string name, input int reads_needed);
    check(bad_reads == 0, $sformatf("%s: every read returns a value the counter held, or zero in reset", name));
    check(reads >= reads_needed, $sformatf("%s: at least %0d reads", name, reads_needed));
    $display("FIGURE %s_reads %0d %s_bad_reads %0d", name, reads, name, bad_reads);
    reads = 0;
    bad_reads = 0;
  endtask

  // Core reset
  // An aimed reset falls 0.05 to 3 ns before a pclk edge, so that the first core edge
  // after it, where the counters clear, often has a pclk edge within its settling window.
  int window_resets = 0;

  task automatic core_reset(input bit aimed, input realtime low_ns);
    @(posedge pclk);
    if (aimed) begin
      #(PCLK_NS - 0.05 - 2.95 * $urandom_range(1000) / 1000.0);
    end else begin
      #(PCLK_NS * $urandom_range(1000) / 1000.0);
    end
    rst_core_n = 1'b0;
    fork
      begin
        @(posedge clk_core);
        if (pclk_edge_time >= $realtime || pclk_edge_time + PCLK_NS < $realtime + 1.0) begin
          window_resets++;
        end
      end
    join_none
    #(low_ns);
    rst_core_n = 1'b1;
  endtask

  // Scenarios
  int      resets = 400;
  int      clears = 150;
  bit      reading;
  logic    error;
  logic    completed;
  int      clears_ok;
  int      cut_before_core;
  int      cut_after_core;
  realtime clear_time_before;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test_mode=%d", test_mode));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("clears=%d", clears));

    // Power-up
    idle(10);
    rst_core_n = 1'b1;
    idle(6);
    presetn = 1'b1;
    idle(4);

    // Reads across core resets of at least the minimum length
    reading = 1'b1;
    fork
      begin
        while (reading) begin
          read_count(WALK_COUNT, 0);
          idle($urandom_range(1));
          read_count(DROP_COUNT, 0);
          idle($urandom_range(1));
        end
      end
      begin
        for (int reset_index = 0; reset_index < resets; reset_index++) begin
          set_rates();
          idle($urandom_range(31) == 0 ? $urandom_range(1000, 7000) : $urandom_range(5, 60));
          core_reset(reset_index % 4 != 0, RESET_MIN_NS + 0.001 * $urandom_range(40000));
        end
        reading = 1'b0;
      end
    join
    phase_end("resets", 10 * resets);
    check(window_resets > 0 && window_resets >= resets / 5, "resets: a pclk edge inside the clearing edge's settling window");
    $display("FIGURE window_resets %0d of %0d", window_resets, resets);

    // Short core resets, below the documented minimum, in functional mode only
    if (!test_mode) begin
      reading = 1'b1;
      fork
        begin
          while (reading) begin
            read_count(WALK_COUNT, 0);
            read_count(DROP_COUNT, 0);
          end
        end
        begin
          for (int reset_index = 0; reset_index < 100; reset_index++) begin
            set_rates();
            idle($urandom_range(5, 60));
            core_reset(1'b1, 0.1 + 0.001 * $urandom_range(30000));
          end
          reading = 1'b0;
        end
      join
      phase_end("short_resets", 1000);
    end

    // Clear-status, with DROP_COUNT read at once after it
    clears_ok = 0;
    for (int clear_index = 0; clear_index < clears; clear_index++) begin
      drop_percent = clear_index % 2 == 0 ? 100 : 50;
      idle($urandom_range(5, 40));
      read_count(DROP_COUNT, 0);
      clear_status(error, completed);
      clears_ok += int'(completed && !error);
      repeat (3) begin
        read_count(DROP_COUNT, clear_time);
      end
    end
    phase_end("clears", 4 * clears);
    check(clears_ok == clears, "clears: clear-status completes with OKAY");

    // Clear-status cut by presetn of the minimum length, then DROP_COUNT read at once
    cut_before_core = 0;
    cut_after_core = 0;
    for (int clear_index = 0; clear_index < clears; clear_index++) begin
      drop_percent = clear_index % 2 == 0 ? 100 : 50;
      idle($urandom_range(5, 40));
      read_count(DROP_COUNT, 0);
      clear_time_before = clear_time;
      fork
        begin
          clear_status(error, completed);
        end
        begin
          #(PCLK_NS * $urandom_range(6000) / 1000.0);
          presetn = 1'b0;
          bus_abort = 1'b1;
        end
      join
      #(RESET_MIN_NS + 0.001 * $urandom_range(20000));
      @(posedge pclk);
      #1;
      bus_abort = 1'b0;
      presetn = 1'b1;
      repeat (4) begin
        read_count(DROP_COUNT, 0);
      end
      if (!completed) begin
        cut_before_core += int'(clear_time == clear_time_before);
        cut_after_core += int'(clear_time != clear_time_before);
      end
    end
    phase_end("presetn_cuts", 5 * clears);
    check(cut_before_core > 0 && cut_after_core > 0, "presetn_cuts: before and after the core's clear");
    $display("FIGURE presetn_cuts %0d before and %0d after the core's clear", cut_before_core, cut_after_core);

    // Clear-status cut by a core reset
    for (int clear_index = 0; clear_index < clears; clear_index++) begin
      drop_percent = 100;
      idle($urandom_range(5, 40));
      fork
        begin
          clear_status(error, completed);
        end
        begin
          #(PCLK_NS * $urandom_range(5000) / 1000.0);
          core_reset(clear_index % 2 == 0, RESET_MIN_NS + 0.001 * $urandom_range(20000));
        end
      join
      repeat (4) begin
        read_count(DROP_COUNT, 0);
      end
    end

    phase_end("reset_cuts", 4 * clears);
    $display("FIGURE walk_lag_ns %.3f", walk_age_max);
    $display("FIGURE drop_lag_ns %.3f", drop_age_max);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "counters bench failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "counters bench timed out");
  end

endmodule
