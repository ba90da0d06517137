// Behavioural model of the ASAP7 clock gate, for our own simulations
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // The enable latch is the cell's function
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
