// Frame hand-over, readout schedule, tower reorder and compression.
module ctr_readout (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         write_enable,       // S6
  input  logic [4:0]   write_address,
  input  logic [511:0] read_words,         // bank b at [64b+63:64b]
  output logic         parity,
  output logic         read_enable,
  output logic [4:0]   read_address,
  output logic         read_capture,
  output logic [255:0] crossing_towers,    // tower t at [8t+7:8t]
  output logic [5:0]   lane_load,
  output logic         handover,
  output logic         overrun,
  output logic         status_write,
  output logic         status_frame
);

  // HAND-OVER
  logic [5:0] since_accept;               // cycles since the last accepted hand-over, saturating
  logic       accept;

  assign handover = write_enable & (write_address == 5'd17);
  assign accept = handover & (since_accept >= 6'd57);
  assign overrun = handover & ~accept;

  // The counter starts saturated, so the first hand-over after reset is always accepted.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      since_accept <= 6'd63;
      parity <= 1'b0;
      status_write <= 1'b0;
      status_frame <= 1'b0;
    end else begin
      if (accept) begin
        since_accept <= 6'd0;
      end else if (since_accept != 6'd63) begin
        since_accept <= since_accept + 6'd1;
      end
      parity <= parity ^ handover;
      status_write <= status_write ^ write_enable;
      status_frame <= status_frame ^ handover;
    end
  end

  // READ SCHEDULE
  // A frame is read in three groups of six crossings, one group every 21 cycles.
  logic       active;
  logic [4:0] phase;
  logic [1:0] group;
  logic       active_next;
  logic [4:0] phase_next;
  logic [1:0] group_next;

  always_comb begin
    active_next = active;
    phase_next = phase;
    group_next = group;
    if (accept) begin
      active_next = 1'b1;
      phase_next = 5'd0;
      group_next = 2'd0;
    end else if (active) begin
      if (phase == 5'd20) begin
        phase_next = 5'd0;
        group_next = group + 2'd1;
      end else begin
        phase_next = phase + 5'd1;
      end
      if ((group == 2'd2) && (phase == 5'd5)) begin
        active_next = 1'b0;
      end
    end
  end

  logic [5:0] read_lane;
  logic [5:0] capture_lane;
  logic [5:0] crossing_lane;
  logic       crossing_capture;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      phase <= 5'd0;
      group <= 2'd0;
      read_enable <= 1'b0;
      read_address <= 5'd0;
      read_lane <= 6'd0;
      read_capture <= 1'b0;
      capture_lane <= 6'd0;
      crossing_capture <= 1'b0;
      crossing_lane <= 6'd0;
      lane_load <= 6'd0;
    end else begin
      active <= active_next;
      phase <= phase_next;
      group <= group_next;
      read_enable <= active_next & (phase_next < 5'd6);
      if (accept) begin
        read_address <= 5'd0;
      end else if (read_enable) begin
        read_address <= read_address + 5'd1;
      end
      for (int lane = 0; lane < 6; lane++) begin
        read_lane[lane] <= active_next & (phase_next == 5'(lane));
      end

      read_capture <= read_enable;
      capture_lane <= read_lane;

      crossing_capture <= read_capture;
      crossing_lane <= capture_lane;

      lane_load <= crossing_lane;
    end
  end

  // REORDER AND COMPRESS
  // Tower t = 8 eta + phi sits in bank (eta + phi) mod 8 at word bits [16 eta + 15 : 16 eta].
  logic [255:0] towers_next;

  for (genvar tower = 0; tower < 32; tower++) begin : towers
    localparam int ETA = tower / 8;
    localparam int PHI = tower % 8;
    localparam int BANK = (ETA + PHI) % 8;

    ctr_compress compress (
      .value(read_words[64*BANK + 16*ETA +: 16]),
      .code (towers_next[8*tower +: 8])
    );
  end

  // CROSSING REGISTER
  logic crossing_clock;

  ctr_clock_gate crossing_gate (
    .clock      (clock),
    .reset_n    (reset_n),
    .enable     (crossing_capture),
    .scan_en    (scan_en),
    .gated_clock(crossing_clock)
  );

  always_ff @(posedge crossing_clock or negedge reset_n) begin
    if (!reset_n) begin
      crossing_towers <= 256'd0;
    end else begin
      crossing_towers <= towers_next;
    end
  end

endmodule
