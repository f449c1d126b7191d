`timescale 1ns / 1ps

module akialoa_ctr_tb;
  import ctr_model_pkg::*;

  // CLOCKS AND PINS
  real core_period = 7.1286;
  real apb_period = 20.0;

  logic core_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic apb_rst_n = 0;
  logic [7:0] in_valid = 0;
  logic [127:0] in_data = 0;
  logic [5:0] out_valid;
  logic [95:0] out_data;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [3:0] apb_pstrb = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [11:0] scan_in = 0;
  logic [11:0] scan_out;
  logic status_running;
  logic status_error;
  logic status_frame;
  logic status_write;
  logic irq_conflict;

  akialoa_ctr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .status_running(status_running),
    .status_error(status_error),
    .status_frame(status_frame),
    .status_write(status_write),
    .irq_conflict(irq_conflict)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %.4f ns", core_period);
    forever #(core_period / 2.0) core_clk = !core_clk;
  end

  initial forever #(apb_period / 2.0) apb_clk = !apb_clk;

  // FAILURE AND WATCHDOG
  string test_name = "workload";
  longint watchdog_ns = 400000;
  longint trace_from = -1;
  longint trace_to = -1;

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s at %0.1f ns", test_name, message, $realtime);
    $error("%s", message);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    #(watchdog_ns * 1.0);
    fail("watchdog expired");
  end

  // STIMULUS
  typedef struct packed {
    bit [7:0] valid;
    bit [127:0] data;
    bit exact;
    bit [2:0] phase;
  } beat_t;

  typedef enum int {ENERGY_SMALL, ENERGY_TINY, ENERGY_FULL, ENERGY_MAX, ENERGY_ZERO} energy_t;

  beat_t stimulus[$];
  beat_t driven_beat = 0;
  int skew_lane = -1;
  bit [15:0] skew_hold = 0;
  bit skew_valid_hold = 0;
  bit idle_noise = 1;
  bit exact_phase = 0;
  bit check_energy = 0;                  // conflict-free map, every tower below 32

  function automatic bit [6:0] random_code(energy_t kind);
    int unsigned pick = $urandom;
    case (kind)
      ENERGY_SMALL: return (pick % 11 < 8) ? 7'(pick % 8) : {4'd1, 3'(pick % 3)};
      ENERGY_TINY: return 7'(pick % 6);
      ENERGY_FULL: return 7'(pick);
      ENERGY_MAX: return (pick % 4 == 0) ? 7'(pick) : 7'h7F;
      default: return 0;
    endcase
  endfunction

  function automatic void push_data(energy_t kind, int phase);
    beat_t beat;
    beat.valid = 8'hFF;
    for (int lane = 0; lane < 8; lane++)
      beat.data[16 * lane +: 16] = {2'($urandom), random_code(kind), random_code(kind)};
    beat.exact = kind == ENERGY_SMALL || kind == ENERGY_TINY;
    beat.phase = 3'(phase);
    stimulus.push_back(beat);
  endfunction

  function automatic void push_idle(int phase = 6);
    beat_t beat;
    beat.valid = 0;
    beat.data = idle_noise ? {$urandom, $urandom, $urandom, $urandom} : 128'd0;
    beat.exact = 1;
    beat.phase = 3'(phase);
    stimulus.push_back(beat);
  endfunction

  function automatic void push_pairs(int pairs, energy_t kind, bit idle = 1);
    repeat (pairs) begin
      for (int d = 0; d < 6; d++)
        push_data(kind, d);
      if (idle)
        push_idle();
    end
  endfunction

  // HYPOTHESES OF THE MODEL
  // A register write lands in the core at a cycle that the ports only bound, so
  // the model is kept once for every landing cycle still possible and a copy is
  // dropped as soon as an output contradicts it.
  ctr_model hypotheses[$];

  typedef struct {
    bit open;
    bit write;
    bit may_skip;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    real select_time;
    real ready_time;
    bit ready_known;
    bit started;
    bit closed;
    bit cancelled;
    longint first;
    longint last;
  } action_t;

  action_t actions[ACTIONS];
  int current_action = -1;

  longint edge_count = 0;
  real drive_time = 0;
  bit checking = 0;
  bit core_reset_seen = 1;
  real core_release_time = -1000;
  real core_reset_time = -1000;
  real apb_reset_time = -1000;
  real apb_release_time = -1000;
  real pready_time = -1000;
  bit read_deadline = 0;                 // reads must come from before the capture deadline
  int handovers = 0;
  bit status_write_seen = 0;
  int write_latency_max = 0;
  int write_latency_count = 0;
  int sends_counted = 0;
  int sends_matched = 0;
  bit send_good[OUT_LANES];
  int energy_checks = 0;
  int unsigned lane_energy[OUT_LANES];
  int max_hypotheses = 1;

  // irq_conflict follows the core through a synchroniser, so it is compared with
  // the model's level over a window of past core cycles
  localparam int HISTORY = 64;
  real level_time[HISTORY];
  bit level_high[HISTORY];
  bit level_low[HISTORY];
  int level_next = 0;

  always @(posedge core_clk)
    edge_count = edge_count + 1;

  always @(negedge core_rst_n) begin
    core_reset_seen = 1;
    core_reset_time = $realtime;
  end

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  always @(negedge apb_rst_n)
    apb_reset_time = $realtime;

  always @(posedge apb_rst_n)
    apb_release_time = $realtime;

  always @(posedge apb_pready)
    pready_time = $realtime;

  always @(status_frame)
    handovers++;

  always @(posedge apb_pready)
    if (current_action >= 0 && actions[current_action].open && !actions[current_action].ready_known) begin
      actions[current_action].ready_time = $realtime;
      actions[current_action].ready_known = 1;
    end

  function automatic void merge_hypotheses();
    ctr_model kept[$];
    foreach (hypotheses[i]) begin
      bit duplicate = 0;
      foreach (kept[j])
        if (kept[j].same(hypotheses[i])) begin
          duplicate = 1;
          break;
        end
      if (!duplicate)
        kept.push_back(hypotheses[i]);
    end
    hypotheses = kept;
  endfunction

  function automatic void cancel_actions();
    foreach (actions[a]) begin
      if (actions[a].open)
        actions[a].cancelled = 1;
      actions[a].open = 0;
      actions[a].closed = 1;
    end
  endfunction

  // APPLY OPEN ACTIONS AT THIS EDGE
  function automatic void land_actions(longint tick, real driven);
    foreach (actions[a]) begin
      bit last;
      ctr_model next[$];
      if (!actions[a].open || actions[a].closed)
        continue;
      if (!actions[a].started) begin
        if (driven < actions[a].select_time)
          continue;
        actions[a].started = 1;
        actions[a].first = tick;
        if (!actions[a].write)
          foreach (hypotheses[h]) begin
            hypotheses[h].read_values.delete();
            hypotheses[h].read_times.delete();
          end
      end
      last = actions[a].ready_known && driven > actions[a].ready_time;
      if (!actions[a].write)
        continue;
      foreach (hypotheses[h]) begin
        ctr_model model = hypotheses[h];
        if (model.applied[a] >= 0)
          next.push_back(model);
        else if (last && !actions[a].may_skip) begin
          model.write_register(actions[a].address, actions[a].data, actions[a].strobe);
          model.applied[a] = tick;
          next.push_back(model);
        end else begin
          ctr_model copy = model.clone();
          copy.write_register(actions[a].address, actions[a].data, actions[a].strobe);
          copy.applied[a] = tick;
          next.push_back(copy);
          next.push_back(model);
        end
      end
      hypotheses = next;
      if (last) begin
        actions[a].last = tick;
        actions[a].closed = 1;
        actions[a].open = 0;
        foreach (hypotheses[h])
          hypotheses[h].applied[a] = -1;
        merge_hypotheses();
      end
    end
  endfunction

  function automatic void collect_reads(real driven);
    foreach (actions[a]) begin
      if (!actions[a].open || actions[a].closed || actions[a].write || !actions[a].started)
        continue;
      foreach (hypotheses[h]) begin
        bit [31:0] value = hypotheses[h].read_register(actions[a].address);
        bit known = 0;
        foreach (hypotheses[h].read_values[v])
          if (hypotheses[h].read_values[v] == value)
            known = 1;
        if (!known) begin
          hypotheses[h].read_values.push_back(value);
          hypotheses[h].read_times.push_back($realtime);
        end
      end
      if (actions[a].ready_known && driven > actions[a].ready_time) begin
        actions[a].closed = 1;
        actions[a].open = 0;
      end
    end
  endfunction

  // OUTPUT COMPARISON
  function automatic string compare_outputs(ctr_model model, longint tick, bit describe);
    string report = "";
    for (int k = 0; k < OUT_LANES; k++) begin
      bit valid;
      bit [15:0] data;
      model.lane_output(k, tick, valid, data);
      if (out_valid[k] !== valid || out_data[16 * k +: 16] !== data) begin
        if (!describe)
          return "x";
        report = {report, $sformatf(" lane %0d valid %b data %h, expected %b %h", k, out_valid[k],
                                     out_data[16 * k +: 16], valid, data)};
      end
    end
    if (status_write !== model.status_write || status_frame !== model.status_frame) begin
      if (!describe)
        return "x";
      report = {report, $sformatf(" status_write %b frame %b, expected %b %b", status_write, status_frame,
                                   model.status_write, model.status_frame)};
    end
    if (status_running !== model.running &&
        !(tick >= model.running_fall - 1 && tick <= model.running_fall + 1 && status_running !== 1'bx)) begin
      if (!describe)
        return "x";
      report = {report, $sformatf(" status_running %b, expected %b", status_running, model.running)};
    end
    if (!((status_error === 1'b1 && model.error_history != 0) ||
          (status_error === 1'b0 && model.error_history != {ERROR_HISTORY{1'b1}}))) begin
      if (!describe)
        return "x";
      report = {report, $sformatf(" status_error %b, model flags %b", status_error, model.error_history)};
    end
    return report;
  endfunction

  // ONE CORE CYCLE: MODEL, CHECK, DRIVE
  always @(negedge core_clk) begin
    automatic longint tick = edge_count;
    automatic real driven = drive_time;
    automatic beat_t beat = driven_beat;
    automatic ctr_model kept[$];
    automatic ctr_model first;

    if (checking) begin
      if (core_reset_seen || core_rst_n !== 1'b1) begin
        automatic ctr_model fresh = new();
        hypotheses.delete();
        hypotheses.push_back(fresh);
        cancel_actions();
        core_reset_seen = core_rst_n !== 1'b1;
        status_write_seen = 0;
      end else begin
        land_actions(tick, driven);
        foreach (hypotheses[h])
          hypotheses[h].step(tick, beat.valid, beat.data, beat.exact);
        collect_reads(driven);
      end

      // figures from the first hypothesis
      first = hypotheses[0];
      for (int k = 0; k < OUT_LANES; k++) begin
        automatic bit valid;
        automatic bit [15:0] data;
        automatic int s = first.lane_send(k, tick);
        first.lane_output(k, tick, valid, data);
        if (valid) begin
          automatic int cycle = tick - first.sends[s].start;
          if (cycle == 0) begin
            send_good[k] = 1;
            lane_energy[k] = 0;
          end
          if (out_valid[k] !== 1'b1 || out_data[16 * k +: 16] !== data)
            send_good[k] = 0;
          lane_energy[k] += out_data[16 * k +: 8] + out_data[16 * k + 8 +: 8];
          if (cycle == 15 && first.sends[s].counted) begin
            sends_counted++;
            if (send_good[k])
              sends_matched++;
            if (check_energy && send_good[k]) begin
              if (lane_energy[k] != first.sends[s].energy)
                fail($sformatf("lane %0d crossing %0d carries energy %0d, its cells %0d", k,
                               first.sends[s].crossing, lane_energy[k], first.sends[s].energy));
              energy_checks++;
            end
          end
        end
      end

      if (tick >= trace_from && tick <= trace_to)
        $display("tick %0d valid %b write %b frame %b running %b error %b lane0 %h lane1 %h, %0d hypotheses:%s",
                 tick, out_valid, status_write, status_frame, status_running, status_error, out_data[15:0],
                 out_data[31:16], hypotheses.size(), compare_outputs(hypotheses[0], tick, 1));
      foreach (hypotheses[h])
        if (compare_outputs(hypotheses[h], tick, 0) == "")
          kept.push_back(hypotheses[h]);
      if (kept.size() == 0)
        fail($sformatf("tick %0d, %0d hypotheses, first:%s", tick, hypotheses.size(),
                       compare_outputs(hypotheses[0], tick, 1)));
      hypotheses = kept;
      if (hypotheses.size() > max_hypotheses)
        max_hypotheses = hypotheses.size();
      if (hypotheses.size() > 1 && tick % 8 == 0)
        merge_hypotheses();

      // write latency at status_write
      if (status_write !== status_write_seen) begin
        status_write_seen = status_write;
        foreach (hypotheses[h])
          if (hypotheses[h].last_data_edges.size() != 0) begin
            automatic longint sampled = hypotheses[h].last_data_edges.pop_front();
            if (h == 0) begin
              automatic int latency = tick - sampled + 1;
              write_latency_count++;
              if (latency > write_latency_max)
                write_latency_max = latency;
            end
          end
      end

      level_time[level_next] = $realtime;
      level_high[level_next] = 0;
      level_low[level_next] = 0;
      foreach (hypotheses[h])
        if (hypotheses[h].irq_level())
          level_high[level_next] = 1;
        else
          level_low[level_next] = 1;
      level_next = (level_next + 1) % HISTORY;
    end

    // next beat
    if (stimulus.size() != 0)
      beat = stimulus.pop_front();
    else begin
      beat = 0;
      beat.exact = exact_phase;
      beat.phase = 6;
    end
    if (skew_lane >= 0) begin
      automatic bit held_valid = skew_valid_hold;
      automatic bit [15:0] held_data = skew_hold;
      skew_valid_hold = beat.valid[skew_lane];
      skew_hold = beat.data[16 * skew_lane +: 16];
      beat.valid[skew_lane] = held_valid;
      beat.data[16 * skew_lane +: 16] = held_data;
    end
    driven_beat = beat;
    in_valid = beat.valid;
    in_data = beat.data;
    drive_time = $realtime;
  end

  // APB DOMAIN CHECKS
  always @(negedge apb_clk) begin
    automatic real now = $realtime;
    if (checking) begin
      if (apb_rst_n !== 1'b1) begin
        if (irq_conflict !== 1'b0)
          fail("irq_conflict not low in APB reset");
        if (apb_pready !== 1'b0)
          fail("apb_pready not low in APB reset");
      end else if (!(irq_conflict === 1'b0 && (now - apb_reset_time < 5 * apb_period ||
                                                now - apb_release_time < 5 * apb_period))) begin
        automatic bit allowed = 0;
        automatic bit any = 0;
        for (int i = 0; i < HISTORY; i++)
          if (level_time[i] >= now - 105 && level_time[i] <= now - 25) begin
            any = 1;
            if ((irq_conflict === 1'b1 && level_high[i]) || (irq_conflict === 1'b0 && level_low[i]))
              allowed = 1;
          end
        if (any && !allowed)
          fail($sformatf("irq_conflict %b disagrees with the flags and their enables", irq_conflict));
      end
    end
  end

  // APB MASTER
  typedef enum int {TRACK, DIRECT, UNCHECKED} access_t;

  bit apb_hold = 0;
  int last_access_cycles = 0;
  bit last_access_aborted = 0;

  function automatic int free_action();
    foreach (actions[a])
      if (!actions[a].open)
        return a;
    return -1;
  endfunction

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            input bit [3:0] strobe, input access_t kind, output bit [31:0] read_data,
                            output bit error, input bit hold = 0);
    int slot = -1;
    int cycles = 0;
    real select_time;
    bit core_touched;
    bit mapped = is_mapped(address);

    if (!apb_hold) begin
      @(posedge apb_clk);
      #1;
    end
    apb_hold = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    apb_pstrb = write ? strobe : 4'($urandom);
    select_time = $realtime;
    core_touched = core_rst_n !== 1'b1 || $realtime - core_release_time < 3 * apb_period + 1;
    last_access_aborted = 0;
    if (kind == TRACK && mapped && !core_touched) begin
      slot = free_action();
      if (slot < 0)
        fail("no free action slot");
      actions[slot] = '{open: 1, write: write, may_skip: 0, address: address, data: data, strobe: strobe,
                        select_time: $realtime, ready_time: 0, ready_known: 0, started: 0, closed: 0,
                        cancelled: 0, first: 0, last: 0};
      current_action = slot;
    end

    #(apb_period - 1.01);
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 0)
      fail($sformatf("completer active in the setup phase of %h", address));
    @(posedge apb_clk);
    #1;
    apb_penable = 1;
    forever begin
      #(apb_period - 1.01);
      if (core_rst_n !== 1'b1)
        core_touched = 1;
      if (apb_rst_n !== 1'b1) begin
        last_access_aborted = 1;
        if (slot >= 0) begin
          if (write) begin
            actions[slot].may_skip = 1;
            actions[slot].ready_time = apb_reset_time + 5 * core_period;
            actions[slot].ready_known = 1;
          end else begin
            actions[slot].open = 0;
            actions[slot].closed = 1;
          end
        end
        current_action = -1;
        apb_psel = 0;
        apb_penable = 0;
        error = 1;
        read_data = 0;
        wait (apb_rst_n === 1'b1);
        return;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pslverr !== 1'b0 || apb_prdata !== 0)
        fail($sformatf("pslverr or prdata during a wait state of %h", address));
      cycles++;
      if (cycles > 40)
        fail($sformatf("access to %h hangs", address));
      @(posedge apb_clk);
      #1;
    end
    last_access_cycles = cycles;
    error = apb_pslverr;
    read_data = apb_prdata;
    if (error !== 1'b0 && error !== 1'b1)
      fail("pslverr unknown");
    if (error && apb_prdata !== 0)
      fail("prdata not 0 with pslverr");
    if (write && apb_prdata !== 0)
      fail("prdata not 0 in a write");

    // response rules
    if (!mapped) begin
      if (!error || cycles != 0)
        fail($sformatf("unmapped %h: pslverr %b after %0d wait cycles", address, error, cycles));
    end else if (!core_touched && error)
      fail($sformatf("pslverr on %h", address));

    if (core_rst_n !== 1'b1 || core_reset_time > select_time) begin
      if (error ? $realtime - core_reset_time > 3 * apb_period : $realtime - core_reset_time > 2 * apb_period)
        fail($sformatf("access to %h ends %0.1f ns after a core reset, pslverr %b", address,
                       $realtime - core_reset_time, error));
    end
    if (slot >= 0) begin
      if (!write && !core_touched && !error && !actions[slot].cancelled) begin
        ctr_model kept[$];
        wait (actions[slot].closed);
        // A value held at negedge t is captured at the next rising edge, t + core_period / 2.
        foreach (hypotheses[h])
          foreach (hypotheses[h].read_values[v])
            if (hypotheses[h].read_values[v] == read_data &&
                (!read_deadline ||
                 hypotheses[h].read_times[v] + core_period / 2 <= actions[slot].ready_time - 2 * apb_period)) begin
              kept.push_back(hypotheses[h]);
              break;
            end
        if (kept.size() == 0) begin
          string seen = "";
          foreach (hypotheses[0].read_values[v])
            seen = {seen, $sformatf(" %h (%0.1f ns)", hypotheses[0].read_values[v], hypotheses[0].read_times[v])};
          fail($sformatf("read %h gives %h, expected one of%s", address, read_data, seen));
        end
        hypotheses = kept;
      end
    end
    if ((kind == DIRECT || (kind == TRACK && slot < 0)) && mapped && !error && checking && core_rst_n === 1'b1) begin
      if (write)
        foreach (hypotheses[h])
          hypotheses[h].write_register(address, data, strobe);
      else begin
        bit [31:0] expected = hypotheses[0].read_register(address);
        if (read_data !== expected)
          fail($sformatf("read %h gives %h, expected %h", address, read_data, expected));
      end
    end
    current_action = -1;

    @(posedge apb_clk);
    #1;
    if (hold)
      apb_hold = 1;
    else begin
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = 0;
      apb_pwdata = 0;
      apb_pstrb = 0;
    end
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                                bit hold = 0);
    bit [31:0] unused;
    bit error;
    apb_access(1, address, data, strobe, TRACK, unused, error, hold);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data, input bit hold = 0);
    bit error;
    apb_access(0, address, 0, 0, TRACK, data, error, hold);
  endtask

  task automatic check_register(bit [11:0] address);
    bit [31:0] data;
    read_register(address, data);
  endtask

  task automatic load_map(string file);
    bit [31:0] entries[CELLS];
    $readmemh(file, entries);
    for (int i = 0; i < CELLS; i++)
      write_register(REG_MAP + 12'(4 * i), entries[i], 4'hF, i != CELLS - 1);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_stimulus();
    wait (stimulus.size() == 0);
    @(negedge core_clk);
  endtask

  task automatic wait_quiet();
    wait_stimulus();
    wait_core(2 * 63 + 20);
  endtask

  task automatic enable_core(bit irq = 0);
    write_register(REG_CTRL, {30'd0, irq, 1'b1});
  endtask

  task automatic disable_core(bit irq = 0);
    write_register(REG_CTRL, {30'd0, irq, 1'b0});
  endtask

  task automatic check_all_registers();
    for (int offset = 0; offset <= REG_PARAM; offset += 4)
      check_register(12'(offset));
  endtask

  // WORKLOAD
  task automatic run_workload();
    load_map("tests/cases/map_workload.hex");
    exact_phase = 1;
    check_energy = 1;
    push_pairs(2, ENERGY_SMALL);
    enable_core();
    push_pairs(9 * 13, ENERGY_SMALL);
    wait_quiet();
    $display("FIGURE trigger_cells_per_crossing %0d", sends_counted == 0 ? 0 : 48 * sends_matched / sends_counted);
    $display("workload: %0d crossings sent in the counted phase, %0d matched, %0d energy checks",
             sends_counted, sends_matched, energy_checks);
    if (sends_counted < 12 * 18)
      fail($sformatf("only %0d crossings sent in the counted phase", sends_counted));
    exact_phase = 0;
    check_energy = 0;
    check_all_registers();

    // full-range phase for the power activity
    push_pairs(9 * 4, ENERGY_FULL);
    wait_quiet();
    check_all_registers();
  endtask

  // CONFLICTS
  task automatic run_conflicts();
    bit [31:0] value;
    int counted = 0;
    int expected;

    load_map("tests/cases/map_conflict.hex");
    push_pairs(2, ENERGY_FULL);
    enable_core(0);
    push_pairs(9 * 3, ENERGY_FULL);
    wait_quiet();
    expected = hypotheses[0].drops_total;
    for (int offset = REG_DROP01; offset <= REG_DROP67; offset += 4) begin
      read_register(12'(offset), value);
      counted += value[15:0] + value[31:16];
    end
    check_register(REG_STATUS);
    $display("FIGURE conflicts %0d", counted);
    if (counted != expected || counted == 0)
      fail($sformatf("conflicts counted %0d, model %0d", counted, expected));

    // interrupt on and off
    write_register(REG_CTRL, 32'h3);
    wait_core(40);
    write_register(REG_CTRL, 32'h1);
    wait_core(40);
    write_register(REG_CTRL, 32'h3);
    wait_core(40);

    // clear while idle, then while drops go on
    write_register(REG_STATUS, 32'h10);
    check_register(REG_DROP01);
    check_register(REG_STATUS);
    wait_core(40);
    push_pairs(9 * 2, ENERGY_FULL);
    wait_core(60);
    for (int i = 0; i < 4; i++) begin
      write_register(REG_STATUS, 32'h10, 4'h1);
      check_register(REG_DROP01);
      check_register(REG_DROP23);
    end
    wait_quiet();
    check_all_registers();

    // a clear with the strobe off does nothing
    write_register(REG_STATUS, 32'h10, 4'hE);
    check_register(REG_STATUS);
    write_register(REG_STATUS, 32'h10);
    wait_core(40);

    // drop counters saturate
    // The flood map sends every contribution to bank 5, which drops 13 + SPLIT_CAPABLE of them
    // in each of the six data cycles of a pair.
    load_map("tests/cases/map_flood.hex");
    push_pairs(65535 / (6 * (13 + SPLIT_CAPABLE)) + 16, ENERGY_ZERO);
    wait_quiet();
    check_all_registers();
    read_register(REG_DROP45, value);
    if (value[31:16] != 16'hFFFF)
      fail($sformatf("bank 5 drop counter %h, not saturated", value[31:16]));
  endtask

  // SPLITS AND SATURATION
  task automatic run_splits();
    exact_phase = 1;
    check_energy = 1;
    for (int code = 0; code < 4; code++) begin
      load_map($sformatf("tests/cases/map_splits_%0d.hex", code));
      push_pairs(2, ENERGY_TINY);
      enable_core();
      push_pairs(9 * 2, ENERGY_TINY);
      wait_stimulus();
      disable_core();
      wait_quiet();
    end
    if (energy_checks < 4 * 18)
      fail($sformatf("only %0d crossings checked for energy", energy_checks));
    exact_phase = 0;
    check_energy = 0;
    for (int code = 0; code < 4; code++) begin
      load_map($sformatf("tests/cases/map_splits_%0d.hex", code));
      push_pairs(2, ENERGY_MAX);
      enable_core();
      push_pairs(9 * 2, code % 2 == 0 ? ENERGY_MAX : ENERGY_FULL);
      wait_stimulus();
      disable_core();
      wait_quiet();
    end
    check_all_registers();
  endtask

  // FRAMING
  task automatic run_framing();
    load_map("tests/cases/map_workload.hex");
    exact_phase = 1;

    // enable at each phase of the pair cadence
    for (int round = 0; round < 14; round++) begin
      push_pairs(9 * 3, ENERGY_SMALL);
      wait_core(7 + round % 7);
      @(posedge apb_clk);
      wait (driven_beat.phase == 3'(round % 7));
      enable_core();
      wait_stimulus();
      disable_core();
      wait_core(140);
    end

    // one lane skewed by a cycle
    check_register(REG_STATUS);
    push_pairs(2, ENERGY_SMALL);
    enable_core();
    skew_lane = 3;
    push_pairs(9 * 2, ENERGY_SMALL);
    wait_stimulus();
    skew_lane = -1;
    push_pairs(2, ENERGY_SMALL);
    wait_stimulus();
    check_register(REG_STATUS);
    write_register(REG_STATUS, 32'h2);
    check_register(REG_STATUS);

    // dropout of a whole pair
    push_pairs(9, ENERGY_SMALL);
    repeat (7)
      push_idle();
    push_pairs(9 * 2, ENERGY_SMALL);
    wait_stimulus();
    check_register(REG_STATUS);
    write_register(REG_STATUS, 32'h4);
    wait_core(20);

    // missing idle
    push_pairs(4, ENERGY_SMALL);
    push_pairs(1, ENERGY_SMALL, 0);
    push_pairs(9 * 2, ENERGY_SMALL);
    wait_stimulus();
    check_register(REG_STATUS);
    disable_core();
    wait_quiet();
    write_register(REG_STATUS, 32'h6);
    check_all_registers();
  endtask

  // RE-ENABLE DURING A READOUT
  task automatic run_reenable();
    load_map("tests/cases/map_workload.hex");
    exact_phase = 1;
    push_pairs(2, ENERGY_SMALL);
    enable_core();
    push_pairs(9 * 24, ENERGY_SMALL);
    for (int round = 0; round < 6; round++) begin
      bit frame = status_frame;
      wait (status_frame !== frame);
      wait_core(5 + 9 * round);
      write_register(REG_CTRL, 32'h0, 4'hF, 1);
      write_register(REG_CTRL, 32'h1);
    end
    wait_quiet();
    check_all_registers();
  endtask

  // RESETS
  task automatic pulse_reset(bit core, bit apb, real length = 80.0);
    longint ticks;
    if (trace_from >= 0)
      $display("reset core %b apb %b at %0.1f ns, tick %0d", core, apb, $realtime, edge_count);
    if (core)
      core_rst_n = 0;
    if (apb)
      apb_rst_n = 0;

    // the core reset clears the core's outputs at once, without a clock edge
    ticks = edge_count;
    #0.5;
    if (core && edge_count == ticks && (status_running || status_error || status_frame ||
                                        status_write || out_valid != 0))
      fail("core outputs not cleared at once by the core reset");
    #(length - 0.5);
    if (core)
      core_rst_n = 1;
    if (apb)
      apb_rst_n = 1;
  endtask

  task automatic access_after_release(bit core);
    bit [31:0] value;
    bit error;
    // first cycle after the release
    apb_access(0, REG_CTRL, 0, 0, TRACK, value, error);
    if (!core && error)
      fail("access after the APB reset ends in error");
    apb_access(1, REG_MAP + 12'h014, 32'h1_0A03, 4'hF, TRACK, value, error);
    wait_core(4);
    apb_access(0, REG_MAP + 12'h014, 0, 0, TRACK, value, error);
    wait_core(20);
  endtask

  task automatic run_resets();
    bit [31:0] value;
    bit error;

    // core reset, APB reset and both, in traffic
    for (int kind = 0; kind < 3; kind++) begin
      bit core = kind != 1;
      bit apb = kind != 0;
      load_map(kind == 0 ? "tests/cases/map_flood.hex" : "tests/cases/map_workload.hex");
      push_pairs(2, ENERGY_SMALL);
      enable_core(1);
      push_pairs(9 * 4, ENERGY_FULL);
      wait_core(63 * 2 + 30 + 11 * kind);
      #($urandom_range(0, 7000) / 1000.0);
      pulse_reset(core, apb);
      access_after_release(core);
      wait_quiet();
      check_all_registers();
      if (core)
        check_register(REG_MAP);
      disable_core();
      wait_core(20);
    end

    // each cycle of a write transfer and of a read transfer
    for (int kind = 0; kind < 3; kind++)
      for (int direction = 0; direction < 2; direction++)
        for (int offset = 0; offset < 8; offset++) begin
          bit core = kind != 1;
          bit apb = kind != 0;
          bit [11:0] address = REG_MAP + 12'(4 * (2 * offset + direction));
          write_register(address, 32'h1_0F00 | 32'(offset));
          fork
            begin
              bit [31:0] data;
              apb_access(direction == 0, address, 32'h2_0700 | 32'(kind * 8 + offset), 4'hF, TRACK, data, error);
            end
            begin
              @(posedge apb_psel);
              #(offset * apb_period + 3.0);
              pulse_reset(core, apb);
            end
          join
          wait_core(30);
          check_register(address);
          check_register(REG_CTRL);
        end

    // random state, both resets from the start of a transfer
    pulse_reset(1, 1);
    access_after_release(1);
    check_all_registers();
  endtask

  // OVERRUN
  task automatic run_overrun();
    bit [31:0] value;
    load_map("tests/cases/map_workload.hex");
    exact_phase = 1;
    push_pairs(2, ENERGY_SMALL);
    enable_core();
    push_pairs(9 * 2, ENERGY_SMALL);
    // hand-over 58 cycles after the last: five idle cycles fewer
    for (int pair = 0; pair < 9; pair++)
      push_pairs(1, ENERGY_SMALL, pair >= 5);
    // 57 cycles: dropped
    for (int pair = 0; pair < 9; pair++)
      push_pairs(1, ENERGY_SMALL, pair >= 6);
    // 63 cycles after the dropped frame
    push_pairs(9 * 2, ENERGY_SMALL);
    wait_quiet();
    read_register(REG_OVERRUNS, value);
    if (value != 1)
      fail($sformatf("OVERRUNS %0d, expected 1", value));
    check_all_registers();
    write_register(REG_STATUS, 32'h8);
    check_all_registers();

    // two drops in a row, then the nominal cadence again
    push_pairs(9, ENERGY_SMALL);
    for (int frame = 0; frame < 2; frame++)
      for (int pair = 0; pair < 9; pair++)
        push_pairs(1, ENERGY_SMALL, pair >= 8);
    push_pairs(9 * 2, ENERGY_SMALL);
    wait_quiet();
    check_all_registers();
  endtask

  // MAP WRITES IN TRAFFIC
  task automatic run_mapwin();
    load_map("tests/cases/map_workload.hex");
    exact_phase = 1;
    push_pairs(2, ENERGY_SMALL);
    enable_core();
    push_pairs(9 * 14, ENERGY_SMALL);
    wait_core(40);
    for (int round = 0; round < 10; round++) begin
      int index = $urandom_range(0, CELLS - 1);
      bit [31:0] entry = {14'd0, 2'($urandom), 3'd0, 5'($urandom), 3'd0, 5'($urandom)};
      wait_core($urandom_range(0, 20));
      write_register(REG_MAP + 12'(4 * index), entry);
      wait_core(130);
    end
    // a clear and the interrupt enable in traffic
    write_register(REG_CTRL, 32'h3);
    write_register(REG_STATUS, 32'h1E);
    wait_quiet();
    check_all_registers();
  endtask

  // APB RULES
  task automatic run_apb();
    bit [31:0] value;
    bit error;
    bit [11:0] unmapped[] = '{12'h024, 12'h028, 12'h0FC, 12'h1C0, 12'h1C4, 12'h200, 12'h800, 12'hFFC};

    check_register(REG_PARAM);
    if (hypotheses[0].read_register(REG_PARAM) != 32'h14)
      fail("PARAM");

    // unmapped addresses, reads and writes, with and without a gap between them
    foreach (unmapped[i]) begin
      apb_access(0, unmapped[i], 0, 0, TRACK, value, error);
      apb_access(1, unmapped[i] | 12'(i % 4), 32'hFFFF_FFFF, 4'hF, TRACK, value, error, 1);
      apb_access(1, unmapped[i], 32'h0003_1F1F, 4'hF, TRACK, value, error);
    end
    check_all_registers();

    // read-only registers and fields
    write_register(REG_STATUS, 32'hFFFF_FFE1);
    for (int offset = REG_OVERRUNS; offset <= REG_PARAM; offset += 4)
      write_register(12'(offset), 32'hFFFF_FFFF);
    check_all_registers();

    // byte strobes on split-capable and other entries
    for (int i = 0; i < CELLS; i++) begin
      write_register(REG_MAP + 12'(4 * i), 32'hFFFF_FFFF, 4'(i % 16), 1);
      check_register(REG_MAP + 12'(4 * i) | 12'(i % 4));
    end
    write_register(REG_CTRL, 32'hFFFF_FFFF, 4'hE);
    check_register(REG_CTRL);

    // back-to-back accesses
    for (int i = 0; i < 24; i++) begin
      bit [11:0] address = REG_MAP + 12'(4 * $urandom_range(0, CELLS - 1));
      write_register(address, $urandom, 4'($urandom), 1);
      read_register(address, value, 1);
    end
    check_register(REG_CTRL);

    // random map in traffic, conflicts included
    for (int i = 0; i < CELLS; i++)
      write_register(REG_MAP + 12'(4 * i), $urandom, 4'hF, i != CELLS - 1);
    push_pairs(2, ENERGY_FULL);
    enable_core(1);
    push_pairs(9 * 3, ENERGY_FULL);
    wait_quiet();
    check_all_registers();
  endtask

  // CROSSBAR UNDER LOAD
  // Each map sends half of the contributions to one of a few banks and the rest
  // anywhere, so the grant sees requests at every position and count.
  // PREFIX PATTERNS
  // One bank gets a cluster of requests, then an empty window, then a probe request, so that
  // every stage of its request count is seen saturating with nothing above it. Contributions
  // that the pattern does not name go to the other seven banks or, for secondaries, are off.
  bit [31:0] pattern_map[CELLS];
  bit pattern_map_known[CELLS];

  task automatic map_pattern(int cycle, int bank, int first, int size, int probe);
    for (int lane = 0; lane < 8; lane++) begin
      for (int slot = 0; slot < 2; slot++) begin
        int index = 2 * lane + slot;
        int primary_bank = (index >= first && index < first + size) || index == probe ? bank : (bank + 1 + index % 7) % 8;
        int second = 16 + lane;
        bit secondary_on = slot == 0 && lane < SPLIT_CAPABLE && ((second >= first && second < first + size) || second == probe);
        int eta = index % 4;
        int second_eta = lane % 4;
        bit [31:0] entry = {14'd0, secondary_on ? 2'd2 : 2'd0, 3'd0, 2'(second_eta), 3'((bank - second_eta) & 7),
                            3'd0, 2'(eta), 3'((primary_bank - eta) & 7)};
        // only entries that change are written, to keep the run short
        if (!pattern_map_known[16 * cycle + index] || pattern_map[16 * cycle + index] != entry)
          write_register(REG_MAP + 12'(4 * (16 * cycle + index)), entry);
        pattern_map[16 * cycle + index] = entry;
        pattern_map_known[16 * cycle + index] = 1;
      end
    end
  endtask

  task automatic run_prefix_patterns();
    int firsts[$];
    int sizes[$];
    int probes[$];
    int contributions = 16 + SPLIT_CAPABLE;
    // probes right after the cluster and one window further on
    for (int size = 2; size <= 3; size++) begin
      for (int first = 0; first + size < contributions; first++) begin
        for (int far = 0; far < 2; far++) begin
          int probe = first + (far ? 4 * (size - 1) : size);
          if (probe < contributions) begin
            firsts.push_back(first);
            sizes.push_back(size);
            probes.push_back(probe);
          end
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int pattern = 0; pattern < firsts.size(); pattern += 3) begin
        for (int cycle = 0; cycle < 3; cycle++) begin
          int chosen = (pattern + cycle) % firsts.size();
          map_pattern(cycle, bank, firsts[chosen], sizes[chosen], probes[chosen]);
        end
        push_pairs(2, ENERGY_TINY);
        enable_core();
        push_pairs(9 * 2, ENERGY_TINY);
        wait_stimulus();
        disable_core();
        wait_quiet();
      end
    end
    check_all_registers();
    write_register(REG_STATUS, 32'h1E);
  endtask

  task automatic run_crossbar();
    int rounds = 30;
    void'($value$plusargs("rounds=%d", rounds));
    exact_phase = 1;
    if (!$test$plusargs("seed="))
      run_prefix_patterns();
    for (int round = 0; round < rounds; round++) begin
      int banks = 1 + round % 4;
      bit spread = round % 5 == 4;
      int hot[4];
      foreach (hot[b])
        hot[b] = $urandom_range(0, 7);
      for (int i = 0; i < CELLS; i++) begin
        int eta = $urandom_range(0, 3);
        int second_eta = $urandom_range(0, 3);
        int bank = (spread || $urandom_range(0, 1)) ? $urandom_range(0, 7) : hot[$urandom_range(0, banks - 1)];
        int second_bank = (spread || $urandom_range(0, 1)) ? $urandom_range(0, 7) : hot[$urandom_range(0, banks - 1)];
        bit [31:0] entry = {14'd0, 2'($urandom), 3'd0, 2'(second_eta), 3'((second_bank - second_eta) & 7),
                            3'd0, 2'(eta), 3'((bank - eta) & 7)};
        write_register(REG_MAP + 12'(4 * i), entry, 4'hF, i != CELLS - 1);
      end
      push_pairs(2, ENERGY_TINY);
      enable_core(round % 2);
      push_pairs(9 * 2, round % 3 == 2 ? ENERGY_FULL : ENERGY_TINY);
      wait_stimulus();
      disable_core();
      wait_quiet();
      if (round % 5 == 4) begin
        check_all_registers();
        write_register(REG_STATUS, 32'h1E);
      end
    end
    check_all_registers();
  endtask

  // RELEASE 1.3 FUNCTION
  // A write lands two apb_clk periods or more before apb_pready, and irq_conflict follows at
  // the second or third apb_clk edge after, so the pin has settled one apb_clk and one
  // core_clk period after apb_pready.
  task automatic expect_irq(bit level, string when);
    real settled = pready_time + apb_period + core_period + 1.0;
    if ($realtime < settled)
      #(settled - $realtime);
    repeat (3) begin
      if (irq_conflict !== level)
        fail($sformatf("irq_conflict %b %s, expected %b", irq_conflict, when, level));
      foreach (hypotheses[h])
        if (hypotheses[h].irq_level() != level)
          fail($sformatf("model interrupt %b %s, expected %b", hypotheses[h].irq_level(), when, level));
      @(posedge apb_clk);
      #1;
    end
  endtask

  task automatic set_control(bit [2:0] control, bit overrun, bit conflict, string when);
    write_register(REG_CTRL, {29'd0, control});
    expect_irq((overrun && control[2]) || (conflict && control[1]),
               $sformatf("with CTRL %b %s", control, when));
  endtask

  task automatic expect_flags(bit overrun, bit conflict);
    bit [31:0] value;
    read_register(REG_STATUS, value);
    if (value[3] !== overrun || value[4] !== conflict)
      fail($sformatf("STATUS %h, expected OVERRUN %b and CONFLICT %b", value, overrun, conflict));
  endtask

  function automatic void push_short_frame(energy_t kind);
    // three idle cycles instead of nine: the hand-over comes 57 cycles after the last
    for (int pair = 0; pair < 9; pair++)
      push_pairs(1, kind, pair >= 6);
  endfunction

  // an accepted frame, then one 57 cycles later (dropped) or 63 cycles later
  task automatic run_flags(string map, energy_t kind, bit overrun);
    write_register(REG_CTRL, 32'h0);
    load_map(map);
    push_pairs(2, kind);
    write_register(REG_CTRL, 32'h1);
    push_pairs(9, kind);
    if (overrun)
      push_short_frame(kind);
    else
      push_pairs(9, kind);
    wait_stimulus();
    write_register(REG_CTRL, 32'h0);
    wait_quiet();
  endtask

  task automatic run_metal();
    bit [31:0] value;
    bit [2:0] control = 0;
    int first;
    exact_phase = 1;
    read_deadline = 1;

    // reset values and PARAM
    read_register(REG_CTRL, value);
    if (value !== 0)
      fail($sformatf("CTRL %h after reset", value));
    read_register(REG_PARAM, value);
    if (value !== {24'd0, 4'd1, 4'(SPLIT_CAPABLE)})
      fail($sformatf("PARAM %h", value));

    // CTRL[2] under each strobe pattern
    // Every write tries to flip bit 2 and sets bit 2 of the other byte lanes.
    for (int strobe = 0; strobe < 16; strobe++) begin
      bit [2:0] field = {~control[2], 1'(strobe >> 1), 1'b0};
      write_register(REG_CTRL, {8'hFF, 8'hFF, 8'hFF, 5'h1F, field}, 4'(strobe));
      if (strobe[0])
        control = field;
      read_register(REG_CTRL, value);
      if (value !== {29'd0, control})
        fail($sformatf("CTRL %h after a write with strobes %b, expected %h", value, 4'(strobe), control));
    end

    // OVERRUN alone
    run_flags("tests/cases/map_workload.hex", ENERGY_SMALL, 1);
    expect_flags(1, 0);
    expect_irq(0, "with both enables off");
    set_control(3'b100, 1, 0, "and OVERRUN alone");
    set_control(3'b010, 1, 0, "and OVERRUN alone");
    set_control(3'b110, 1, 0, "and OVERRUN alone");
    set_control(3'b000, 1, 0, "and OVERRUN alone");
    set_control(3'b101, 1, 0, "and OVERRUN alone");
    write_register(REG_STATUS, 32'h10);
    expect_irq(1, "after a clear of CONFLICT with OVERRUN alone");
    write_register(REG_STATUS, 32'h8);
    expect_irq(0, "after the clear of OVERRUN");
    expect_flags(0, 0);

    // CONFLICT alone
    run_flags("tests/cases/map_conflict.hex", ENERGY_FULL, 0);
    expect_flags(0, 1);
    expect_irq(0, "with both enables off");
    set_control(3'b010, 0, 1, "and CONFLICT alone");
    set_control(3'b100, 0, 1, "and CONFLICT alone");
    set_control(3'b110, 0, 1, "and CONFLICT alone");
    set_control(3'b000, 0, 1, "and CONFLICT alone");
    set_control(3'b011, 0, 1, "and CONFLICT alone");
    write_register(REG_STATUS, 32'h8);
    expect_irq(1, "after a clear of OVERRUN with CONFLICT alone");
    write_register(REG_STATUS, 32'h10);
    expect_irq(0, "after the clear of CONFLICT");
    expect_flags(0, 0);

    // both flags
    run_flags("tests/cases/map_conflict.hex", ENERGY_FULL, 1);
    expect_flags(1, 1);
    expect_irq(0, "with both enables off");
    set_control(3'b010, 1, 1, "and both flags");
    set_control(3'b100, 1, 1, "and both flags");
    set_control(3'b000, 1, 1, "and both flags");
    set_control(3'b110, 1, 1, "and both flags");
    write_register(REG_STATUS, 32'h8);
    expect_irq(1, "after the clear of OVERRUN with CONFLICT set");
    set_control(3'b100, 0, 1, "after the clear of OVERRUN");
    set_control(3'b110, 0, 1, "after the clear of OVERRUN");
    write_register(REG_STATUS, 32'h10);
    expect_irq(0, "after the clear of CONFLICT");
    run_flags("tests/cases/map_conflict.hex", ENERGY_FULL, 1);
    set_control(3'b110, 1, 1, "and both flags");
    write_register(REG_STATUS, 32'h18);
    expect_irq(0, "after the clear of both flags");

    // each reset alone
    // The APB reset leaves the core alone, so the pin returns once the synchroniser has
    // refilled. The core reset clears the flags and CTRL.
    run_flags("tests/cases/map_conflict.hex", ENERGY_FULL, 1);
    set_control(3'b110, 1, 1, "before the APB reset");
    pulse_reset(0, 1);
    repeat (4) @(posedge apb_clk);
    #1;
    if (irq_conflict !== 1'b1)
      fail("irq_conflict not back four apb_clk edges after the APB reset");
    read_register(REG_CTRL, value);
    if (value !== 32'h6)
      fail($sformatf("CTRL %h after the APB reset, expected 6", value));
    expect_flags(1, 1);
    pulse_reset(1, 0);
    if (irq_conflict !== 1'b0)
      fail("irq_conflict not low at the end of the core reset");
    repeat (8) @(posedge apb_clk);
    read_register(REG_CTRL, value);
    if (value !== 0)
      fail($sformatf("CTRL %h after the core reset", value));
    expect_flags(0, 0);
    check_all_registers();

    // requests that meet an overrun
    // Frames of 63, 57 and 63 cycles drop every third hand-over. The W1C and the CTRL write that
    // flips OVERRUN_IRQ_ENABLE start at a sweep of leads before a dropped hand-over, one order
    // in even rounds and the other in odd ones, so that the overrun falls in the core cycle of
    // each of them in turn.
    load_map("tests/cases/map_workload.hex");
    push_pairs(2, ENERGY_SMALL);
    write_register(REG_CTRL, 32'h5);
    control = 3'b101;
    first = handovers;
    push_pairs(9, ENERGY_SMALL);
    for (int round = 0; round < 84; round++) begin
      push_pairs(9, ENERGY_SMALL);
      push_short_frame(ENERGY_SMALL);
      push_pairs(9, ENERGY_SMALL);
    end
    for (int round = 0; round < 84; round++) begin
      int lead = 2 + round / 2;
      int accepted = first + 2 + 3 * round;
      if (handovers >= accepted)
        fail($sformatf("round %0d of the overrun sweep starts late", round));
      wait (handovers == accepted);
      wait_core(57 - lead);
      control[2] = !control[2];
      control[1] = round % 4 >= 2;
      if (round % 2 == 0) begin
        write_register(REG_STATUS, 32'h18, 4'hF, 1);
        write_register(REG_CTRL, {29'd0, control});
      end else begin
        write_register(REG_CTRL, {29'd0, control}, 4'hF, 1);
        write_register(REG_STATUS, 32'h18);
      end
      check_register(REG_STATUS);
      check_register(REG_OVERRUNS);
      expect_irq(hypotheses[0].irq_level(), $sformatf("in round %0d of the overrun sweep", round));
    end
    wait_stimulus();

    // reads against a hand-over
    // FRAMES steps at the hand-over, so a read shows which edge it was captured at.
    first = handovers;
    push_pairs(9 * 41, ENERGY_SMALL);
    for (int lead = 4; lead < 24; lead++) begin
      int next = first + 2 * lead - 7;
      if (handovers >= next)
        fail($sformatf("read %0d of the hand-over sweep starts late", lead));
      wait (handovers == next);
      wait_core(63 - lead);
      check_register(REG_FRAMES);
    end
    wait_stimulus();
    write_register(REG_CTRL, 32'h0);
    wait_quiet();
    check_all_registers();
  endtask

  // MAIN
  initial begin
    foreach (actions[a]) begin
      actions[a].open = 0;
      actions[a].closed = 1;
    end
    foreach (level_time[i]) begin
      level_time[i] = -1000;
      level_high[i] = 0;
      level_low[i] = 0;
    end
    foreach (send_good[k]) begin
      send_good[k] = 0;
      lane_energy[k] = 0;
    end
    begin
      automatic ctr_model fresh = new();
      hypotheses.push_back(fresh);
    end
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
    end

    // both resets from the start
    core_rst_n = 0;
    apb_rst_n = 0;
    repeat (3) @(posedge core_clk);
    checking = 1;
    #(80.0);
    core_rst_n = 1;
    #(3.3);
    apb_rst_n = 1;
    repeat (4) @(posedge apb_clk);

    case (test_name)
      "workload": run_workload();
      "conflicts": run_conflicts();
      "splits": run_splits();
      "framing": run_framing();
      "reenable": run_reenable();
      "resets": run_resets();
      "overrun": run_overrun();
      "mapwin": run_mapwin();
      "apb": run_apb();
      "crossbar": run_crossbar();
      "metal": run_metal();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    check_register(REG_STATUS);
    if (write_latency_count != 0)
      $display("FIGURE write_latency_cycles %0d", write_latency_max);
    $display("%s: %0d core cycles, %0d crossings written, at most %0d hypotheses", test_name, edge_count,
             write_latency_count, max_hypotheses);
    $display("BENCH PASS");
    $finish;
  end

endmodule
