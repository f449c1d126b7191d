// Crossing control that travels beside the data from S2 to S6.
module ctr_stage_control (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       counted,
  input  logic [1:0] data_cycle,
  input  logic [4:0] crossing,
  output logic       load,             // S4: the next accumulate starts a crossing
  output logic       complete,         // S5: the sums hold a whole crossing
  output logic       write,            // S6: the word goes to the SRAM
  output logic [4:0] write_address
);

  logic       counted_s2;
  logic [1:0] cycle_s2;
  logic [4:0] crossing_s2;
  logic       load_s3;
  logic       complete_s3;
  logic [4:0] crossing_s3;
  logic       complete_s4;
  logic [4:0] crossing_s4;
  logic [4:0] crossing_s5;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      counted_s2 <= 1'b0;
      cycle_s2 <= 2'd0;
      crossing_s2 <= 5'd0;
      load_s3 <= 1'b0;
      complete_s3 <= 1'b0;
      crossing_s3 <= 5'd0;
      load <= 1'b0;
      complete_s4 <= 1'b0;
      crossing_s4 <= 5'd0;
      complete <= 1'b0;
      crossing_s5 <= 5'd0;
      write <= 1'b0;
      write_address <= 5'd0;
    end else begin
      counted_s2 <= counted;
      cycle_s2 <= data_cycle;
      crossing_s2 <= crossing;

      load_s3 <= counted_s2 & (cycle_s2 == 2'd0);
      complete_s3 <= counted_s2 & (cycle_s2 == 2'd2);
      crossing_s3 <= crossing_s2;

      load <= load_s3;
      complete_s4 <= complete_s3;
      crossing_s4 <= crossing_s3;

      complete <= complete_s4;
      crossing_s5 <= crossing_s4;

      write <= complete;
      write_address <= crossing_s5;
    end
  end

endmodule
