// Counter crossing in Gray code
// Counting moves one Gray bit at a time, but the source's reset clears every set bit at
// one edge, and a destination edge inside the settling window can take a mix of old and
// new bits that decodes to any value. We register the decoded count once more and show
// zero while the destination sees the source in reset. source_in_reset comes through a
// two-flop synchroniser of its own, so it is up before a mix can leave the extra register.
module grk_gray_sync #(
  parameter int WIDTH = 16
) (
  input  logic             clk_source,
  input  logic             rst_source_n,
  input  logic [WIDTH-1:0] count_source,
  input  logic             clk_dest,
  input  logic             source_in_reset,
  output logic [WIDTH-1:0] count_dest
);

  logic [WIDTH-1:0] gray_source;
  logic [WIDTH-1:0] gray_dest;
  logic [WIDTH-1:0] count_decoded;
  logic [WIDTH-1:0] count_held;

  // Binary to Gray
  always_ff @(posedge clk_source) begin
    if (!rst_source_n) begin
      gray_source <= '0;
    end else begin
      gray_source <= count_source ^ (count_source >> 1);
    end
  end

  // Each bit through its own synchroniser. The source moves by one per cycle at most, so
  // only one bit is in flight as long as the bus skew stays under one source period.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    grk_sync u_sync (
      .clk      (clk_dest),
      .rst_n    (1'b1),
      .data_in  (gray_source[bit_index]),
      .data_out (gray_dest[bit_index])
    );
  end

  // Gray to binary
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      count_decoded[bit_index] = ^(gray_dest >> bit_index);
    end
  end

  always_ff @(posedge clk_dest) begin
    count_held <= count_decoded;
  end

  // Zero in reset
  assign count_dest = source_in_reset ? '0 : count_held;

endmodule
