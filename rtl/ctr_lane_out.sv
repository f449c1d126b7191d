// Output lane buffer that sends one crossing in 16 cycles.
module ctr_lane_out (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [255:0] crossing_towers,
  output logic         out_valid,
  output logic [15:0]  out_data
);

  logic         buffer_clock;
  logic [255:0] buffer;
  logic [3:0]   beat;

  ctr_clock_gate buffer_gate (
    .clock      (clock),
    .reset_n    (reset_n),
    .enable     (load | out_valid),
    .scan_en    (scan_en),
    .gated_clock(buffer_clock)
  );

  // Zeros are shifted in behind the towers, so the lane reads 0 whenever it is idle.
  always_ff @(posedge buffer_clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer <= 256'd0;
      beat <= 4'd0;
      out_valid <= 1'b0;
    end else if (load) begin
      buffer <= crossing_towers;
      beat <= 4'd0;
      out_valid <= 1'b1;
    end else begin
      buffer <= {16'd0, buffer[255:16]};
      beat <= beat + 4'd1;
      out_valid <= beat != 4'd15;
    end
  end

  assign out_data = buffer[15:0];

endmodule
