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

  // BUFFER
  // The buffer is written once a crossing and read in place by the beat count, so its
  // flip-flops are clocked only at the load and not in each of the 16 sending cycles. The first
  // 16 bits go straight to the output register and are not kept.
  logic         buffer_clock;
  logic [239:0] buffer;

  ctr_clock_gate buffer_gate (
    .clock      (clock),
    .reset_n    (reset_n),
    .enable     (load),
    .scan_en    (scan_en),
    .gated_clock(buffer_clock)
  );

  always_ff @(posedge buffer_clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer <= 240'd0;
    end else begin
      buffer <= crossing_towers[255:16];
    end
  end

  // SEND
  // The beat count names the next 16 bits to send. The output register takes 0 after the last
  // beat, so the lane reads 0 whenever it is idle.
  logic       send_clock;
  logic [3:0] beat;

  ctr_clock_gate send_gate (
    .clock      (clock),
    .reset_n    (reset_n),
    .enable     (load | out_valid),
    .scan_en    (scan_en),
    .gated_clock(send_clock)
  );

  always_ff @(posedge send_clock or negedge reset_n) begin
    if (!reset_n) begin
      beat <= 4'd0;
      out_valid <= 1'b0;
      out_data <= 16'd0;
    end else if (load) begin
      beat <= 4'd1;
      out_valid <= 1'b1;
      out_data <= crossing_towers[15:0];
    end else begin
      beat <= beat + 4'd1;
      out_valid <= beat != 4'd0;
      out_data <= 16'({buffer, 16'd0} >> (16 * beat));
    end
  end

endmodule
