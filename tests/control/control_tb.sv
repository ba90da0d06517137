// Unit bench for grk_control with a simple core-side responder
module control_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] WALK_COUNT = 12'h008;
  localparam logic [11:0] DROP_COUNT = 12'h00C;
  localparam logic [11:0] INDEX = 12'h010;
  localparam logic [11:0] COMMAND = 12'h014;
  localparam logic [11:0] RECORD0 = 12'h020;
  localparam logic [11:0] READBACK0 = 12'h040;

  localparam int STATUS_WALK_BUSY = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_OVERFLOW = 2;
  localparam int STATUS_BUSY = 3;

  // Clocks, with the core edges kept off the pclk edges
  logic pclk = 1'b0;
  logic clk_core = 1'b0;

  always #5 pclk = !pclk;

  initial begin
    #0.25;
    forever #0.5 clk_core = !clk_core;
  end

  // Device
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
  logic [255:0] cmd_read_data;
  logic         walk_busy = 1'b0;
  logic         queue_overflow = 1'b0;
  logic [15:0]  walk_count;
  logic [15:0]  drop_count;

  grk_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .walk_enable    (walk_enable),
    .apb_in_reset   (apb_in_reset),
    .cmd_valid      (cmd_valid),
    .cmd_code       (cmd_code),
    .cmd_index      (cmd_index),
    .cmd_record     (cmd_record),
    .cmd_done       (cmd_done),
    .cmd_read_data  (cmd_read_data),
    .walk_busy      (walk_busy),
    .queue_overflow (queue_overflow),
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

  // Core-side responder. It answers each command after response_delay cycles and keeps a
  // table of records, so loads, read-backs and clears can be checked end to end.
  logic [255:0] table_q [int];
  int           response_delay = 300;
  logic         responding;
  int           timer;
  logic [2:0]   seen_code;
  logic [10:0]  seen_index;
  logic [255:0] seen_record;
  int           commands_started = 0;
  int           commands_done = 0;
  int           stability_errors = 0;
  int           accept_errors = 0;
  int           presetn_low_cycles = 0;
  logic         valid_before = 1'b0;
  logic         in_reset_before = 1'b0;
  logic         clear_drop;
  realtime      done_time = 0;

  function automatic logic [255:0] table_read(input int index);
    return table_q.exists(index) ? table_q[index] : '0;
  endfunction

  always @(posedge clk_core) begin
    presetn_low_cycles <= presetn ? 0 : presetn_low_cycles + 1;
    valid_before <= cmd_valid;
    in_reset_before <= apb_in_reset;

    // No command may open while the APB side is seen in reset
    if (cmd_valid && !valid_before && (in_reset_before || presetn_low_cycles > 6)) begin
      accept_errors <= accept_errors + 1;
    end

    if (!core_rst_n) begin
      responding <= 1'b0;
      cmd_done <= 1'b0;
      clear_drop <= 1'b0;
      cmd_read_data <= '0;
    end else begin
      cmd_done <= 1'b0;
      clear_drop <= 1'b0;

      if (cmd_valid && !responding && !cmd_done) begin
        responding <= 1'b1;
        timer <= response_delay;
        seen_code <= cmd_code;
        seen_index <= cmd_index;
        seen_record <= cmd_record;
        cmd_read_data <= {8{32'h5A5A_0000 | 32'(cmd_code)}};
        commands_started <= commands_started + 1;
      end else if (responding) begin
        if (!cmd_valid || cmd_code != seen_code || cmd_index != seen_index || cmd_record != seen_record) begin
          stability_errors <= stability_errors + 1;
        end

        if (timer == 0) begin
          responding <= 1'b0;
          cmd_done <= 1'b1;
          commands_done <= commands_done + 1;
          done_time <= $realtime;

          case (seen_code)
            grk_pkg::CMD_LOAD: table_q[int'(seen_index)] = seen_record;
            grk_pkg::CMD_READ: cmd_read_data <= table_read(int'(seen_index));
            grk_pkg::CMD_CLEAR: table_q.delete();
            grk_pkg::CMD_CLEAR_STATUS: clear_drop <= 1'b1;
            default: stability_errors <= stability_errors + 1;
          endcase
        end else begin
          timer <= timer - 1;
        end
      end
    end
  end

  // Core counters
  logic        count_run = 1'b0;
  logic        drop_preload = 1'b0;
  int          walk_timer = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      walk_count <= '0;
      drop_count <= '0;
      walk_timer <= 0;
    end else begin
      if (clear_drop) begin
        drop_count <= '0;
      end else if (drop_preload) begin
        drop_count <= 16'hFFC0;
      end else if (count_run) begin
        drop_count <= drop_count + 16'd1;
      end

      if (count_run) begin
        walk_timer <= walk_timer == 36 ? 0 : walk_timer + 1;
        if (walk_timer == 36) begin
          walk_count <= walk_count + 16'd1;
        end
      end
    end
  end

  // The pclk copies of the counters must only move forward and trail the core by a few
  // pclk cycles.
  logic        gray_check = 1'b0;
  logic [15:0] walk_previous;
  logic [15:0] drop_previous;
  int          gray_errors = 0;
  int          gray_samples = 0;

  always @(posedge pclk) begin
    if (gray_check) begin
      gray_samples <= gray_samples + 1;
      if (16'(dut.walk_count_pclk - walk_previous) > 16'd2 || 16'(walk_count - dut.walk_count_pclk) > 16'd2) begin
        gray_errors <= gray_errors + 1;
      end
      if (16'(dut.drop_count_pclk - drop_previous) > 16'd40 || 16'(drop_count - dut.drop_count_pclk) > 16'd40) begin
        gray_errors <= gray_errors + 1;
      end
    end
    walk_previous <= dut.walk_count_pclk;
    drop_previous <= dut.drop_count_pclk;
  end

  // APB master, called and returning 1 ns after a pclk edge
  logic bus_abort = 1'b0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output logic error, output int waits);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (!apb_pready && !bus_abort) begin
      waits++;
      @(negedge pclk);
    end
    read_value = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [31:0] last_read;
  logic        last_error;
  int          last_waits;

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data, last_read, last_error, last_waits);
  endtask

  task automatic read_word(input logic [11:0] address);
    apb_access(1'b0, address, 32'h0, last_read, last_error, last_waits);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  function automatic logic [255:0] pattern(input logic [31:0] seed);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = seed ^ (32'h0101_0101 * (word + 1));
    end
    return value;
  endfunction

  task automatic stage_record(input logic [255:0] record);
    for (int word = 0; word < 8; word++) begin
      write_word(RECORD0 + 12'(4 * word), record[32*word +: 32]);
    end
  endtask

  task automatic run_command(input logic [10:0] index, input logic [2:0] code);
    write_word(INDEX, 32'(index));
    write_word(COMMAND, 32'(code));
  endtask

  // CTRL, INDEX, RECORD0 to RECORD7 and READBACK0 to READBACK7
  task automatic snapshot(output logic [575:0] registers);
    read_word(CTRL);
    registers[31:0] = last_read;
    read_word(INDEX);
    registers[63:32] = last_read;
    for (int word = 0; word < 16; word++) begin
      read_word(RECORD0 + 12'(4 * word));
      registers[64 + 32*word +: 32] = last_read;
    end
  endtask

  task automatic check_readback(input logic [255:0] expected, input string name);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      read_word(READBACK0 + 12'(4 * word));
      value[32*word +: 32] = last_read;
    end
    check(value == expected, name);
  endtask

  // Scenarios
  logic [255:0] record_a;
  logic [255:0] record_b;
  logic [255:0] record_c;
  int           started_before;
  int           done_before;
  logic [15:0]  previous_walk;
  logic [15:0]  previous_drop;
  logic         monotonic;
  logic [31:0]  unknown_codes [6] = '{32'h0, 32'h5, 32'h6, 32'h7, 32'h8, 32'hFFFF_FFF8};
  logic [31:0]  record0_before;
  logic [11:0]  ignored_offsets [11] = '{STATUS, WALK_COUNT, DROP_COUNT, 12'h018, 12'h01C, READBACK0, 12'h05C,
                                         12'h060, 12'h07C, 12'h400, 12'hFFC};
  logic [11:0]  unmapped_offsets [8] = '{12'h018, 12'h01C, 12'h060, 12'h07C, 12'h100, 12'h400, 12'h800, 12'hFFC};
  logic         ignored_ok;
  logic         unmapped_ok;
  logic [575:0] registers_before;
  logic [575:0] registers_after;
  logic [31:0]  index_before;
  logic         close;
  logic         wrapped;
  realtime      write_done_time;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    record_a = pattern(32'h1234_5678);
    record_b = pattern(32'h0BAD_F00D);
    record_c = pattern(32'h7777_0001);

    // Power-up with both resets, the core released first
    idle(10);
    rst_core_n = 1'b1;
    idle(6);

    // First access in the cycle that presetn rises
    presetn = 1'b1;
    read_word(STATUS);
    check(!last_error && last_read == 32'h0, "first read after presetn");
    check(last_waits > 0, "first read after presetn waits for the APB reset to end");

    // Register read and write, no wait states
    write_word(CTRL, 32'h1);
    check(!last_error && last_waits == 0, "CTRL write");
    read_word(CTRL);
    check(!last_error && last_waits == 0 && last_read == 32'h1, "CTRL read");
    idle(1);
    check(walk_enable, "walk enable reaches clk_core");
    write_word(CTRL, 32'hFFFF_FFFE);
    read_word(CTRL);
    check(last_read == 32'h0, "CTRL holds bit 0 only");
    idle(1);
    check(!walk_enable, "walk enable clears in clk_core");
    write_word(CTRL, 32'h1);

    write_word(INDEX, 32'hFFFF_FFFF);
    read_word(INDEX);
    check(!last_error && last_waits == 0 && last_read == 32'h7FF, "INDEX holds 11 bits");
    check(cmd_index == 11'h7FF, "INDEX drives cmd_index");

    stage_record(record_a);
    check(cmd_record == record_a, "RECORD words drive cmd_record");
    for (int word = 0; word < 8; word++) begin
      read_word(RECORD0 + 12'(4 * word));
      check(!last_error && last_waits == 0 && last_read == record_a[32*word +: 32], "RECORD read");
    end

    write_word(RECORD0 + 12'h00C, 32'hCAFE_0003);
    read_word(RECORD0 + 12'h00C);
    check(last_read == 32'hCAFE_0003, "back-to-back write and read");
    write_word(RECORD0 + 12'h00C, record_a[127:96]);

    read_word(COMMAND);
    check(!last_error && last_read == 32'h0, "COMMAND reads zero");

    // Load
    started_before = commands_started;
    done_before = commands_done;
    stage_record(record_a);
    run_command(11'd5, grk_pkg::CMD_LOAD);
    check(!last_error, "load completes with OKAY");
    check(last_waits >= 30 && last_waits < 45, "load holds PREADY until the core is done");
    check(commands_started == started_before + 1 && commands_done == done_before + 1, "load runs once");
    check(seen_code == grk_pkg::CMD_LOAD && seen_index == 11'd5 && seen_record == record_a, "load carries code, index and record");
    check(table_read(5) == record_a, "load writes the table");
    idle(5);
    read_word(STATUS);
    check(last_read[STATUS_BUSY] == 1'b0, "command busy clears");

    // Read-back
    stage_record(record_b);
    run_command(11'd1234, grk_pkg::CMD_LOAD);
    check(!last_error, "second load");
    run_command(11'd5, grk_pkg::CMD_READ);
    check(!last_error && last_waits >= 30, "read-back completes after the core");
    check_readback(record_a, "read-back of option 5");
    run_command(11'd1234, grk_pkg::CMD_READ);
    check_readback(record_b, "read-back of option 1234");
    run_command(11'd9, grk_pkg::CMD_LOAD);
    check_readback(record_b, "READBACK kept by a load");

    // Read-only and unmapped offsets
    snapshot(registers_before);
    ignored_ok = 1'b1;
    foreach (ignored_offsets[offset_index]) begin
      write_word(ignored_offsets[offset_index], 32'hFFFF_FFFF);
      ignored_ok &= !last_error && last_waits == 0;
      write_word(ignored_offsets[offset_index], 32'h0);
      ignored_ok &= !last_error && last_waits == 0;
    end
    check(ignored_ok, "writes to read-only and unmapped offsets complete with OKAY");
    snapshot(registers_after);
    check(registers_after == registers_before, "writes to read-only and unmapped offsets change nothing");
    unmapped_ok = 1'b1;
    foreach (unmapped_offsets[offset_index]) begin
      read_word(unmapped_offsets[offset_index]);
      unmapped_ok &= !last_error && last_waits == 0 && last_read == 32'h0;
    end
    check(unmapped_ok, "unmapped offsets read zero");

    // Clear table and clear status
    run_command(11'd0, grk_pkg::CMD_CLEAR);
    check(!last_error && seen_code == grk_pkg::CMD_CLEAR, "clear table");
    run_command(11'd5, grk_pkg::CMD_READ);
    check_readback('0, "read-back after clear");

    count_run = 1'b1;
    idle(20);
    count_run = 1'b0;
    idle(4);
    read_word(DROP_COUNT);
    check(last_read != 32'h0, "drop counter runs");
    write_word(COMMAND, 32'(grk_pkg::CMD_CLEAR_STATUS));
    check(!last_error && seen_code == grk_pkg::CMD_CLEAR_STATUS, "clear status");
    idle(4);
    read_word(DROP_COUNT);
    check(last_read == 32'h0, "clear status clears the drop counter");

    // Unknown codes
    started_before = commands_started;
    // Only bits 2:0 carry the code, so 8 and 0xFFFFFFF8 are unknown while 9 is a load
    foreach (unknown_codes[code_index]) begin
      write_word(COMMAND, unknown_codes[code_index]);
      check(last_error && last_waits == 0, "unknown code completes at once with PSLVERR");
    end
    idle(20);
    check(commands_started == started_before, "unknown code opens no command");

    // Status bits
    walk_busy = 1'b1;
    idle(3);
    read_word(STATUS);
    check(last_read[STATUS_WALK_BUSY] && !last_read[STATUS_OVERFLOW], "walk busy in STATUS");
    queue_overflow = 1'b1;
    walk_busy = 1'b0;
    idle(3);
    read_word(STATUS);
    check(!last_read[STATUS_WALK_BUSY] && last_read[STATUS_OVERFLOW], "overflow in STATUS");
    queue_overflow = 1'b0;

    // Gray counters, with the drop counter moving every core cycle through its wrap
    @(posedge clk_core);
    drop_preload = 1'b1;
    @(posedge clk_core);
    drop_preload = 1'b0;
    count_run = 1'b1;
    idle(4);
    gray_check = 1'b1;
    read_word(WALK_COUNT);
    previous_walk = last_read[15:0];
    read_word(DROP_COUNT);
    previous_drop = last_read[15:0];
    monotonic = 1'b1;
    close = 1'b1;
    wrapped = 1'b0;
    for (int sample = 0; sample < 40; sample++) begin
      read_word(DROP_COUNT);
      monotonic &= 16'(last_read[15:0] - previous_drop) < 16'd64 && last_read[31:16] == 16'h0;
      wrapped |= last_read[15:0] < previous_drop;
      close &= 16'(drop_count - last_read[15:0]) < 16'd64;
      previous_drop = last_read[15:0];
      read_word(WALK_COUNT);
      monotonic &= 16'(last_read[15:0] - previous_walk) < 16'd4 && last_read[31:16] == 16'h0;
      close &= 16'(walk_count - last_read[15:0]) < 16'd4;
      previous_walk = last_read[15:0];
    end
    check(monotonic, "counters read through APB only move forward");
    check(close, "counters read through APB trail the core closely");
    check(wrapped, "drop counter wrapped during the run");
    gray_check = 1'b0;
    check(gray_samples > 100 && gray_errors == 0, "Gray crossing on every pclk cycle");
    count_run = 1'b0;
    idle(4);
    read_word(DROP_COUNT);
    check(last_read[15:0] == drop_count, "drop counter settles to the core value");
    read_word(WALK_COUNT);
    check(last_read[15:0] == walk_count && walk_count > 16'd20, "walk counter settles to the core value");

    // Commands and staged writes while the core is in reset
    read_word(RECORD0);
    record0_before = last_read;
    read_word(INDEX);
    index_before = last_read;
    rst_core_n = 1'b0;
    idle(5);
    started_before = commands_started;
    read_word(STATUS);
    check(!last_error && last_read[STATUS_CORE_RESET], "STATUS shows the core in reset");
    write_word(COMMAND, 32'(grk_pkg::CMD_LOAD));
    check(last_error && last_waits == 0, "command in core reset gets PSLVERR at once");
    write_word(RECORD0, 32'h0BAD_0BAD);
    check(!last_error && last_waits == 0, "RECORD write in core reset completes");
    read_word(RECORD0);
    check(!last_error && last_read == 32'h0BAD_0BAD, "RECORD written in core reset");
    write_word(RECORD0, record0_before);
    write_word(INDEX, 32'h3);
    check(!last_error && last_waits == 0, "INDEX write in core reset completes");
    read_word(INDEX);
    check(last_read == 32'h3, "INDEX written in core reset");
    write_word(INDEX, index_before);
    write_word(CTRL, 32'h1);
    check(!last_error, "CTRL write in core reset completes");
    idle(3);

    // First command in the cycle that rst_core_n rises, still seen in reset by pclk
    rst_core_n = 1'b1;
    write_word(COMMAND, 32'(grk_pkg::CMD_LOAD));
    check(last_error && last_waits == 0, "command as the core leaves reset gets PSLVERR");
    check(commands_started == started_before, "no command opens in core reset");
    idle(4);
    response_delay = 100;
    run_command(11'd3, grk_pkg::CMD_LOAD);
    check(!last_error && commands_started == started_before + 1, "command after core reset");

    // Core reset while a command is open
    response_delay = 400;
    done_before = commands_done;
    fork
      begin
        run_command(11'd4, grk_pkg::CMD_LOAD);
      end
      begin
        wait (cmd_valid);
        idle(5);
        rst_core_n = 1'b0;
        idle(8);
        rst_core_n = 1'b1;
      end
    join
    check(last_error, "core reset ends an open command with PSLVERR");
    check(last_waits < 30, "core reset ends the transfer early");
    check(!dut.request && !cmd_valid, "core reset drops the request");
    check(commands_done == done_before, "core reset cancels the command");
    idle(6);
    response_delay = 100;
    run_command(11'd4, grk_pkg::CMD_LOAD);
    check(!last_error && commands_done == done_before + 1, "command after a core reset in mid-command");

    // presetn while a command is open, then a staged write at once
    response_delay = 400;
    done_before = commands_done;
    stage_record(record_c);
    write_word(CTRL, 32'h1);
    fork
      begin
        run_command(11'd7, grk_pkg::CMD_LOAD);
      end
      begin
        wait (cmd_valid);
        idle(3);
        presetn = 1'b0;
        bus_abort = 1'b1;
        idle(8);
      end
    join
    bus_abort = 1'b0;
    presetn = 1'b1;
    read_word(STATUS);
    check(!last_error && last_read[STATUS_BUSY], "STATUS shows the core busy after presetn");
    write_word(RECORD0, 32'hFACE_0000);
    write_done_time = $realtime;
    check(!last_error && last_waits > 10, "staged write held off after presetn");
    check(commands_done == done_before + 1 && write_done_time > done_time, "core finishes the command before the write lands");
    check(table_read(7) == record_c, "core finishes with the staged record");
    read_word(RECORD0);
    check(last_read == 32'hFACE_0000, "held write lands");
    read_word(CTRL);
    check(last_read == 32'h0, "presetn clears CTRL");
    idle(1);
    check(!walk_enable, "presetn clears walk enable in clk_core");
    write_word(RECORD0, record_c[31:0]);
    check(!last_error && last_waits == 0, "no hold-off once the core is idle");
    run_command(11'd7, grk_pkg::CMD_READ);
    check(!last_error, "command after presetn");
    check_readback(record_c, "read-back after presetn");

    // presetn while a command is open, then a command at once
    response_delay = 400;
    done_before = commands_done;
    fork
      begin
        run_command(11'd7, grk_pkg::CMD_LOAD);
      end
      begin
        wait (cmd_valid);
        idle(3);
        presetn = 1'b0;
        bus_abort = 1'b1;
        idle(8);
      end
    join
    bus_abort = 1'b0;
    presetn = 1'b1;
    write_word(COMMAND, 32'(grk_pkg::CMD_READ));
    check(!last_error && last_waits > 10, "command held off after presetn");
    check(commands_done == done_before + 2, "both commands run to the end");
    check_readback(record_c, "held command reads the record");

    // presetn just after the request rises, so both reach clk_core on the same edge
    idle(2);
    started_before = commands_started;
    response_delay = 100;
    fork
      begin
        run_command(11'd7, grk_pkg::CMD_LOAD);
      end
      begin
        wait (dut.request);
        #0.1;
        presetn = 1'b0;
        bus_abort = 1'b1;
        idle(8);
      end
    join
    bus_abort = 1'b0;
    presetn = 1'b1;
    idle(40);
    check(commands_started == started_before, "request cut by presetn opens no command");
    run_command(11'd7, grk_pkg::CMD_READ);
    check(!last_error && commands_started == started_before + 1, "command after a cut request");

    check(stability_errors == 0, "command inputs stable while cmd_valid");
    check(accept_errors == 0, "no command opens while presetn is low");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "control unit bench failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "control unit bench timed out");
  end

endmodule
