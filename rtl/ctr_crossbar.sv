// Grants each bank's three add ports to its first three requests and counts the rest.
module ctr_crossbar #(
  parameter int CONTRIBUTIONS = 24
) (
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic [CONTRIBUTIONS*8-1:0]    contribution_banks,
  input  logic [CONTRIBUTIONS*2-1:0]    contribution_etas,
  input  logic [CONTRIBUTIONS*18-1:0]   contribution_energies,
  output logic [23:0]                   port_valid,          // bank b port p at 3b+p
  output logic [47:0]                   port_etas,
  output logic [431:0]                  port_energies,
  output logic [39:0]                   drop_counts          // bank b at [5b+4:5b]
);

  localparam int LEVELS = $clog2(CONTRIBUTIONS);

  for (genvar bank = 0; bank < 8; bank++) begin : banks
    logic [CONTRIBUTIONS-1:0] requests;

    for (genvar index = 0; index < CONTRIBUTIONS; index++) begin : request_bits
      assign requests[index] = contribution_banks[8*index + bank];
    end

    // PREFIX COUNT
    // Requests at or below each position, as a thermometer saturating at three,
    // built as a parallel prefix to keep the grant logic shallow.
    logic [CONTRIBUTIONS-1:0] at_least_one [LEVELS+1];
    logic [CONTRIBUTIONS-1:0] at_least_two [LEVELS+1];
    logic [CONTRIBUTIONS-1:0] at_least_three [LEVELS+1];

    assign at_least_one[0] = requests;
    assign at_least_two[0] = '0;
    assign at_least_three[0] = '0;

    for (genvar level = 0; level < LEVELS; level++) begin : levels
      localparam int SPAN = 1 << level;

      for (genvar index = 0; index < CONTRIBUTIONS; index++) begin : positions
        if (index >= SPAN) begin : combine
          logic low_one;
          logic low_two;
          logic low_three;
          logic high_one;
          logic high_two;
          logic high_three;

          assign low_one = at_least_one[level][index - SPAN];
          assign low_two = at_least_two[level][index - SPAN];
          assign low_three = at_least_three[level][index - SPAN];
          assign high_one = at_least_one[level][index];
          assign high_two = at_least_two[level][index];
          assign high_three = at_least_three[level][index];

          assign at_least_one[level+1][index] = low_one | high_one;
          assign at_least_two[level+1][index] = low_two | high_two | (low_one & high_one);
          assign at_least_three[level+1][index] = low_three | high_three | (low_two & high_one) | (low_one & high_two);
        end else begin : pass
          assign at_least_one[level+1][index] = at_least_one[level][index];
          assign at_least_two[level+1][index] = at_least_two[level][index];
          assign at_least_three[level+1][index] = at_least_three[level][index];
        end
      end
    end

    // GRANTS
    logic [CONTRIBUTIONS-1:0] before_one;
    logic [CONTRIBUTIONS-1:0] before_two;
    logic [CONTRIBUTIONS-1:0] before_three;
    logic [CONTRIBUTIONS-1:0] grant [3];

    assign before_one = {at_least_one[LEVELS][CONTRIBUTIONS-2:0], 1'b0};
    assign before_two = {at_least_two[LEVELS][CONTRIBUTIONS-2:0], 1'b0};
    assign before_three = {at_least_three[LEVELS][CONTRIBUTIONS-2:0], 1'b0};

    assign grant[0] = requests & ~before_one;
    assign grant[1] = requests & before_one & ~before_two;
    assign grant[2] = requests & before_two & ~before_three;

    // PORT MUXES
    logic [2:0]  valid_next;
    logic [1:0]  eta_next [3];
    logic [17:0] energy_next [3];

    always_comb begin
      for (int port = 0; port < 3; port++) begin
        valid_next[port] = |grant[port];
        eta_next[port] = 2'd0;
        energy_next[port] = 18'd0;
        for (int index = 0; index < CONTRIBUTIONS; index++) begin
          eta_next[port] |= {2{grant[port][index]}} & contribution_etas[2*index +: 2];
          energy_next[port] |= {18{grant[port][index]}} & contribution_energies[18*index +: 18];
        end
      end
    end

    // DROP COUNT
    // The requests are counted in two halves that are registered in S3, and the
    // drop count is formed one cycle later. Only the counters see that extra cycle.
    localparam int LOWER = CONTRIBUTIONS / 2;
    localparam int UPPER = CONTRIBUTIONS - LOWER;

    logic [3:0] lower_count_next;
    logic [3:0] upper_count_next;
    logic [3:0] lower_count;
    logic [3:0] upper_count;
    logic [4:0] request_count;

    always_comb begin
      lower_count_next = 4'd0;
      upper_count_next = 4'd0;
      for (int index = 0; index < LOWER; index++) begin
        lower_count_next = lower_count_next + {3'd0, requests[index]};
      end
      for (int index = 0; index < UPPER; index++) begin
        upper_count_next = upper_count_next + {3'd0, requests[LOWER + index]};
      end
    end

    assign request_count = {1'b0, lower_count} + {1'b0, upper_count};

    // S3 REGISTERS
    // A port's eta and energy are read only while its valid is set. The bank's three pairs are
    // clocked through one gate that opens when the bank has a request, taken from the S2
    // request registers ahead of the grant logic. The valids and counts are clocked in every
    // cycle.
    logic port_clock;

    ctr_clock_gate port_gate (
      .clock      (clock),
      .reset_n    (reset_n),
      .enable     (|requests),
      .scan_en    (scan_en),
      .gated_clock(port_clock)
    );

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        port_valid[3*bank +: 3] <= 3'd0;
        lower_count <= 4'd0;
        upper_count <= 4'd0;
      end else begin
        port_valid[3*bank +: 3] <= valid_next;
        lower_count <= lower_count_next;
        upper_count <= upper_count_next;
      end
    end

    always_ff @(posedge port_clock or negedge reset_n) begin
      if (!reset_n) begin
        port_etas[6*bank +: 6] <= 6'd0;
        port_energies[54*bank +: 54] <= 54'd0;
      end else begin
        port_etas[6*bank +: 6] <= {eta_next[2], eta_next[1], eta_next[0]};
        port_energies[54*bank +: 54] <= {energy_next[2], energy_next[1], energy_next[0]};
      end
    end

    // S4 DROP REGISTER
    // A cycle without a drop would capture zero, so the gate opens on a drop or to clear the
    // last one, and the register holds what an ungated one would.
    logic       drop_clock;
    logic       dropping;
    logic [4:0] drop_next;

    assign dropping = request_count > 5'd3;
    assign drop_next = dropping ? request_count - 5'd3 : 5'd0;

    ctr_clock_gate drop_gate (
      .clock      (clock),
      .reset_n    (reset_n),
      .enable     (dropping | (drop_counts[5*bank +: 5] != 5'd0)),
      .scan_en    (scan_en),
      .gated_clock(drop_clock)
    );

    always_ff @(posedge drop_clock or negedge reset_n) begin
      if (!reset_n) begin
        drop_counts[5*bank +: 5] <= 5'd0;
      end else begin
        drop_counts[5*bank +: 5] <= drop_next;
      end
    end
  end

endmodule
