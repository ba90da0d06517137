// Scan shift bench for a grk_tile or grk_top netlist
`timescale 1ns/10ps

module scan_shift_tb;

  parameter CHAINS = 2;
  parameter CYCLES = 16;
  parameter SEED = 1;

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Nets cut from the scan cone are unknown under Icarus and random under Verilator
  reg noise;
  reg [31:0] noise_word;
  integer state = SEED;
  always @(negedge clk) begin
`ifdef VERILATOR
    noise_word = $random(state);
    noise = noise_word[0];
`else
    noise = 1'bx;
`endif
  end

`ifdef GRK_TOP
  // test_mode bypasses the reset synchronisers
  grk_top dut (
`ifdef SCAN_SHIFT_CONE
    .scan_shift_noise(noise),
`endif
    .clk_core(clk),
    .pclk(clk),
    .rst_core_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .tick_valid(1'b0),
    .tick_data('0)
  );
`else
  grk_tile dut (
`ifdef SCAN_SHIFT_CONE
    .scan_shift_noise(noise),
`endif
    .clk_core(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rec_put(1'b0),
    .rec_tag(1'b0),
    .rec_valid(1'b0),
    .rec_data('0),
    .spot_tag(1'b0),
    .spot_valid(1'b0),
    .spot_data('0)
  );
`endif

  reg [CHAINS-1:0] pattern [0:CYCLES-1];
  reg [1023:0] pattern_file;
  reg [1023:0] trace_file;
  integer trace;
  integer cycle;

  // Sample before the new bit is driven, so that a chain of n flops shows
  // the bit driven n cycles earlier
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_shift_tb: +pattern and +trace are needed");
      $fatal(1);
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: cannot write %0s", trace_file);
      $fatal(1);
    end

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      clk = 1'b0;
      #2;
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
      #3 clk = 1'b1;
      #5;
    end

    $fclose(trace);
    $display("scan_shift_tb: %0d cycles done", CYCLES);
    $finish;
  end

endmodule
