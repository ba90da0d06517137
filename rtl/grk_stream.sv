// Output register of one stream
module grk_stream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [143:0] word,

  output logic         greek_valid,
  output logic [143:0] greek_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      greek_valid <= 1'b0;
    end else begin
      greek_valid <= word_valid;
    end
  end

  grk_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    greek_data <= word;
  end

endmodule
