// ============================================================================
// clock_gate_cell.sv : zero-delay model of sg13g2_slgcp_1 for netlist runs
// ============================================================================
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
