`timescale 1ns / 1ps

module apb_reset_split_tb;

  localparam real APB_PERIOD = 20.0;
  // The core clock runs at 7.2 ns and starts 1.0 ns late. Every core_clk edge then lies at least
  // 0.2 ns from every apb_clk edge, outside the SKEW either side of an apb_clk edge where the two
  // copies' core resets differ.
  localparam real CORE_PERIOD = 7.2;
  localparam real CORE_DELAY = 1.0;
  localparam int  PHASES = 18;                  // apb_clk periods until both clocks repeat
  localparam real SKEW = 0.1;                   // each copy's core reset from the split edge
  localparam real DRIVE = 2.0;                  // inputs change this long after an apb_clk edge
  localparam real RESET_LENGTH = 4 * APB_PERIOD;        // minimum reset length
  localparam int  SETTLE = 6;                   // apb_clk edges after a reset before an access
  localparam int  GRACE = 4;                    // apb_clk edges after the core reset ends
  localparam int  LIMIT = 16;                   // apb_clk edges that an access may wait

  localparam int MAIN = 0;
  localparam int SHADOW = 1;

  // ACCESSES
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PARAM = 12'h020;
  localparam logic [31:0] PARAM_VALUE = 32'h14; // METAL_REVISION 1, SPLIT_CAPABLE 4

  localparam int ACCESSES = 2;
  localparam logic        ACCESS_WRITE [ACCESSES] = '{1'b1, 1'b0};
  localparam logic [11:0] ACCESS_ADDRESS [ACCESSES] = '{CTRL, PARAM};
  localparam logic [31:0] ACCESS_DATA [ACCESSES] = '{32'h1, PARAM_VALUE};   // written or expected
  string access_names [ACCESSES] = '{"write CTRL", "read PARAM"};

  // REGISTER GROUPS
  localparam int GROUPS = 8;
  localparam int SUBSETS = 2 + 2 * GROUPS;
  localparam int STATE = 0;
  localparam int REQUEST = 1;
  localparam int READY = 2;
  localparam int ERROR = 3;
  localparam int READ_DATA = 4;
  localparam int HELD = 5;
  localparam int ACKNOWLEDGE = 6;
  localparam int CORE_READY = 7;

  typedef struct {
    logic        ended;
    logic        error;
    logic [31:0] data;
    int          last;                          // edge after the setup edge that set apb_pready
  } response_t;

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b1;
  logic        apb_reset_n;
  logic [1:0]  core_rst_n = 2'b11;
  logic [1:0]  core_reset_n;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata [2];
  logic [1:0]  apb_pready;
  logic [1:0]  apb_pslverr;
  logic [1:0]  enable;

  int          apb_edges = 0;
  logic        acknowledged;
  logic        watching = 1'b0;
  string       faults;
  int          trials = 0;
  int          failures = 0;

  // DESIGN
  ctr_reset_sync apb_reset_sync (
    .clock      (apb_clk),
    .reset_in_n (apb_rst_n),
    .scan_mode  (1'b0),
    .reset_out_n(apb_reset_n)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : copies
    ctr_reset_sync core_reset_sync (
      .clock      (core_clk),
      .reset_in_n (core_rst_n[copy]),
      .scan_mode  (1'b0),
      .reset_out_n(core_reset_n[copy])
    );

    ctr_apb_regs #(
      .SPLIT_CAPABLE(4)
    ) registers (
      .apb_clk,
      .apb_reset_n,
      .core_rst_n       (core_rst_n[copy]),
      .scan_mode        (1'b0),
      .apb_psel,
      .apb_penable,
      .apb_pwrite,
      .apb_paddr,
      .apb_pwdata,
      .apb_pstrb,
      .apb_prdata       (apb_prdata[copy]),
      .apb_pready       (apb_pready[copy]),
      .apb_pslverr      (apb_pslverr[copy]),
      .irq_conflict     (),
      .core_clk,
      .core_reset_n     (core_reset_n[copy]),
      .scan_en          (1'b0),
      .enable           (enable[copy]),
      .map_write        (),
      .map_index        (),
      .map_write_data   (),
      .map_write_strobe (),
      .map_read_data    ('0),
      .running          (1'b0),
      .parity           (1'b0),
      .misaligned_event (1'b0),
      .framing_event    (1'b0),
      .handover_event   (1'b0),
      .overrun_event    (1'b0),
      .drop_counts      ('0),
      .status_error     ()
    );
  end

  // CLOCKS
  initial forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;

  initial begin
    #(CORE_DELAY);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  always @(posedge apb_clk) apb_edges <= apb_edges + 1;

  always @(core_clk) begin
    automatic longint offset = longint'($realtime * 1000.0) % 400;
    if (offset != 200) $fatal(1, "core_clk edge at %.3f ns is not clear of apb_clk edges", $realtime);
  end

  // MONITORS
  function automatic void note(string fault);
    faults = faults == "" ? fault : {faults, ", ", fault};
  endfunction

  always @(posedge copies[MAIN].registers.acknowledge) acknowledged = 1'b1;

  always @(posedge enable[MAIN]) if (watching) note("ENABLE set after the core reset");

  always @(negedge apb_clk) begin
    if ($isunknown({apb_pready[MAIN], apb_pslverr[MAIN]}))
      note("unknown response");
    else if (apb_pslverr[MAIN] & ~apb_pready[MAIN])
      note("PSLVERR without PREADY");
    else if (apb_prdata[MAIN] != 0 && !(apb_pready[MAIN] && !apb_pslverr[MAIN]))
      note($sformatf("read data 0x%h outside an OKAY response", apb_prdata[MAIN]));
  end

  // APB TRANSFER
  // Starts DRIVE after an apb_clk edge, so the next edge samples the setup phase. The main
  // copy's response ends the transfer.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output response_t response);
    response = '{ended: 1'b0, error: 1'b0, data: '0, last: -1};
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hf;
    @(posedge apb_clk);
    #(DRIVE);
    apb_penable = 1'b1;

    while (!response.ended && response.last < LIMIT) begin
      @(negedge apb_clk);
      response.last++;
      response.ended = apb_pready[MAIN];
      response.error = apb_pslverr[MAIN];
      response.data = apb_prdata[MAIN];
    end

    @(posedge apb_clk);
    #(DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic check_read(string name, logic [11:0] address, logic [31:0] expected);
    response_t response;
    transfer(1'b0, address, '0, response);
    if (!response.ended)
      note({name, " read: no response"});
    else if (response.error)
      note({name, " read: PSLVERR"});
    else if (response.data != expected)
      note($sformatf("%s read: 0x%h", name, response.data));
  endtask

  // RESETS
  task automatic restart();
    apb_rst_n = 1'b0;
    core_rst_n = 2'b00;
    #(RESET_LENGTH);
    apb_rst_n = 1'b1;
    core_rst_n = 2'b11;
    repeat (SETTLE) @(posedge apb_clk);
  endtask

  // The main copy's registers of the chosen groups take the shadow copy's values, which is the
  // core reset reaching them one apb_clk edge later. A released force leaves a register at that
  // value until its next edge, and a net at its driver.
  task automatic deposit(logic [GROUPS-1:0] groups);
    if (groups[STATE]) force copies[MAIN].registers.state = copies[SHADOW].registers.state;
    if (groups[REQUEST]) force copies[MAIN].registers.request = copies[SHADOW].registers.request;
    if (groups[READY]) force copies[MAIN].registers.apb_pready = copies[SHADOW].registers.apb_pready;
    if (groups[ERROR]) force copies[MAIN].registers.apb_pslverr = copies[SHADOW].registers.apb_pslverr;
    if (groups[READ_DATA]) force copies[MAIN].registers.apb_prdata = copies[SHADOW].registers.apb_prdata;
    if (groups[HELD]) begin
      force copies[MAIN].registers.held_address = copies[SHADOW].registers.held_address;
      force copies[MAIN].registers.held_data = copies[SHADOW].registers.held_data;
      force copies[MAIN].registers.held_strobe = copies[SHADOW].registers.held_strobe;
      force copies[MAIN].registers.held_write = copies[SHADOW].registers.held_write;
    end
    if (groups[ACKNOWLEDGE])
      force copies[MAIN].registers.acknowledge_sync.stage_first = copies[SHADOW].registers.acknowledge_sync.stage_first;
    if (groups[CORE_READY]) force copies[MAIN].registers.core_ready = copies[SHADOW].registers.core_ready;

    #(SKEW);
    release copies[MAIN].registers.state;
    release copies[MAIN].registers.request;
    release copies[MAIN].registers.apb_pready;
    release copies[MAIN].registers.apb_pslverr;
    release copies[MAIN].registers.apb_prdata;
    release copies[MAIN].registers.held_address;
    release copies[MAIN].registers.held_data;
    release copies[MAIN].registers.held_strobe;
    release copies[MAIN].registers.held_write;
    release copies[MAIN].registers.acknowledge_sync.stage_first;
    release copies[MAIN].registers.core_ready;
  endtask

  // The main copy's core reset asserts SKEW before the split edge and the shadow copy's SKEW
  // after it. Both are held for the minimum length.
  task automatic split_reset(realtime split_time, logic [GROUPS-1:0] groups, output logic seen);
    #(split_time - SKEW - $realtime);
    core_rst_n[MAIN] = 1'b0;
    seen = acknowledged;
    #(2 * SKEW);
    core_rst_n[SHADOW] = 1'b0;
    #(SKEW / 2.0);
    deposit(groups);

    #(split_time - SKEW + RESET_LENGTH - $realtime);
    if (copies[MAIN].registers.request !== 1'b0)
      note("request high when the core reset ends");
    core_rst_n[MAIN] = 1'b1;
    watching = 1'b1;
    #(2 * SKEW);
    core_rst_n[SHADOW] = 1'b1;
  endtask

  // TRIALS
  // A split edge of -1 runs the access with no core reset.
  task automatic trial(int access, int phase, int split, logic [GROUPS-1:0] groups, output response_t response);
    realtime setup_edge;
    logic    seen;
    logic    write;
    logic [31:0] expected;

    write = ACCESS_WRITE[access];
    expected = write ? '0 : ACCESS_DATA[access];
    faults = "";
    restart();
    while (apb_edges % PHASES != phase) @(posedge apb_clk);
    #(DRIVE);
    setup_edge = $realtime - DRIVE + APB_PERIOD;
    acknowledged = 1'b0;

    if (split < 0) begin
      transfer(write, ACCESS_ADDRESS[access], ACCESS_DATA[access], response);
      if (!response.ended || response.error || response.data != expected || enable[MAIN] != write)
        note($sformatf("ended %b, PSLVERR %b, data 0x%h, ENABLE %b", response.ended, response.error,
                       response.data, enable[MAIN]));
      return;
    end

    fork
      transfer(write, ACCESS_ADDRESS[access], ACCESS_DATA[access], response);
      split_reset(setup_edge + split * APB_PERIOD, groups, seen);
    join

    // A waiting access ends by the second apb_clk edge after the reset asserts, or by the third
    // where core_ready took the shadow's value.
    if (!response.ended)
      note("no response");
    else if (response.last > split + 1 + groups[CORE_READY])
      note($sformatf("response at edge %0d", response.last));
    if (response.ended && response.error && response.data != 0)
      note($sformatf("PSLVERR with data 0x%h", response.data));
    if (response.ended && !response.error && !seen)
      note("OKAY without an acknowledge before the reset");
    if (response.ended && !response.error && response.data != expected)
      note($sformatf("OKAY with data 0x%h", response.data));

    repeat (GRACE) @(posedge apb_clk);
    #(DRIVE);
    check_read("STATUS", STATUS, '0);
    check_read("CTRL", CTRL, '0);
    check_read("PARAM", PARAM, PARAM_VALUE);
    watching = 1'b0;
  endtask

  function automatic logic [GROUPS-1:0] subset_groups(int subset);
    if (subset < 2) return subset == 0 ? '0 : '1;
    if (subset < 2 + GROUPS) return 1 << (subset - 2);
    return ~(1 << (subset - 2 - GROUPS));
  endfunction

  function automatic string subset_name(int subset);
    string names [GROUPS] = '{"state", "request", "apb_pready", "apb_pslverr", "apb_prdata", "held",
                              "acknowledge_sync", "core_ready"};
    if (subset < 2) return subset == 0 ? "none" : "all";
    if (subset < 2 + GROUPS) return names[subset - 2];
    return {"all but ", names[subset - 2 - GROUPS]};
  endfunction

  // RUN
  initial begin
    response_t response;
    string     name;
    int        last;

    #(DRIVE);
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int access = 0; access < ACCESSES; access++) begin
        name = $sformatf("%s phase %0d", access_names[access], phase);
        trial(access, phase, -1, '0, response);
        if (faults != "") begin
          $display("SPLIT FAIL %s without reset: %s", name, faults);
          failures++;
          continue;
        end
        last = response.last;
        $display("SPLIT REFERENCE %s ends at edge %0d", name, last);

        for (int split = 0; split <= last + 1; split++) begin
          for (int subset = 0; subset < SUBSETS; subset++) begin
            trial(access, phase, split, subset_groups(subset), response);
            trials++;
            if (faults != "") begin
              $display("SPLIT FAIL %s edge %0d subset %s: %s", name, split, subset_name(subset), faults);
              failures++;
            end
          end
        end
      end
    end

    $display("SPLIT DONE trials %0d failed %0d subsets %0d", trials, failures, SUBSETS);
    $finish;
  end

endmodule
