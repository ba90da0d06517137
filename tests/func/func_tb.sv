// Unit bench of grk_func_pipe against vectors from gen_vectors.py
module func_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;
  logic op_valid = 1'b0;
  logic op_refresh = 1'b0;
  logic [23:0] spot_value = '0;
  logic [23:0] log_strike = '0;
  logic [23:0] expiry = '0;
  logic [23:0] root_expiry = '0;
  logic [23:0] vol = '0;
  logic [23:0] rate = '0;

  logic spot_done;
  logic [23:0] spot_s;
  logic [23:0] spot_log;
  logic [23:0] spot_inv;
  logic refresh_done;
  logic [23:0] refresh_vol;
  logic [23:0] refresh_rate;
  logic [23:0] refresh_vol_root;
  logic [23:0] refresh_recip;
  logic [23:0] refresh_drift;
  logic [23:0] refresh_disc_strike;

  grk_func_pipe dut (.*);

  always #5 clk = ~clk;

  // Expected outputs of one cycle
  logic expect_spot;
  logic [23:0] expect_s;
  logic [23:0] expect_log;
  logic [23:0] expect_inv;
  logic expect_refresh;
  logic [23:0] expect_vol;
  logic [23:0] expect_rate;
  logic [23:0] expect_vol_root;
  logic [23:0] expect_recip;
  logic [23:0] expect_drift;
  logic [23:0] expect_disc_strike;

  int errors = 0;
  int spot_checked = 0;
  int refresh_checked = 0;

  task automatic compare(string name, int cycle, logic [23:0] seen, logic [23:0] wanted);
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH cycle %0d %s: got %06h expected %06h", cycle, name, seen, wanted);
      end
    end
  endtask

  initial begin
    string vectors_name;
    string expected_name;
    int vectors_file;
    int expected_file;
    int cycle;
    logic reset_line;
    logic valid_line;
    logic refresh_line;
    logic [23:0] fields [6];

    if (!$value$plusargs("vectors=%s", vectors_name)) vectors_name = "vectors.txt";
    if (!$value$plusargs("expected=%s", expected_name)) expected_name = "expected.txt";
    vectors_file = $fopen(vectors_name, "r");
    expected_file = $fopen(expected_name, "r");
    if (vectors_file == 0 || expected_file == 0) begin
      $display("FAIL: cannot open %s or %s", vectors_name, expected_name);
      $fatal(1);
    end

    // Drive each line just after an edge, so the next edge samples it
    @(posedge clk);
    #1;
    cycle = 0;
    while ($fscanf(vectors_file, "%b %b %b %h %h %h %h %h %h\n", reset_line, valid_line,
                   refresh_line, fields[0], fields[1], fields[2], fields[3], fields[4],
                   fields[5]) == 9) begin
      rst_n = reset_line;
      op_valid = valid_line;
      op_refresh = refresh_line;
      spot_value = fields[0];
      log_strike = fields[1];
      expiry = fields[2];
      root_expiry = fields[3];
      vol = fields[4];
      rate = fields[5];

      @(posedge clk);
      #1;

      if ($fscanf(expected_file, "%b %h %h %h %b %h %h %h %h %h %h\n", expect_spot, expect_s,
                  expect_log, expect_inv, expect_refresh, expect_vol, expect_rate,
                  expect_vol_root, expect_recip, expect_drift, expect_disc_strike) != 11) begin
        $display("FAIL: expected file ends at cycle %0d", cycle);
        $fatal(1);
      end

      // Done pulses must match in every cycle
      if (spot_done !== expect_spot) begin
        compare("spot_done", cycle, 24'(spot_done), 24'(expect_spot));
      end else if (expect_spot) begin
        spot_checked++;
        compare("spot_s", cycle, spot_s, expect_s);
        compare("spot_log", cycle, spot_log, expect_log);
        compare("spot_inv", cycle, spot_inv, expect_inv);
      end

      if (refresh_done !== expect_refresh) begin
        compare("refresh_done", cycle, 24'(refresh_done), 24'(expect_refresh));
      end else if (expect_refresh) begin
        refresh_checked++;
        compare("refresh_vol", cycle, refresh_vol, expect_vol);
        compare("refresh_rate", cycle, refresh_rate, expect_rate);
        compare("refresh_vol_root", cycle, refresh_vol_root, expect_vol_root);
        compare("refresh_recip", cycle, refresh_recip, expect_recip);
        compare("refresh_drift", cycle, refresh_drift, expect_drift);
        compare("refresh_disc_strike", cycle, refresh_disc_strike, expect_disc_strike);
      end
      cycle++;
    end

    $display("func_tb: %0d cycles, %0d spot and %0d refresh results checked, %0d errors",
             cycle, spot_checked, refresh_checked, errors);
    if (errors != 0 || spot_checked == 0 || refresh_checked == 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
