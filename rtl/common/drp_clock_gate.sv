// ============================================================================
// drp_clock_gate.sv : integrated clock gate of the kit
// ============================================================================

module drp_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // The kit cell is instantiated so that synthesis, timing and the simulator
  // all see the same latch-based gate with its clock-gating checks.
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
