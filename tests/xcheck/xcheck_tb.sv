// Four-state check that no control output of grk_top is unknown after reset
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] WALK_COUNT = 12'h008;
  localparam logic [11:0] COMMAND = 12'h014;

  localparam int RESET_PCLK_CYCLES = 8;
  localparam int COMMAND_PCLK_LIMIT = 400;
  localparam int RUN_LIMIT_NS = 6000;
  localparam int REPORT_LIMIT = 12;

  // Clocks, with the core edges kept off the pclk edges
  logic clk_core = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #0.25;
    forever #0.5 clk_core = !clk_core;
  end

  always #5 pclk = !pclk;

  // Every input is known from time zero, with both resets low
  logic         rst_core_n = 1'b0;
  logic         presetn = 1'b0;
  logic         tick_valid = 1'b0;
  logic [63:0]  tick_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;

  logic [3:0]         greek_valid;
  logic [143:0]       greek_data [4];
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;
  logic [16:0]        scan_out;

  grk_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .tick_valid   (tick_valid),
    .tick_data    (tick_data),
    .greek0_valid (greek_valid[0]),
    .greek0_data  (greek_data[0]),
    .greek1_valid (greek_valid[1]),
    .greek1_data  (greek_data[1]),
    .greek2_valid (greek_valid[2]),
    .greek2_data  (greek_data[2]),
    .greek3_valid (greek_valid[3]),
    .greek3_data  (greek_data[3]),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Tile ports, as the top drives and reads them
  // Each bundle holds rec_valid, rec_tag, rec_put, spot_valid, spot_tag, spot_data,
  // res_valid, res_sat and res_data, from the top bit down. We keep the bundles in an
  // unpacked array because Icarus misreads a variable index into a packed one.
  wire [202:0] tile_ports [8];

  assign tile_ports[0] = {dut.u_tile0.rec_valid, dut.u_tile0.rec_tag, dut.u_tile0.rec_put,
                          dut.u_tile0.spot_valid, dut.u_tile0.spot_tag, dut.u_tile0.spot_data,
                          dut.u_tile0.res_valid, dut.u_tile0.res_sat, dut.u_tile0.res_data};

  assign tile_ports[1] = {dut.u_tile1.rec_valid, dut.u_tile1.rec_tag, dut.u_tile1.rec_put,
                          dut.u_tile1.spot_valid, dut.u_tile1.spot_tag, dut.u_tile1.spot_data,
                          dut.u_tile1.res_valid, dut.u_tile1.res_sat, dut.u_tile1.res_data};

  assign tile_ports[2] = {dut.u_tile2.rec_valid, dut.u_tile2.rec_tag, dut.u_tile2.rec_put,
                          dut.u_tile2.spot_valid, dut.u_tile2.spot_tag, dut.u_tile2.spot_data,
                          dut.u_tile2.res_valid, dut.u_tile2.res_sat, dut.u_tile2.res_data};

  assign tile_ports[3] = {dut.u_tile3.rec_valid, dut.u_tile3.rec_tag, dut.u_tile3.rec_put,
                          dut.u_tile3.spot_valid, dut.u_tile3.spot_tag, dut.u_tile3.spot_data,
                          dut.u_tile3.res_valid, dut.u_tile3.res_sat, dut.u_tile3.res_data};

  assign tile_ports[4] = {dut.u_tile4.rec_valid, dut.u_tile4.rec_tag, dut.u_tile4.rec_put,
                          dut.u_tile4.spot_valid, dut.u_tile4.spot_tag, dut.u_tile4.spot_data,
                          dut.u_tile4.res_valid, dut.u_tile4.res_sat, dut.u_tile4.res_data};

  assign tile_ports[5] = {dut.u_tile5.rec_valid, dut.u_tile5.rec_tag, dut.u_tile5.rec_put,
                          dut.u_tile5.spot_valid, dut.u_tile5.spot_tag, dut.u_tile5.spot_data,
                          dut.u_tile5.res_valid, dut.u_tile5.res_sat, dut.u_tile5.res_data};

  assign tile_ports[6] = {dut.u_tile6.rec_valid, dut.u_tile6.rec_tag, dut.u_tile6.rec_put,
                          dut.u_tile6.spot_valid, dut.u_tile6.spot_tag, dut.u_tile6.spot_data,
                          dut.u_tile6.res_valid, dut.u_tile6.res_sat, dut.u_tile6.res_data};

  assign tile_ports[7] = {dut.u_tile7.rec_valid, dut.u_tile7.rec_tag, dut.u_tile7.rec_put,
                          dut.u_tile7.spot_valid, dut.u_tile7.spot_tag, dut.u_tile7.spot_data,
                          dut.u_tile7.res_valid, dut.u_tile7.res_sat, dut.u_tile7.res_data};

  // Findings
  logic  checking = 1'b0;
  real   release_time = 0.0;
  int    unknown_count = 0;
  int    error_count = 0;
  string first_finding = "";

  // We print the first few findings and then the first of each kind, so a flood on
  // one signal does not hide another.
  localparam int GREEK_VALID = 0;
  localparam int GREEK_DATA = 1;
  localparam int SCAN_OUT = 2;
  localparam int TILE_RECORD = 3;
  localparam int TILE_SPOT = 4;
  localparam int TILE_RESULT = 5;
  localparam int PREADY = 6;
  localparam int PSLVERR = 7;
  localparam int PRDATA = 8;

  bit shown [9];

  task automatic note_unknown(input int kind, input string name);
    unknown_count++;
    if (first_finding == "") begin
      first_finding = $sformatf("%s unknown at %0.3f ns", name, $realtime);
    end
    if (unknown_count <= REPORT_LIMIT || !shown[kind]) begin
      $display("UNKNOWN %s at %0.3f ns", name, $realtime);
    end
    shown[kind] = 1'b1;
  endtask

  task automatic note_error(input string message);
    error_count++;
    if (first_finding == "") begin
      first_finding = $sformatf("%s at %0.3f ns", message, $realtime);
    end
    $display("ERROR %s at %0.3f ns", message, $realtime);
  endtask

  // Core-side outputs, sampled mid-cycle
  logic [202:0] port;

  always @(negedge clk_core) begin
    if (checking) begin
      for (int s = 0; s < 4; s++) begin
        if ($isunknown(greek_valid[s])) begin
          note_unknown(GREEK_VALID, $sformatf("greek%0d_valid", s));
        end else if (greek_valid[s] && $isunknown(greek_data[s])) begin
          note_unknown(GREEK_DATA, $sformatf("greek%0d_data (valid high) = %h", s, greek_data[s]));
        end
      end

      if ($isunknown(scan_out)) begin
        note_unknown(SCAN_OUT, $sformatf("scan_out = %b", scan_out));
      end

      for (int t = 0; t < 8; t++) begin
        port = tile_ports[t];

        if ($isunknown(port[202])) begin
          note_unknown(TILE_RECORD, $sformatf("u_tile%0d.rec_valid", t));
        end else if (port[202] && $isunknown(port[201:200])) begin
          note_unknown(TILE_RECORD, $sformatf("u_tile%0d.rec_tag or rec_put (rec_valid high)", t));
        end

        if ($isunknown(port[199])) begin
          note_unknown(TILE_SPOT, $sformatf("u_tile%0d.spot_valid", t));
        end else if (port[199] && $isunknown(port[198:126])) begin
          note_unknown(TILE_SPOT, $sformatf("u_tile%0d.spot_tag or spot_data (spot_valid high)", t));
        end

        if ($isunknown(port[125])) begin
          note_unknown(TILE_RESULT, $sformatf("u_tile%0d.res_valid", t));
        end else if (port[125] && $isunknown(port[124:0])) begin
          note_unknown(TILE_RESULT, $sformatf("u_tile%0d.res_data or res_sat (res_valid high)", t));
        end
      end
    end
  end

  // Output words
  // After a clear no option is loaded, so the walk sends only options 0 and 2,047,
  // each with zero changes and the not-loaded flag.
  int           word_count = 0;
  logic [143:0] expected_word;

  always @(negedge clk_core) begin
    if (checking) begin
      for (int s = 0; s < 4; s++) begin
        if (greek_valid[s] === 1'b1) begin
          word_count++;
          $display("WORD stream %0d option %0d flags %b at %0.3f ns",
                   s, greek_data[s][grk_pkg::OUT_INDEX +: 11], greek_data[s][143:grk_pkg::OUT_SAT], $realtime);
          expected_word = '0;
          expected_word[grk_pkg::OUT_NOT_LOADED] = 1'b1;
          expected_word[grk_pkg::OUT_TAG] = greek_data[s][grk_pkg::OUT_TAG];
          if (s == 0) begin
            expected_word[grk_pkg::OUT_FIRST] = 1'b1;
          end else if (s == 3) begin
            expected_word[grk_pkg::OUT_LAST] = 1'b1;
            expected_word[grk_pkg::OUT_INDEX +: 11] = 11'd2047;
          end
          if ((s == 1 || s == 2) || greek_data[s] !== expected_word) begin
            note_error($sformatf("unexpected word on stream %0d: %h", s, greek_data[s]));
          end
        end
      end
    end
  end

  // APB side, sampled mid-cycle
  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown(apb_pready)) begin
        note_unknown(PREADY, "apb_pready");
      end
      if ($isunknown(apb_pslverr)) begin
        note_unknown(PSLVERR, "apb_pslverr");
      end
    end
  end

  // APB master
  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data);
    int waited;

    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;

    @(posedge pclk);
    apb_penable <= 1'b1;

    waited = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waited < COMMAND_PCLK_LIMIT) begin
      waited++;
      @(posedge pclk);
    end
    read_data = apb_prdata;

    if (apb_pready !== 1'b1) begin
      note_error($sformatf("no PREADY for %s of 0x%03h", write ? "write" : "read", address));
    end else if (apb_pslverr !== 1'b0) begin
      note_error($sformatf("PSLVERR %b on %s of 0x%03h", apb_pslverr, write ? "write" : "read", address));
    end

    if (!write && $isunknown(apb_prdata)) begin
      note_unknown(PRDATA, $sformatf("apb_prdata = %h in read of 0x%03h", apb_prdata, address));
    end

    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;

    apb_transfer(1'b0, address, '0, value);
    $display("READ 0x%03h = %h at %0.3f ns", address, value, $realtime);
    if (!$isunknown(value) && value !== expected) begin
      note_error($sformatf("read of 0x%03h gave %h, expected %h", address, value, expected));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;

    apb_transfer(1'b1, address, value, ignored);
  endtask

  // Ticks
  task automatic send_tick(input logic [1:0] kind, input logic [10:0] index, input logic [23:0] value);
    @(posedge clk_core);
    tick_valid <= 1'b1;
    tick_data <= {kind, 19'd0, index, 8'd0, value};

    @(posedge clk_core);
    tick_valid <= 1'b0;
    tick_data <= '0;
  endtask

  // Scenario
  initial begin
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #2;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    release_time = $realtime;
    $display("RESET released at %0.3f ns", release_time);

    // Tick hold-off and the status synchronisers
    repeat (8) @(posedge pclk);
    apb_read_expect(STATUS, 32'h0);
    apb_read_expect(CTRL, 32'h0);

    // Clear the table so every record is known
    apb_write(COMMAND, {29'd0, grk_pkg::CMD_CLEAR});
    $display("CLEAR done at %0.3f ns", $realtime);

    apb_write(CTRL, 32'h1);
    apb_read_expect(CTRL, 32'h1);

    // Vol ticks of 0.2, 0.3 and 0.1 go first, so their write-backs land before
    // spot-valid and their walk requests merge into the one walk of the spot tick.
    send_tick(grk_pkg::TICK_VOL, 11'd5, 24'd209715);
    repeat (3) @(posedge clk_core);
    send_tick(grk_pkg::TICK_VOL, 11'd700, 24'd314573);
    repeat (3) @(posedge clk_core);
    send_tick(grk_pkg::TICK_VOL, 11'd2046, 24'd104858);
    repeat (100) @(posedge clk_core);

    // Spot of 100.0
    send_tick(grk_pkg::TICK_SPOT, 11'd0, 24'd409600);
    $display("SPOT tick at %0.3f ns", $realtime);

    repeat (1150) @(posedge clk_core);
    apb_read_expect(WALK_COUNT, 32'd1);
    apb_read_expect(STATUS, 32'h0);

    if (word_count != 2) begin
      note_error($sformatf("%0d output words, expected 2", word_count));
    end

    if (unknown_count == 0 && error_count == 0) begin
      $display("XCHECK PASS: no unknown control output in %0.0f ns after reset, %0d words",
               $realtime - release_time, word_count);
    end else begin
      $display("XCHECK FAIL: %0d unknown, %0d other errors, first %s",
               unknown_count, error_count, first_finding);
    end
    $finish;
  end

  initial begin
    #RUN_LIMIT_NS;
    $display("XCHECK FAIL: scenario did not finish in %0d ns", RUN_LIMIT_NS);
    $finish;
  end

endmodule
