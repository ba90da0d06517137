// grk_sync with a settling window, for benches
module grk_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  localparam realtime WINDOW_NS = 1.0;

  logic    stage1;
  logic    stage2;
  logic    value_before;
  logic    value_now;
  realtime change_time = -1.0e6;

  always @(data_in) begin
    value_before = value_now;
    value_now = data_in;
    change_time = $realtime;
  end

  // An edge within 1 ns of a change takes the old or the new value at random, as the
  // crossings' maximum delay allows.
  function automatic logic sample();
    if ($realtime - change_time < WINDOW_NS && value_before !== data_in) begin
      return ($urandom_range(1) == 1) ? data_in : value_before;
    end
    return data_in;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= sample();
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
