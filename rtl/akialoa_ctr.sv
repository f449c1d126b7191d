// Coarse-tower summing and eta-phi reorder block of the trigger front-end serializer.
module akialoa_ctr #(
  parameter int SPLIT_CAPABLE = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [7:0]   in_valid,
  input  logic [127:0] in_data,
  output logic [5:0]   out_valid,
  output logic [95:0]  out_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  output logic         status_running,
  output logic         status_error,
  output logic         status_frame,
  output logic         status_write,
  output logic         irq_conflict
);

  localparam int CONTRIBUTIONS = 16 + SPLIT_CAPABLE;

  // The chains are stitched after placement.
  assign scan_out = 12'd0;

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;

  ctr_reset_sync core_reset_sync (
    .clock      (core_clk),
    .reset_in_n (core_rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(core_reset_n)
  );

  ctr_reset_sync apb_reset_sync (
    .clock      (apb_clk),
    .reset_in_n (apb_rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(apb_reset_n)
  );

  // REGISTERS
  logic        enable;
  logic        map_write;
  logic [5:0]  map_index;
  logic [17:0] map_write_data;
  logic [2:0]  map_write_strobe;
  logic [31:0] map_read_data;
  logic        parity;
  logic        misaligned_event;
  logic        framing_event;
  logic        handover;
  logic        overrun;
  logic [39:0] drop_counts;

  ctr_apb_regs #(
    .SPLIT_CAPABLE(SPLIT_CAPABLE)
  ) registers (
    .apb_clk         (apb_clk),
    .apb_reset_n     (apb_reset_n),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq_conflict    (irq_conflict),
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .map_write       (map_write),
    .map_index       (map_index),
    .map_write_data  (map_write_data),
    .map_write_strobe(map_write_strobe),
    .map_read_data   (map_read_data),
    .running         (status_running),
    .parity          (parity),
    .misaligned_event(misaligned_event),
    .framing_event   (framing_event),
    .handover_event  (handover),
    .overrun_event   (overrun),
    .drop_counts     (drop_counts),
    .status_error    (status_error)
  );

  // S1 INPUT AND FRAMING
  logic [111:0] cell_codes;
  logic [7:0]   lane_present;
  logic         counted;
  logic [1:0]   data_cycle;
  logic [2:0]   cycle_select;
  logic [4:0]   crossing;

  ctr_lane_in lane_in (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .enable          (enable),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .cell_codes      (cell_codes),
    .lane_present    (lane_present),
    .counted         (counted),
    .data_cycle      (data_cycle),
    .cycle_select    (cycle_select),
    .crossing        (crossing),
    .locked          (status_running),
    .misaligned_event(misaligned_event),
    .framing_event   (framing_event)
  );

  // DECOMPRESSION
  logic [287:0] energies;
  logic [15:0]  cell_present;

  for (genvar cell_index = 0; cell_index < 16; cell_index++) begin : decompressors
    ctr_decompress decompress (
      .code  (cell_codes[7*cell_index +: 7]),
      .energy(energies[18*cell_index +: 18])
    );

    assign cell_present[cell_index] = lane_present[cell_index / 2];
  end

  // MAP
  logic [79:0]                primary_towers;
  logic [SPLIT_CAPABLE*5-1:0] second_towers;
  logic [SPLIT_CAPABLE*2-1:0] split_codes;

  ctr_tower_map #(
    .SPLIT_CAPABLE(SPLIT_CAPABLE)
  ) tower_map (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .write         (map_write),
    .index         (map_index),
    .write_data    (map_write_data),
    .write_strobe  (map_write_strobe),
    .read_data     (map_read_data),
    .cycle_select  (cycle_select),
    .primary_towers(primary_towers),
    .second_towers (second_towers),
    .split_codes   (split_codes)
  );

  // S2 CONTRIBUTIONS
  logic [CONTRIBUTIONS*8-1:0]  contribution_banks;
  logic [CONTRIBUTIONS*2-1:0]  contribution_etas;
  logic [CONTRIBUTIONS*18-1:0] contribution_energies;

  ctr_split #(
    .SPLIT_CAPABLE(SPLIT_CAPABLE)
  ) split (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .energies             (energies),
    .cell_codes           (cell_codes),
    .cell_present         (cell_present),
    .primary_towers       (primary_towers),
    .second_towers        (second_towers),
    .split_codes          (split_codes),
    .contribution_banks   (contribution_banks),
    .contribution_etas    (contribution_etas),
    .contribution_energies(contribution_energies)
  );

  // STAGE CONTROL
  logic       load;
  logic       complete;
  logic       write_enable;
  logic [4:0] write_address;

  ctr_stage_control stage_control (
    .clock        (core_clk),
    .reset_n      (core_reset_n),
    .counted      (counted),
    .data_cycle   (data_cycle),
    .crossing     (crossing),
    .load         (load),
    .complete     (complete),
    .write        (write_enable),
    .write_address(write_address)
  );

  // S3 PORTS
  logic [23:0]  port_valid;
  logic [47:0]  port_etas;
  logic [431:0] port_energies;

  ctr_crossbar #(
    .CONTRIBUTIONS(CONTRIBUTIONS)
  ) crossbar (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .contribution_banks   (contribution_banks),
    .contribution_etas    (contribution_etas),
    .contribution_energies(contribution_energies),
    .port_valid           (port_valid),
    .port_etas            (port_etas),
    .port_energies        (port_energies),
    .drop_counts          (drop_counts)
  );

  // BANKS
  logic       read_enable;
  logic [4:0] read_address;
  logic       read_capture;
  logic [511:0] read_words;

  for (genvar bank = 0; bank < 8; bank++) begin : banks
    logic [63:0] write_word;

    ctr_accum_bank accum (
      .clock        (core_clk),
      .reset_n      (core_reset_n),
      .scan_en      (scan_en),
      .port_valid   (port_valid[3*bank +: 3]),
      .port_etas    (port_etas[6*bank +: 6]),
      .port_energies(port_energies[54*bank +: 54]),
      .load         (load),
      .complete     (complete),
      .write_word   (write_word)
    );

    ctr_sram_pair sram_pair (
      .clock        (core_clk),
      .reset_n      (core_reset_n),
      .scan_en      (scan_en),
      .handover     (handover),
      .write_enable (write_enable),
      .write_address(write_address),
      .write_word   (write_word),
      .read_enable  (read_enable),
      .read_address (read_address),
      .read_capture (read_capture),
      .read_word    (read_words[64*bank +: 64])
    );
  end

  // READOUT
  logic [255:0] crossing_towers;
  logic [5:0]   lane_load;

  ctr_readout readout (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .read_words     (read_words),
    .parity         (parity),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_capture   (read_capture),
    .crossing_towers(crossing_towers),
    .lane_load      (lane_load),
    .handover       (handover),
    .overrun        (overrun),
    .status_write   (status_write),
    .status_frame   (status_frame)
  );

  // OUTPUT LANES
  for (genvar lane = 0; lane < 6; lane++) begin : lanes
    ctr_lane_out lane_out (
      .clock          (core_clk),
      .reset_n        (core_reset_n),
      .scan_en        (scan_en),
      .load           (lane_load[lane]),
      .crossing_towers(crossing_towers),
      .out_valid      (out_valid[lane]),
      .out_data       (out_data[16*lane +: 16])
    );
  end

endmodule
