`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int WALK_ONE = 4;          // the only 1 in the first 16 bits
  localparam int WALK_ZERO = 20;        // the only 0 in the next 16

  logic        core_clk = 0;
  logic        apb_clk = 0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  int cycles;
  int period_ns;
  int length [CHAINS];
  bit invert [CHAINS];
  bit stream [CHAINS][];

  int measured [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];

  // DESIGN
  // Resets stay released: scan_mode takes every flop's reset from the pins.
  akialoa_ctr dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .apb_clk        (apb_clk),
    .apb_rst_n      (1'b1),
    .in_valid       ('0),
    .in_data        ('0),
    .out_valid      (),
    .out_data       (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_pstrb      ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .status_running (),
    .status_error   (),
    .status_frame   (),
    .status_write   (),
    .irq_conflict   ()
  );

  // PATTERNS
  // A walking one and a walking zero, then a 16-bit LFSR with a seed of its own for each chain.
  function automatic void make_stream(int chain);
    logic [15:0] lfsr = 16'hace1 ^ (16'(chain) * 16'h1f35);
    stream[chain] = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < 16)
        stream[chain][cycle] = cycle == WALK_ONE;
      else if (cycle < 32)
        stream[chain][cycle] = cycle != WALK_ZERO;
      else begin
        stream[chain][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // SETUP
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("period_ns=%d", period_ns)) begin
      $display("SCAN ERROR +cycles and +period_ns are required");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN ERROR +length%0d is required", chain);
        $fatal(1);
      end
      invert[chain] = $value$plusargs($sformatf("invert%0d=%%d", chain), value) && value != 0;
      make_stream(chain);
      measured[chain] = -1;
      first_wrong[chain] = -1;
    end
  end

  // CLOCKS
  // Both clocks run at the shift period, in phase, since no chain crosses between them.
  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      apb_clk = ~apb_clk;
    end
  end

  // SHIFT
  // Bits change half a period before each rising edge, and scan_out is sampled a quarter period
  // before it, so the sample in cycle c shows the bit shifted in at cycle c - length.
  initial begin
    #1;
    @(posedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(period_ns / 2.0);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      #(period_ns / 4.0);
      for (int chain = 0; chain < CHAINS; chain++)
        observe(chain, cycle, scan_out[chain]);
      @(posedge core_clk);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d measured %0d compared %0d mismatches %0d unknown %0d first %0d",
               chain, measured[chain], compared[chain], mismatches[chain], unknown[chain], first_wrong[chain]);
    $display("SCAN DONE");
    $finish;
  end

  // An untraced chain (length -1) is only watched for unknowns over its last 128 cycles.
  function automatic void observe(int chain, int cycle, logic bit_out);
    logic value = bit_out ^ invert[chain];
    if (measured[chain] < 0 && value === 1'b1)
      measured[chain] = cycle - WALK_ONE;
    if (length[chain] < 0) begin
      if (cycle >= cycles - 128 && $isunknown(bit_out))
        unknown[chain]++;
      return;
    end
    if (cycle < length[chain])
      return;
    compared[chain]++;
    if ($isunknown(bit_out))
      unknown[chain]++;
    else if (value !== stream[chain][cycle - length[chain]]) begin
      mismatches[chain]++;
      if (first_wrong[chain] < 0)
        first_wrong[chain] = cycle;
    end
  endfunction

endmodule
