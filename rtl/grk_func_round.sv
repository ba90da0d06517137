// Variable right shift, round to nearest even, saturate to 24 bits
module grk_func_round #(
  parameter int WIDTH = 32,
  parameter int AMOUNT_WIDTH = 5
) (
  input  logic [WIDTH-1:0]        value,
  input  logic [AMOUNT_WIDTH-1:0] amount,
  output logic [23:0]             result
);

  // Quotient, round bit and sticky bits
  // We append one zero bit below the value, so the round bit is always the
  // low bit of the shifted word, also for a zero shift.
  logic signed [WIDTH:0] extended;
  logic signed [WIDTH:0] shifted;
  logic [WIDTH:0] below_mask;
  logic round_bit;
  logic sticky;

  assign extended = {value, 1'b0};
  assign shifted = extended >>> amount;
  assign below_mask = ~({(WIDTH + 1){1'b1}} << amount);
  assign round_bit = shifted[0];
  assign sticky = |(extended & below_mask);

  // Ties to even
  logic signed [WIDTH:0] quotient;
  logic round_up;
  logic signed [WIDTH:0] rounded;

  assign quotient = shifted >>> 1;
  assign round_up = round_bit & (sticky | quotient[0]);
  assign rounded = quotient + (WIDTH + 1)'(round_up);

  // Saturation
  logic fits;

  assign fits = rounded[WIDTH:23] == '0 || rounded[WIDTH:23] == '1;
  assign result = fits ? rounded[23:0] : {rounded[WIDTH], {23{~rounded[WIDTH]}}};

endmodule
