// ============================================================================
// drp_scan_lockup.sv : lockup latch of the kit for scan chains
// ============================================================================

module drp_scan_lockup (
  input  logic clock,
  input  logic d,
  output logic q
);

  // The kit's latch is open while the clock is low, so a bit launched on a
  // rising edge reaches the next chain half a cycle later. That holds the
  // bit for a whole high phase, whatever the skew between the two trees.
  DLLx1_ASAP7_75t_L u_cell (
    .CLK (clock),
    .D   (d),
    .Q   (q)
  );

endmodule
