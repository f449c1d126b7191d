// Expands a 7-bit trigger-cell float to an 18-bit linear energy.
module ctr_decompress (
  input  logic [6:0]  code,
  output logic [17:0] energy
);

  logic [3:0]  exponent;
  logic [2:0]  mantissa;
  logic [17:0] normal;

  assign exponent = code[6:3];
  assign mantissa = code[2:0];

  assign normal = {14'd0, 1'b1, mantissa} << (exponent - 4'd1);

  assign energy = (exponent == 4'd0) ? {15'd0, mantissa} : normal;

endmodule
