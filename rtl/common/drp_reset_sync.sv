// ============================================================================
// drp_reset_sync.sv : reset pin synchronizer, two stages
// ============================================================================

module drp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  // The pin is sampled as data, because no scan flop of the kit has an
  // asynchronous clear. A low pulse of one clock period is caught, and both
  // assertion and release reach the domain two edges later.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
