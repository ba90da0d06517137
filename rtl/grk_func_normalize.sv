// Leading-one detect and normalising left shift
module grk_func_normalize (
  input  logic [23:0] value,
  output logic [4:0]  position,
  output logic [21:0] mantissa
);

  // Raw values below 1 count as 1
  logic positive;

  assign positive = ~value[23] & (|value[22:0]);

  // Shift by 16, 8, 4, 2 and 1
  logic [4:0]  zeros;
  logic [22:0] shift16;
  logic [22:0] shift8;
  logic [22:0] shift4;
  logic [22:0] shift2;
  logic [22:0] shift1;

  assign zeros[4] = value[22:7] == '0;
  assign shift16 = zeros[4] ? {value[6:0], 16'b0} : value[22:0];

  assign zeros[3] = shift16[22:15] == '0;
  assign shift8 = zeros[3] ? {shift16[14:0], 8'b0} : shift16;

  assign zeros[2] = shift8[22:19] == '0;
  assign shift4 = zeros[2] ? {shift8[18:0], 4'b0} : shift8;

  assign zeros[1] = shift4[22:21] == '0;
  assign shift2 = zeros[1] ? {shift4[20:0], 2'b0} : shift4;

  assign zeros[0] = ~shift2[22];
  assign shift1 = zeros[0] ? {shift2[21:0], 1'b0} : shift2;

  // Leading one and the bits below it
  assign position = positive ? 5'd22 - zeros : 5'd0;
  assign mantissa = positive ? shift1[21:0] : 22'd0;

endmodule
