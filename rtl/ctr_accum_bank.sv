// One bank's tower pre-sums, accumulators and saturated write word.
module ctr_accum_bank (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [2:0]  port_valid,
  input  logic [5:0]  port_etas,
  input  logic [53:0] port_energies,
  input  logic        load,
  input  logic        complete,
  output logic [63:0] write_word
);

  logic word_clock;

  ctr_clock_gate word_gate (
    .clock      (clock),
    .reset_n    (reset_n),
    .enable     (complete),
    .scan_en    (scan_en),
    .gated_clock(word_clock)
  );

  for (genvar eta = 0; eta < 4; eta++) begin : towers
    // S4 PRE-SUM
    logic [17:0] terms [3];
    logic [2:0]  hits;
    logic [19:0] presum;
    logic        presum_held;
    logic        presum_clock;

    for (genvar port = 0; port < 3; port++) begin : port_terms
      assign hits[port] = port_valid[port] & (port_etas[2*port +: 2] == 2'(eta));
      assign terms[port] = {18{hits[port]}} & port_energies[18*port +: 18];
    end

    assign presum_held = presum != 20'd0;

    // A tower without a hit would capture zero, so the gate opens on a hit or to clear a
    // pre-sum that is not zero yet. The register then holds the same value as an ungated one.
    ctr_clock_gate presum_gate (
      .clock      (clock),
      .reset_n    (reset_n),
      .enable     ((|hits) | presum_held),
      .scan_en    (scan_en),
      .gated_clock(presum_clock)
    );

    always_ff @(posedge presum_clock or negedge reset_n) begin
      if (!reset_n) begin
        presum <= 20'd0;
      end else begin
        presum <= {2'd0, terms[0]} + {2'd0, terms[1]} + {2'd0, terms[2]};
      end
    end

    // S5 ACCUMULATE
    // The load selects after the adder, so it stays off the carry path of the loop.
    logic [23:0] sum;
    logic [23:0] total;
    logic        sum_clock;

    assign total = sum + {4'd0, presum};

    // Adding a zero pre-sum keeps the sum, so the gate opens only on a load or a pre-sum that
    // is not zero.
    ctr_clock_gate sum_gate (
      .clock      (clock),
      .reset_n    (reset_n),
      .enable     (load | presum_held),
      .scan_en    (scan_en),
      .gated_clock(sum_clock)
    );

    always_ff @(posedge sum_clock or negedge reset_n) begin
      if (!reset_n) begin
        sum <= 24'd0;
      end else begin
        sum <= load ? {4'd0, presum} : total;
      end
    end

    // S6 WRITE WORD
    always_ff @(posedge word_clock or negedge reset_n) begin
      if (!reset_n) begin
        write_word[16*eta +: 16] <= 16'd0;
      end else begin
        write_word[16*eta +: 16] <= (sum[23:16] != 8'd0) ? 16'hffff : sum[15:0];
      end
    end
  end

endmodule
