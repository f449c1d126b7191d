`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 7.1286;
  localparam real APB_PERIOD = 20.0;
  localparam real RESET_LENGTH = 4 * APB_PERIOD;        // the specification's minimum
  localparam real ASSERT_TIME = 3 * APB_PERIOD + 2.7;   // clear of both clocks' edges
  localparam real SETTLE = APB_PERIOD;                  // after the assertion, before outputs are judged
  localparam real STEP = 0.25;
  localparam int  SIGNALS = 11;

  logic         core_clk = 0;
  logic         apb_clk = 0;
  logic         core_rst_n = 1;
  logic         apb_rst_n = 1;
  logic [5:0]   out_valid;
  logic [95:0]  out_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [11:0]  scan_out;
  logic         status_running;
  logic         status_error;
  logic         status_frame;
  logic         status_write;
  logic         irq_conflict;

  int cycles;
  int before_reset [SIGNALS];
  int during_reset [SIGNALS];
  int after_reset [SIGNALS];
  real first_after [SIGNALS];
  real release_time;

  // DESIGN
  akialoa_ctr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .in_valid       ('0),
    .in_data        ('0),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_pstrb      ('0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .status_running (status_running),
    .status_error   (status_error),
    .status_frame   (status_frame),
    .status_write   (status_write),
    .irq_conflict   (irq_conflict)
  );

  // CLOCKS
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #5.0;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // OUTPUTS
  // Control outputs come first. The last three are data and are reported only.
  function automatic logic unknown(int index);
    case (index)
      0:  return $isunknown(status_running);
      1:  return $isunknown(status_error);
      2:  return $isunknown(status_frame);
      3:  return $isunknown(status_write);
      4:  return $isunknown(irq_conflict);
      5:  return $isunknown(apb_pready);
      6:  return $isunknown(apb_pslverr);
      7:  return $isunknown(out_valid);
      8:  return $isunknown(out_data);
      9:  return $isunknown(apb_prdata);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  function automatic string name(int index);
    string names [SIGNALS] = '{"status_running", "status_error", "status_frame", "status_write",
                               "irq_conflict", "apb_pready", "apb_pslverr", "out_valid",
                               "out_data", "apb_prdata", "scan_out"};
    return names[index];
  endfunction

  // RESET AND RUN
  // Power-up leaves every register unknown, so both resets are asserted together for exactly the
  // minimum length while both clocks run, then released together between clock edges.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("XCHECK ERROR +cycles is required");
      $fatal(1);
    end
    foreach (first_after[index])
      first_after[index] = -1.0;
    release_time = ASSERT_TIME + RESET_LENGTH;

    #(ASSERT_TIME);
    core_rst_n = 0;
    apb_rst_n = 0;
    #(RESET_LENGTH);
    core_rst_n = 1;
    apb_rst_n = 1;
    #(cycles * CORE_PERIOD);

    $display("XCHECK assert %.3f release %.3f end %.3f", ASSERT_TIME, release_time, $realtime);
    for (int index = 0; index < SIGNALS; index++)
      $display("XCHECK signal %s before %0d during %0d after %0d first %.3f",
               name(index), before_reset[index], during_reset[index], after_reset[index], first_after[index]);
    $display("XCHECK DONE");
    $finish;
  end

  // SAMPLING
  // Samples before the assertion show that the run starts from unknowns. Outputs are judged from
  // one APB period after the assertion, which covers the reset synchronisers' asynchronous clear.
  initial begin
    #(STEP);
    while (1) begin
      for (int index = 0; index < SIGNALS; index++) begin
        if (!unknown(index) || ($realtime >= ASSERT_TIME && $realtime < ASSERT_TIME + SETTLE))
          continue;
        if ($realtime < ASSERT_TIME)
          before_reset[index]++;
        else if ($realtime < release_time)
          during_reset[index]++;
        else begin
          after_reset[index]++;
          if (first_after[index] < 0)
            first_after[index] = $realtime;
        end
      end
      #(STEP);
    end
  end

endmodule
