// SRAM stubs for scan shift, since no SRAM is in a chain

module fakeram7_256x256 (
  output [255:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);
  assign rd_out = '0;
endmodule

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
  assign rd_out = '0;
endmodule
