// Splits cell energies into primary and secondary shares and registers S2.
module ctr_split #(
  parameter int SPLIT_CAPABLE = 8,
  parameter int CONTRIBUTIONS = 16 + SPLIT_CAPABLE
) (
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic [287:0]                  energies,              // cell c at [18c+17:18c]
  input  logic [111:0]                  cell_codes,            // cell c at [7c+6:7c]
  input  logic [15:0]                   cell_present,
  input  logic [79:0]                   primary_towers,
  input  logic [SPLIT_CAPABLE*5-1:0]    second_towers,
  input  logic [SPLIT_CAPABLE*2-1:0]    split_codes,
  output logic [CONTRIBUTIONS*8-1:0]    contribution_banks,    // one-hot bank request
  output logic [CONTRIBUTIONS*2-1:0]    contribution_etas,
  output logic [CONTRIBUTIONS*18-1:0]   contribution_energies
);

  logic [CONTRIBUTIONS-1:0]    valid;
  logic [4:0]                  tower [CONTRIBUTIONS];
  logic [17:0]                 share [CONTRIBUTIONS];

  // SHARES
  for (genvar cell_index = 0; cell_index < 16; cell_index++) begin : cells
    localparam int LANE = cell_index / 2;
    localparam bit CAPABLE = (cell_index % 2 == 0) && (LANE < SPLIT_CAPABLE);

    logic [17:0] energy;

    assign energy = energies[18*cell_index +: 18];

    assign valid[cell_index] = cell_present[cell_index];
    assign tower[cell_index] = primary_towers[5*cell_index +: 5];

    if (CAPABLE) begin : split_cell
      logic [1:0]  code;
      logic [17:0] primary_share;
      logic [17:0] secondary_share;
      logic [17:0] quarter;
      logic [17:0] half;
      logic [17:0] half_up;
      logic [17:0] three_quarter;

      // Shares without a long carry chain. Above exponent 2 the two low bits of the
      // energy are 0, so three quarters is 3 (8 + m) shifted. Below, the energy is
      // under 32 and a 5-bit subtraction is enough.
      logic [3:0]  exponent;
      logic [3:0]  mantissa_full;
      logic [5:0]  triple;
      logic [17:0] triple_shifted;
      logic [4:0]  small_three_quarter;

      assign exponent = cell_codes[7*cell_index + 3 +: 4];
      assign mantissa_full = {1'b1, cell_codes[7*cell_index +: 3]};
      assign triple = {1'b0, mantissa_full, 1'b0} + {2'd0, mantissa_full};
      assign triple_shifted = {12'd0, triple} << (exponent - 4'd3);
      assign small_three_quarter = energy[4:0] - quarter[4:0];

      assign quarter = energy >> 2;
      assign half = energy >> 1;
      assign half_up = {half[17:4], half[3:0] + {3'd0, energy[0]}};
      assign three_quarter = (exponent >= 4'd3) ? triple_shifted : {13'd0, small_three_quarter};

      assign code = split_codes[2*LANE +: 2];

      always_comb begin
        case (code)
          2'd1: primary_share = three_quarter;
          2'd2: primary_share = half_up;
          2'd3: primary_share = quarter;
          default: primary_share = energy;
        endcase
      end

      always_comb begin
        case (code)
          2'd1: secondary_share = quarter;
          2'd2: secondary_share = half;
          default: secondary_share = three_quarter;
        endcase
      end

      assign share[cell_index] = primary_share;
      assign share[16 + LANE] = secondary_share;

      assign valid[16 + LANE] = cell_present[cell_index] & (code != 2'd0);
      assign tower[16 + LANE] = second_towers[5*LANE +: 5];
    end else begin : whole_cell
      assign share[cell_index] = energy;
    end
  end

  // S2 REGISTERS
  // A contribution's eta and energy are read only while its bank request is set. Each lane's
  // two cells and its secondary share are clocked through one gate that opens when the lane is
  // present. The two cells of a lane are present together. The requests are clocked in every
  // cycle.
  logic [CONTRIBUTIONS-1:0] share_clocks;

  for (genvar lane = 0; lane < 8; lane++) begin : lane_gates
    logic lane_clock;

    ctr_clock_gate share_gate (
      .clock      (clock),
      .reset_n    (reset_n),
      .enable     (cell_present[2*lane]),
      .scan_en    (scan_en),
      .gated_clock(lane_clock)
    );

    assign share_clocks[2*lane] = lane_clock;
    assign share_clocks[2*lane+1] = lane_clock;

    if (lane < SPLIT_CAPABLE) begin : second_clock
      assign share_clocks[16 + lane] = lane_clock;
    end
  end

  for (genvar index = 0; index < CONTRIBUTIONS; index++) begin : contributions
    logic [2:0] bank;
    logic [7:0] request;

    assign bank = tower[index][2:0] + {1'b0, tower[index][4:3]};
    assign request = {8{valid[index]}} & (8'd1 << bank);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        contribution_banks[8*index +: 8] <= 8'd0;
      end else begin
        contribution_banks[8*index +: 8] <= request;
      end
    end

    always_ff @(posedge share_clocks[index] or negedge reset_n) begin
      if (!reset_n) begin
        contribution_etas[2*index +: 2] <= 2'd0;
        contribution_energies[18*index +: 18] <= 18'd0;
      end else begin
        contribution_etas[2*index +: 2] <= tower[index][4:3];
        contribution_energies[18*index +: 18] <= share[index];
      end
    end
  end

endmodule
