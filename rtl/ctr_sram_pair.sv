// Ping-pong SRAM pair of one bank with its read register.
module ctr_sram_pair (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        handover,          // crossing 17 written, parity toggles
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [63:0] write_word,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  input  logic        read_capture,
  output logic [63:0] read_word
);

  logic [63:0] read_data [2];

  // PARITY
  // Each pair keeps its own copy of the frame parity, so that no single net spans the die to
  // the address and enable logic of all sixteen SRAMs. It toggles with the readout's register.
  logic parity;                           // SRAM being written

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      parity <= 1'b0;
    end else begin
      parity <= parity ^ handover;
    end
  end

  // SRAMS
  for (genvar side = 0; side < 2; side++) begin : srams
    logic       writing;
    logic       reading;
    logic [4:0] address;

    assign writing = write_enable & (parity == 1'(side));
    assign reading = read_enable & (parity != 1'(side));
    assign address = (parity == 1'(side)) ? write_address : read_address;

    ctr_sram_64x64 memory (
      .clock     (clock),
      .select    (writing | reading),
      .write     (writing),
      .read      (reading),
      .address   ({1'b0, address}),
      .write_data(write_word),
      .read_data (read_data[side])
    );
  end

  // READ REGISTER
  // The pair select uses the live parity, which cannot change between a read and its
  // capture: the last read of a frame is captured 49 cycles after its hand-over, and the next
  // hand-over needs at least 54 data cycles.
  logic read_clock;

  ctr_clock_gate read_gate (
    .clock      (clock),
    .reset_n    (reset_n),
    .enable     (read_capture),
    .scan_en    (scan_en),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_word <= 64'd0;
    end else begin
      read_word <= parity ? read_data[0] : read_data[1];
    end
  end

endmodule
