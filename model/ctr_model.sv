package ctr_model_pkg;

  localparam int SPLIT_CAPABLE = 4;
  localparam int METAL_REVISION = 1;
  localparam int LANES = 8;
  localparam int CELLS = 48;
  localparam int TOWERS = 32;
  localparam int BANKS = 8;
  localparam int PORTS = 3;
  localparam int CROSSINGS = 18;
  localparam int OUT_LANES = 6;
  localparam int WRITE_LATENCY = 7;
  localparam int MIN_HANDOVER = 58;
  localparam int ACTIONS = 4;
  localparam int ERROR_HISTORY = 6;

  // REGISTER OFFSETS
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_OVERRUNS = 12'h008;
  localparam bit [11:0] REG_FRAMES = 12'h00C;
  localparam bit [11:0] REG_DROP01 = 12'h010;
  localparam bit [11:0] REG_DROP23 = 12'h014;
  localparam bit [11:0] REG_DROP45 = 12'h018;
  localparam bit [11:0] REG_DROP67 = 12'h01C;
  localparam bit [11:0] REG_PARAM = 12'h020;
  localparam bit [11:0] REG_MAP = 12'h100;

  typedef struct packed {
    longint tick;
    int crossing;
    bit counted;                         // data from the exact phase of a run
    int unsigned energy;                 // sum of the crossing's cells
    bit [TOWERS*16-1:0] towers;
  } write_t;

  typedef struct packed {
    longint start;
    int lane;
    int crossing;
    bit counted;
    int unsigned energy;
    bit [TOWERS*8-1:0] towers;
  } send_t;

  // NUMBER FORMATS
  function automatic int unsigned decompress(bit [6:0] code);
    int unsigned exponent = code[6:3];
    int unsigned mantissa = code[2:0];
    if (exponent == 0)
      return mantissa;
    return (8 + mantissa) << (exponent - 1);
  endfunction

  function automatic bit [7:0] compress(int unsigned value);
    int lead;
    if (value > 65535)
      value = 65535;
    if (value < 16)
      return 8'(value);
    lead = 15;
    while (value[lead] == 1'b0)
      lead--;
    return {4'(lead - 3), 4'(value >> (lead - 4))};
  endfunction

  function automatic int unsigned secondary_share(int unsigned energy, bit [1:0] split);
    case (split)
      2'd1: return energy >> 2;
      2'd2: return energy >> 1;
      2'd3: return energy - (energy >> 2);
      default: return 0;
    endcase
  endfunction

  function automatic int bank_of(int tower);
    return ((tower >> 3) + (tower & 7)) % BANKS;
  endfunction

  function automatic bit split_capable(int index);
    return (index % 2 == 0) && ((index % 16) / 2 < SPLIT_CAPABLE);
  endfunction

  function automatic bit is_mapped(bit [11:0] address);
    bit [11:0] offset = {address[11:2], 2'b00};
    return offset <= REG_PARAM || (offset >= REG_MAP && offset < REG_MAP + 4 * CELLS);
  endfunction

  class ctr_model;

    // MAP
    bit [4:0] primary[CELLS];
    bit [4:0] second[CELLS];
    bit [1:0] split[CELLS];

    // CONTROL AND STATUS
    bit enable;
    bit irq_enable;
    bit overrun_irq_enable;
    bit misaligned;
    bit framing;
    bit overrun;
    bit conflict;
    bit [15:0] drops[BANKS];
    bit [15:0] overruns;
    bit [15:0] frames;

    // FRAMING
    bit locked;
    bit seen_idle;
    int position;
    int crossing;

    // ACCUMULATION AND FRAME BUFFER
    int unsigned sums[TOWERS];
    bit [TOWERS*16-1:0] frame_words[CROSSINGS];
    bit frame_counted[CROSSINGS];
    int unsigned frame_energy[CROSSINGS];
    int unsigned crossing_energy;
    bit counted;
    bit parity;
    bit accepted_any;
    longint last_accepted;

    // PORT TIMING
    write_t writes[$];
    send_t sends[$];                     // in order of start
    bit status_write;
    bit status_frame;
    bit running;
    bit running_next;
    longint running_fall;
    bit [ERROR_HISTORY-1:0] error_history;

    // BOOKKEEPING FOR THE TESTBENCH
    longint applied[ACTIONS];
    bit [31:0] read_values[$];
    real read_times[$];                  // when each read value was first held
    longint last_data_edges[$];
    int drops_total;

    function new();
      reset();
    endfunction

    function ctr_model clone();
      ctr_model copy = new this;
      return copy;
    endfunction

    function void reset();
      foreach (primary[i]) begin
        primary[i] = 0;
        second[i] = 0;
        split[i] = 0;
      end
      enable = 0;
      irq_enable = 0;
      overrun_irq_enable = 0;
      misaligned = 0;
      framing = 0;
      overrun = 0;
      conflict = 0;
      foreach (drops[b])
        drops[b] = 0;
      overruns = 0;
      frames = 0;
      locked = 0;
      seen_idle = 0;
      position = 0;
      crossing = 0;
      foreach (sums[t])
        sums[t] = 0;
      foreach (frame_words[j]) begin
        frame_words[j] = 0;
        frame_counted[j] = 0;
        frame_energy[j] = 0;
      end
      crossing_energy = 0;
      counted = 0;
      parity = 0;
      accepted_any = 0;
      last_accepted = 0;
      writes.delete();
      sends.delete();
      status_write = 0;
      status_frame = 0;
      running = 0;
      running_next = 0;
      running_fall = -100;
      error_history = 0;
      foreach (applied[a])
        applied[a] = -1;
      read_values.delete();
      read_times.delete();
      last_data_edges.delete();
    endfunction

    // REGISTER ACCESS
    function bit [31:0] read_register(bit [11:0] address);
      bit [11:0] offset = {address[11:2], 2'b00};
      if (offset >= REG_MAP && offset < REG_MAP + 4 * CELLS) begin
        int index = (offset - REG_MAP) / 4;
        return {14'd0, split[index], 3'd0, second[index], 3'd0, primary[index]};
      end
      case (offset)
        REG_CTRL: return {29'd0, overrun_irq_enable, irq_enable, enable};
        REG_STATUS: return {26'd0, parity, conflict, overrun, framing, misaligned, enable && locked};
        REG_OVERRUNS: return {16'd0, overruns};
        REG_FRAMES: return {16'd0, frames};
        REG_DROP01: return {drops[1], drops[0]};
        REG_DROP23: return {drops[3], drops[2]};
        REG_DROP45: return {drops[5], drops[4]};
        REG_DROP67: return {drops[7], drops[6]};
        REG_PARAM: return {24'd0, 4'(METAL_REVISION), 4'(SPLIT_CAPABLE)};
        default: return 0;
      endcase
    endfunction

    function void write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [11:0] offset = {address[11:2], 2'b00};
      if (offset >= REG_MAP && offset < REG_MAP + 4 * CELLS) begin
        int index = (offset - REG_MAP) / 4;
        if (strobe[0])
          primary[index] = data[4:0];
        if (strobe[1] && split_capable(index))
          second[index] = data[12:8];
        if (strobe[2] && split_capable(index))
          split[index] = data[17:16];
        return;
      end
      case (offset)
        REG_CTRL:
          if (strobe[0]) begin
            if (!data[0]) begin
              locked = 0;
              seen_idle = 0;
              position = 0;
            end
            enable = data[0];
            irq_enable = data[1];
            overrun_irq_enable = data[2];
          end
        REG_STATUS:
          if (strobe[0]) begin
            if (data[1])
              misaligned = 0;
            if (data[2])
              framing = 0;
            if (data[3]) begin
              overrun = 0;
              overruns = 0;
            end
            if (data[4]) begin
              conflict = 0;
              foreach (drops[b])
                drops[b] = 0;
            end
          end
        default: ;
      endcase
    endfunction

    // ONE CORE EDGE
    function void step(longint tick, bit [LANES-1:0] valid, bit [LANES*16-1:0] data, bit exact);
      while (writes.size() != 0 && writes[0].tick <= tick)
        write_crossing(writes.pop_front(), tick);

      running = running_next;
      counted = exact;
      sample(tick, valid, data);
      if (running && !(enable && locked))
        running_fall = tick + 1;
      running_next = enable && locked;
      error_history = {error_history[ERROR_HISTORY-2:0], misaligned | framing | overrun};
    endfunction

    function void sample(longint tick, bit [LANES-1:0] valid, bit [LANES*16-1:0] data);
      bit data_cycle;
      if (!enable) begin
        locked = 0;
        seen_idle = 0;
        position = 0;
        return;
      end

      data_cycle = $countones(valid) >= 5;
      if (valid != (data_cycle ? {LANES{1'b1}} : {LANES{1'b0}}))
        misaligned = 1;

      if (!locked) begin
        if (!data_cycle)
          seen_idle = 1;
        else if (seen_idle) begin
          locked = 1;
          position = 0;
          crossing = 0;
          count(tick, valid, data);
        end
      end else if (data_cycle) begin
        if (position == 6) begin
          framing = 1;
          position = 0;
        end
        count(tick, valid, data);
      end else if (position == 6)
        position = 0;
      else
        framing = 1;
    endfunction

    // CONTRIBUTIONS, GRANT AND ACCUMULATION
    function void count(longint tick, bit [LANES-1:0] valid, bit [LANES*16-1:0] data);
      int cycle = position % 3;
      bit present[16 + SPLIT_CAPABLE];
      int tower[16 + SPLIT_CAPABLE];
      int unsigned energy[16 + SPLIT_CAPABLE];
      int taken[BANKS];
      int dropped[BANKS];

      foreach (present[n])
        present[n] = 0;
      if (cycle == 0)
        crossing_energy = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!valid[lane])
          continue;
        for (int slot = 0; slot < 2; slot++) begin
          int index = 16 * cycle + 2 * lane + slot;
          int unsigned whole = decompress(data[16 * lane + 7 * slot +: 7]);
          int unsigned share = 0;
          crossing_energy += whole;
          if (slot == 0 && lane < SPLIT_CAPABLE && split[index] != 0) begin
            share = secondary_share(whole, split[index]);
            present[16 + lane] = 1;
            tower[16 + lane] = second[index];
            energy[16 + lane] = share;
          end
          present[2 * lane + slot] = 1;
          tower[2 * lane + slot] = primary[index];
          energy[2 * lane + slot] = whole - share;
          if (energy[2 * lane + slot] + share != whole)
            $error("model: split of index %0d does not conserve %0d", index, whole);
        end
      end

      if (cycle == 0)
        foreach (sums[t])
          sums[t] = 0;
      foreach (taken[b]) begin
        taken[b] = 0;
        dropped[b] = 0;
      end
      foreach (present[n]) begin
        int bank;
        if (!present[n])
          continue;
        bank = bank_of(tower[n]);
        if (taken[bank] < PORTS) begin
          taken[bank]++;
          sums[tower[n]] += energy[n];
        end else
          dropped[bank]++;
      end
      foreach (dropped[b])
        if (dropped[b] != 0) begin
          conflict = 1;
          drops_total += dropped[b];
          drops[b] = (drops[b] + dropped[b] > 65535) ? 16'hFFFF : 16'(drops[b] + dropped[b]);
        end

      position++;
      if (cycle == 2) begin
        write_t word;
        word.tick = tick + WRITE_LATENCY - 1;
        word.crossing = crossing;
        word.counted = counted;
        word.energy = crossing_energy;
        for (int t = 0; t < TOWERS; t++)
          word.towers[16 * t +: 16] = (sums[t] > 65535) ? 16'hFFFF : 16'(sums[t]);
        writes.push_back(word);
        last_data_edges.push_back(tick);
        crossing = (crossing + 1) % CROSSINGS;
      end
    endfunction

    // FRAME BUFFER AND HAND-OVER
    function void write_crossing(write_t word, longint tick);
      frame_words[word.crossing] = word.towers;
      frame_counted[word.crossing] = word.counted;
      frame_energy[word.crossing] = word.energy;
      status_write = !status_write;
      if (word.crossing != CROSSINGS - 1)
        return;

      status_frame = !status_frame;
      frames++;
      if (!accepted_any || tick - last_accepted >= MIN_HANDOVER) begin
        accepted_any = 1;
        last_accepted = tick;
        for (int q = 0; q < 3; q++)
          for (int k = 0; k < OUT_LANES; k++) begin
            send_t send;
            send.start = tick + 4 + 21 * q + k;
            send.lane = k;
            send.crossing = 6 * q + k;
            send.counted = frame_counted[6 * q + k];
            send.energy = frame_energy[6 * q + k];
            for (int t = 0; t < TOWERS; t++)
              send.towers[8 * t +: 8] = compress(frame_words[6 * q + k][16 * t +: 16]);
            sends.push_back(send);
          end
      end else begin
        overrun = 1;
        if (overruns != 16'hFFFF)
          overruns++;
      end
      parity = !parity;
    endfunction

    // EXPECTED OUTPUTS AFTER AN EDGE
    function int lane_send(int k, longint tick);
      while (sends.size() != 0 && sends[0].start + 15 < tick)
        void'(sends.pop_front());
      foreach (sends[s])
        if (sends[s].lane == k && sends[s].start <= tick && sends[s].start + 15 >= tick)
          return s;
        else if (sends[s].start > tick)
          break;
      return -1;
    endfunction

    function void lane_output(int k, longint tick, output bit valid, output bit [15:0] data);
      int s = lane_send(k, tick);
      valid = s >= 0;
      data = 0;
      if (valid)
        data = sends[s].towers[16 * (tick - sends[s].start) +: 16];
    endfunction

    function bit irq_level();
      return (conflict && irq_enable) || (overrun && overrun_irq_enable);
    endfunction

    // STATE COMPARISON FOR MERGING HYPOTHESES
    function bit same(ctr_model other);
      if (enable != other.enable || irq_enable != other.irq_enable ||
          overrun_irq_enable != other.overrun_irq_enable || misaligned != other.misaligned ||
          framing != other.framing || overrun != other.overrun || conflict != other.conflict ||
          overruns != other.overruns || frames != other.frames || locked != other.locked ||
          seen_idle != other.seen_idle || position != other.position || crossing != other.crossing ||
          parity != other.parity || accepted_any != other.accepted_any ||
          last_accepted != other.last_accepted || status_write != other.status_write ||
          status_frame != other.status_frame || running != other.running ||
          running_next != other.running_next || running_fall != other.running_fall ||
          error_history != other.error_history)
        return 0;
      foreach (applied[a])
        if ((applied[a] < 0) != (other.applied[a] < 0))
          return 0;
      foreach (primary[i])
        if (primary[i] != other.primary[i] || second[i] != other.second[i] || split[i] != other.split[i])
          return 0;
      foreach (drops[b])
        if (drops[b] != other.drops[b])
          return 0;
      foreach (sums[t])
        if (sums[t] != other.sums[t])
          return 0;
      foreach (frame_words[j])
        if (frame_words[j] != other.frame_words[j] || frame_energy[j] != other.frame_energy[j])
          return 0;
      if (crossing_energy != other.crossing_energy)
        return 0;
      if (writes.size() != other.writes.size())
        return 0;
      foreach (writes[w])
        if (writes[w] != other.writes[w])
          return 0;
      if (sends.size() != other.sends.size())
        return 0;
      foreach (sends[s])
        if (sends[s] != other.sends[s])
          return 0;
      return 1;
    endfunction

  endclass

endpackage
