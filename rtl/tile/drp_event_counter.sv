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
  logic       pending;
  logic [3:0] settled;
  logic [3:0] current;
  logic [4:0] reached;
  logic [4:0] threshold;

  // ---------------------------------------------------------------------------
  // Count before this cycle
  // ---------------------------------------------------------------------------

  // The event of a cycle is registered and added to the count in the next
  // cycle, which leaves only the flag behind the late event. The counter
  // runs on the element's gated clock, and entry restarts it from zero
  // without a separate clear.
  assign settled = (pending & (count != 4'd15)) ? count + 4'd1 : count;
  assign current = context_entry ? 4'd0 : settled;

  // ---------------------------------------------------------------------------
  // Fire on the target event
  // ---------------------------------------------------------------------------

  assign reached = {1'b0, current} + 5'd1;
  assign threshold = (target == 4'd0) ? 5'd1 : {1'b0, target};
  assign fire = occurrence & (reached == threshold);

  // ---------------------------------------------------------------------------
  // Count registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      count <= 4'd0;
      pending <= 1'b0;
    end else begin
      count <= current;
      pending <= occurrence;
    end
  end

endmodule
