// Clock gate built on the kit's latch-based gating cell.
module ctr_clock_gate (
  input  logic clock,
  input  logic reset_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  // The gate is held open in reset, so that the gated flops also see clock edges while their
  // clear is low. A flop model that starts with its clear already low is cleared only at an edge.
  logic gate_enable;

  assign gate_enable = enable | ~reset_n;

  sg13g2_slgcp_1 gate_cell (
    .GATE(gate_enable),
    .SCE (scan_en),
    .CLK (clock),
    .GCLK(gated_clock)
  );

endmodule
