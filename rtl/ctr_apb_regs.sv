// APB4 completer with a request and acknowledge crossing to the core registers.
module ctr_apb_regs #(
  parameter int SPLIT_CAPABLE = 8
) (
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        core_rst_n,         // raw pin, tells the APB side that the core is in reset
  input  logic        scan_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq_conflict,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  output logic        enable,
  output logic        map_write,
  output logic [5:0]  map_index,
  output logic [17:0] map_write_data,
  output logic [2:0]  map_write_strobe,
  input  logic [31:0] map_read_data,
  input  logic        running,
  input  logic        parity,
  input  logic        misaligned_event,
  input  logic        framing_event,
  input  logic        handover_event,
  input  logic        overrun_event,
  input  logic [39:0] drop_counts,
  output logic        status_error
);

  // HELD REQUEST
  // Address, data, strobes and direction have no reset, so that a request already
  // in the core's synchroniser completes with the values it was given.
  logic [9:0]  held_address;
  logic [17:0] held_data;
  logic [2:0]  held_strobe;
  logic        held_write;
  logic [31:0] held_read_data;
  logic        request;
  logic        acknowledge;

  // APB SIDE
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CAPTURED = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;

  logic [1:0] state;
  logic       core_ready_async;
  logic       core_ready;
  logic       acknowledge_apb;
  logic       settle_first;
  logic       settled;
  logic       start;
  logic       mapped;
  logic [9:0] word_address;

  ctr_reset_sync core_ready_sync (
    .clock      (apb_clk),
    .reset_in_n (core_rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(core_ready_async)
  );

  // The synchroniser's output falls the moment core_rst_n does. This flip-flop alone samples
  // it, so every register below takes the core reset at the same edge. It is not reset, so that
  // an APB reset keeps the view of the core.
  always_ff @(posedge apb_clk) begin
    core_ready <= core_ready_async;
  end

  ctr_sync acknowledge_sync (
    .clock   (apb_clk),
    .reset_n (apb_reset_n),
    .data_in (acknowledge),
    .data_out(acknowledge_apb)
  );

  assign word_address = apb_paddr[11:2];
  assign mapped = (word_address <= 10'd8) | ((word_address >= 10'h040) & (word_address < 10'h070));
  assign start = apb_psel & ~(apb_penable & apb_pready);

  always_ff @(posedge apb_clk) begin
    if ((state == IDLE) & start & mapped & core_ready) begin
      held_address <= word_address;
      held_data <= apb_pwdata[17:0];
      held_strobe <= apb_pstrb[2:0];
      held_write <= apb_pwrite;
    end
  end

  // The acknowledge synchroniser restarts from 0 after an APB reset, so a new
  // request waits two cycles until it shows the core's real acknowledge.
  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      settle_first <= 1'b0;
      settled <= 1'b0;
    end else begin
      settle_first <= 1'b1;
      settled <= settle_first;
    end
  end

  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
      case (state)
        IDLE: begin
          if (start & ~(mapped & core_ready)) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (start) begin
            state <= CAPTURED;
          end
        end
        CAPTURED: begin
          if (!core_ready) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= IDLE;
          end else if (settled & ~acknowledge_apb) begin
            request <= 1'b1;
            state <= WAITING;
          end
        end
        default: begin
          if (!core_ready) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            request <= 1'b0;
            state <= IDLE;
          end else if (acknowledge_apb) begin
            apb_pready <= 1'b1;
            apb_prdata <= held_write ? 32'd0 : held_read_data;
            request <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // CORE HANDSHAKE
  logic request_core;
  logic access;
  logic write_access;

  ctr_sync request_sync (
    .clock   (core_clk),
    .reset_n (core_reset_n),
    .data_in (request),
    .data_out(request_core)
  );

  assign access = request_core & ~acknowledge;
  assign write_access = access & held_write;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  // DECODE
  logic is_control;
  logic is_status;
  logic is_map;

  assign is_control = held_address == 10'd0;
  assign is_status = held_address == 10'd1;
  assign is_map = held_address[9:6] == 4'd1;

  assign map_write = write_access & is_map;
  assign map_index = held_address[5:0];
  assign map_write_data = held_data;
  assign map_write_strobe = held_strobe;

  // CONTROL
  logic irq_enable;
  logic overrun_irq_enable;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      enable <= 1'b0;
      irq_enable <= 1'b0;
      overrun_irq_enable <= 1'b0;
    end else if (write_access & is_control & held_strobe[0]) begin
      enable <= held_data[0];
      irq_enable <= held_data[1];
      overrun_irq_enable <= held_data[2];
    end
  end

  // STICKY FLAGS
  logic status_clear;
  logic clear_misaligned;
  logic clear_framing;
  logic clear_overrun;
  logic clear_conflict;
  logic misaligned;
  logic framing;
  logic overrun;
  logic conflict;
  logic misaligned_next;
  logic framing_next;
  logic overrun_next;
  logic conflict_event;

  assign status_clear = write_access & is_status & held_strobe[0];
  assign clear_misaligned = status_clear & held_data[1];
  assign clear_framing = status_clear & held_data[2];
  assign clear_overrun = status_clear & held_data[3];
  assign clear_conflict = status_clear & held_data[4];

  assign conflict_event = drop_counts != 40'd0;

  assign misaligned_next = misaligned_event | (misaligned & ~clear_misaligned);
  assign framing_next = framing_event | (framing & ~clear_framing);
  assign overrun_next = overrun_event | (overrun & ~clear_overrun);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      misaligned <= 1'b0;
      framing <= 1'b0;
      overrun <= 1'b0;
      conflict <= 1'b0;
      status_error <= 1'b0;
    end else begin
      misaligned <= misaligned_next;
      framing <= framing_next;
      overrun <= overrun_next;
      conflict <= conflict_event | (conflict & ~clear_conflict);
      status_error <= misaligned_next | framing_next | overrun_next;
    end
  end

  // COUNTERS
  logic [15:0] overruns;
  logic [15:0] frames;
  logic [15:0] drops [8];
  logic        overruns_clock;
  logic        frames_clock;
  logic [16:0] overruns_sum;

  ctr_clock_gate overruns_gate (
    .clock      (core_clk),
    .reset_n    (core_reset_n),
    .enable     (overrun_event | clear_overrun),
    .scan_en    (scan_en),
    .gated_clock(overruns_clock)
  );

  ctr_clock_gate frames_gate (
    .clock      (core_clk),
    .reset_n    (core_reset_n),
    .enable     (handover_event),
    .scan_en    (scan_en),
    .gated_clock(frames_clock)
  );

  assign overruns_sum = {1'b0, overruns} + {16'd0, overrun_event};

  always_ff @(posedge overruns_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      overruns <= 16'd0;
    end else if (clear_overrun) begin
      overruns <= {15'd0, overrun_event};
    end else begin
      overruns <= overruns_sum[16] ? 16'hffff : overruns_sum[15:0];
    end
  end

  always_ff @(posedge frames_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frames <= 16'd0;
    end else begin
      frames <= frames + 16'd1;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : drop_counters
    logic        drop_clock;
    logic [4:0]  drop;
    logic [16:0] drop_sum;
    logic [15:0] count;

    assign drop = drop_counts[5*bank +: 5];
    assign drop_sum = {1'b0, count} + {12'd0, drop};

    ctr_clock_gate drop_gate (
      .clock      (core_clk),
      .reset_n    (core_reset_n),
      .enable     ((drop != 5'd0) | clear_conflict),
      .scan_en    (scan_en),
      .gated_clock(drop_clock)
    );

    always_ff @(posedge drop_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        count <= 16'd0;
      end else if (clear_conflict) begin
        count <= {11'd0, drop};
      end else begin
        count <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
      end
    end

    assign drops[bank] = count;
  end

  // READ DATA
  localparam logic [3:0] METAL_REVISION = 4'd1;

  logic [31:0] read_value;

  always_comb begin
    case (held_address)
      10'd0: read_value = {29'd0, overrun_irq_enable, irq_enable, enable};
      10'd1: read_value = {26'd0, parity, conflict, overrun, framing, misaligned, running};
      10'd2: read_value = {16'd0, overruns};
      10'd3: read_value = {16'd0, frames};
      10'd4: read_value = {drops[1], drops[0]};
      10'd5: read_value = {drops[3], drops[2]};
      10'd6: read_value = {drops[5], drops[4]};
      10'd7: read_value = {drops[7], drops[6]};
      10'd8: read_value = {24'd0, METAL_REVISION, 4'(SPLIT_CAPABLE)};
      default: read_value = is_map ? map_read_data : 32'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (access & ~held_write) begin
      held_read_data <= read_value;
    end
  end

  // INTERRUPT
  logic irq_core;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= (conflict & irq_enable) | (overrun & overrun_irq_enable);
    end
  end

  ctr_sync irq_sync (
    .clock   (apb_clk),
    .reset_n (apb_reset_n),
    .data_in (irq_core),
    .data_out(irq_conflict)
  );

endmodule
