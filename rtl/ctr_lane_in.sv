// Input lane registers, data-cycle framing and lane alignment check.
module ctr_lane_in (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         enable,
  input  logic [7:0]   in_valid,
  input  logic [127:0] in_data,
  output logic [111:0] cell_codes,        // cell 2l+s at [7c+6:7c]
  output logic [7:0]   lane_present,
  output logic         counted,
  output logic [1:0]   data_cycle,
  output logic [2:0]   cycle_select,
  output logic [4:0]   crossing,
  output logic         locked,
  output logic         misaligned_event,
  output logic         framing_event
);

  // S1 REGISTERS
  logic [7:0]   valid_s1;
  logic [111:0] codes_s1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_s1 <= '0;
      codes_s1 <= '0;
    end else begin
      valid_s1 <= in_valid;
      for (int lane = 0; lane < 8; lane++) begin
        codes_s1[14*lane +: 14] <= in_data[16*lane +: 14];
      end
    end
  end

  assign cell_codes = codes_s1;

  // MAJORITY
  logic [3:0] valid_count;
  logic       data;

  always_comb begin
    valid_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      valid_count = valid_count + {3'd0, valid_s1[lane]};
    end
  end

  assign data = valid_count >= 4'd5;

  // FRAMING STATE
  logic       armed;
  logic [2:0] position;                   // data cycles of the pair, 6 = idle expected
  logic       expected_idle;

  assign expected_idle = position == 3'd6;

  always_comb begin
    case (position)
      3'd1, 3'd4: data_cycle = 2'd1;
      3'd2, 3'd5: data_cycle = 2'd2;
      default: data_cycle = 2'd0;
    endcase
  end

  assign cycle_select[0] = data_cycle == 2'd0;
  assign cycle_select[1] = data_cycle == 2'd1;
  assign cycle_select[2] = data_cycle == 2'd2;

  assign counted = enable & data & (locked | armed);

  assign lane_present = {8{counted}} & valid_s1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      locked <= 1'b0;
      armed <= 1'b0;
      position <= 3'd0;
      crossing <= 5'd0;
    end else if (!enable) begin
      locked <= 1'b0;
      armed <= 1'b0;
      position <= 3'd0;
      crossing <= 5'd0;
    end else if (!locked) begin
      if (!data) begin
        armed <= 1'b1;
      end else if (armed) begin
        locked <= 1'b1;
        position <= 3'd1;
      end
    end else if (data) begin
      position <= expected_idle ? 3'd1 : position + 3'd1;
      if (data_cycle == 2'd2) begin
        crossing <= (crossing == 5'd17) ? 5'd0 : crossing + 5'd1;
      end
    end else if (expected_idle) begin
      position <= 3'd0;
    end
  end

  // ERROR EVENTS
  assign framing_event = enable & locked & (data == expected_idle);

  assign misaligned_event = enable & (valid_s1 != {8{data}});

endmodule
