// grk_sync with a settling window, for benches
// The crossings are bounded by a 1 ns maximum delay, so an edge that comes within 1 ns
// of a change at data_in may take the old or the new value. We choose one at random for
// each bit and edge. The bench compiles this file in place of rtl/grk_sync.sv.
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
