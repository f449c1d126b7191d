// Packs a 16-bit tower sum into the 8-bit output float.
module ctr_compress (
  input  logic [15:0] value,
  output logic [7:0]  code
);

  logic [3:0] exponent;
  logic [3:0] mantissa;

  // Mantissa is truncated below the four bits after the leading one
  always_comb begin
    exponent = 4'd0;
    mantissa = value[3:0];
    for (int position = 4; position < 16; position++) begin
      if (value[position]) begin
        exponent = 4'(position - 3);
        mantissa = value[position-1 -: 4];
      end
    end
  end

  assign code = {exponent, mantissa};

endmodule
