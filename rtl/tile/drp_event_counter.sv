// ============================================================================
// drp_event_counter.sv : flag event counter of one element
// ============================================================================

module drp_event_counter (
  input  logic       clock,
  input  logic       rst_n,
  input  logic       context_entry,
  input  logic       occurrence,
  input  logic [3:0] target,
  output logic       fire
);

  logic [3:0] count;
  logic [3:0] start_count;
  logic [4:0] reached;
  logic [4:0] threshold;

  // ---------------------------------------------------------------------------
  // Count of the executing context
  // ---------------------------------------------------------------------------

  // The counter is clocked under the element's mask, so it restarts from
  // zero in the first cycle of a newly entered context instead of being
  // cleared by a separate write.
  assign start_count = context_entry ? 4'd0 : count;
  assign reached = {1'b0, start_count} + 5'd1;
  assign threshold = (target == 4'd0) ? 5'd1 : {1'b0, target};
  assign fire = occurrence & (reached == threshold);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else if (occurrence & (start_count != 4'd15)) begin
      count <= reached[3:0];
    end else begin
      count <= start_count;
    end
  end

endmodule
