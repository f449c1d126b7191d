// Trigger-cell to tower map, 48 entries held in gated flops.
module ctr_tower_map #(
  parameter int SPLIT_CAPABLE = 8
) (
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         write,
  input  logic [5:0]                   index,
  input  logic [17:0]                  write_data,
  input  logic [2:0]                   write_strobe,
  output logic [31:0]                  read_data,
  input  logic [2:0]                   cycle_select,
  output logic [79:0]                  primary_towers,   // cell c at [5c+4:5c]
  output logic [SPLIT_CAPABLE*5-1:0]   second_towers,    // lane l at [5l+4:5l]
  output logic [SPLIT_CAPABLE*2-1:0]   split_codes       // lane l at [2l+1:2l]
);

  logic [4:0] primary [48];
  logic [4:0] second [48];
  logic [1:0] split [48];

  // ENTRIES
  for (genvar entry = 0; entry < 48; entry++) begin : entries
    localparam int LANE = (entry % 16) / 2;
    localparam bit CAPABLE = (entry % 2 == 0) && (LANE < SPLIT_CAPABLE);

    logic       entry_clock;
    logic [4:0] primary_field;

    ctr_clock_gate gate (
      .clock      (clock),
      .reset_n    (reset_n),
      .enable     (write && (index == 6'(entry))),
      .scan_en    (scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        primary_field <= 5'd0;
      end else if (write_strobe[0]) begin
        primary_field <= write_data[4:0];
      end
    end

    assign primary[entry] = primary_field;

    if (CAPABLE) begin : split_fields
      logic [4:0] second_field;
      logic [1:0] split_field;

      always_ff @(posedge entry_clock or negedge reset_n) begin
        if (!reset_n) begin
          second_field <= 5'd0;
          split_field <= 2'd0;
        end else begin
          if (write_strobe[1]) begin
            second_field <= write_data[12:8];
          end
          if (write_strobe[2]) begin
            split_field <= write_data[17:16];
          end
        end
      end

      assign second[entry] = second_field;
      assign split[entry] = split_field;
    end else begin : fixed_fields
      assign second[entry] = 5'd0;
      assign split[entry] = 2'd0;
    end
  end

  // REGISTER READ
  always_comb begin
    read_data = 32'd0;
    for (int entry = 0; entry < 48; entry++) begin
      if (index == 6'(entry)) begin
        read_data = {14'd0, split[entry], 3'd0, second[entry], 3'd0, primary[entry]};
      end
    end
  end

  // SELECTION BY DATA CYCLE
  always_comb begin
    primary_towers = '0;
    second_towers = '0;
    split_codes = '0;
    for (int cycle = 0; cycle < 3; cycle++) begin
      for (int cell_index = 0; cell_index < 16; cell_index++) begin
        primary_towers[5*cell_index +: 5] |= {5{cycle_select[cycle]}} & primary[16*cycle + cell_index];
      end
      for (int lane = 0; lane < SPLIT_CAPABLE; lane++) begin
        second_towers[5*lane +: 5] |= {5{cycle_select[cycle]}} & second[16*cycle + 2*lane];
        split_codes[2*lane +: 2] |= {2{cycle_select[cycle]}} & split[16*cycle + 2*lane];
      end
    end
  end

endmodule
