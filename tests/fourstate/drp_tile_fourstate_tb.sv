// ============================================================================
// drp_tile_fourstate_tb.sv : tile outputs known after reset from X
// ============================================================================

`timescale 1ns/1ps

module drp_tile_fourstate_tb;

  localparam real PERIOD_NS = 1.176;

  // One edge with rst_n low resets the tile (interface specification, 1.8).
  // Cycle n is the one after the (n+1)th rising edge with rst_n high, so the
  // reset ends on the edge that starts cycle 1.
  localparam int RESET_EDGES = 1;
  localparam int KNOWN_FROM  = 1;
  localparam int CYCLES      = 64;

  // Control outputs
  localparam int CONTROLS = 6;
  localparam string NAMES [CONTROLS] = '{"in_ready", "out_valid", "out_last", "out_error", "busy", "cfg_error"};

  // ==========================================================================
  // Clock and device
  // ==========================================================================

  logic clk;

  logic        rst_n;
  logic        clk_en;
  logic        busy;
  logic        cfg_error;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [7:0]  in_keep;
  logic        in_last;
  logic        in_cfg;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic [7:0]  out_keep;
  logic        out_last;
  logic        out_error;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  drp_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clk_en    (clk_en),
    .busy      (busy),
    .cfg_error (cfg_error),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_keep   (in_keep),
    .in_last   (in_last),
    .in_cfg    (in_cfg),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_keep  (out_keep),
    .out_last  (out_last),
    .out_error (out_error),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The word inputs and scan_in stay X, because nothing may read them while
  // in_valid and scan_en are low. Every other input is known, and clk_en
  // follows the dispatch node, high through reset and four cycles after,
  // then low, then high again.
  initial begin
    rst_n     = 1'b0;
    clk_en    = 1'b1;
    in_valid  = 1'b0;
    in_data   = 'x;
    in_keep   = 'x;
    in_last   = 1'bx;
    in_cfg    = 1'bx;
    out_ready = 1'b1;
    scan_en   = 1'b0;
    scan_in   = 'x;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  function automatic logic [CONTROLS-1:0] controls();
    return {cfg_error, busy, out_error, out_last, out_valid, in_ready};
  endfunction

  int last_unknown [CONTROLS];
  int data_unknown;
  int cycle;

  function automatic string known(int last);
    if (last == CYCLES - 1) return $sformatf("unknown in the last cycle, %0d", last);
    return $sformatf("known from cycle %0d", last + 1);
  endfunction

  initial begin
    int failures;
    int known_from;
    logic [CONTROLS-1:0] value;

    for (int index = 0; index < CONTROLS; index++) last_unknown[index] = -1;
    data_unknown = 0;

    wait (rst_n === 1'b1);
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      value = controls();
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(value[index])) last_unknown[index] = cycle;
      end
      if (out_valid === 1'b1 && $isunknown({out_data, out_keep})) data_unknown++;
      if (cycle == 3) clk_en = 1'b0;
      if (cycle == CYCLES / 2) clk_en = 1'b1;
    end

    failures = 0;
    known_from = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("fourstate: %s %s", NAMES[index], known(last_unknown[index]));
      if (last_unknown[index] + 1 > known_from) known_from = last_unknown[index] + 1;
      if (last_unknown[index] >= KNOWN_FROM) failures++;
    end
    if (data_unknown != 0) begin
      $display("fourstate: out_data or out_keep unknown in %0d cycles with out_valid high", data_unknown);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "fourstate: FAIL, %0d outputs unknown after cycle %0d, %0d reset edges, %0d cycles",
             failures, KNOWN_FROM, RESET_EDGES, CYCLES);
    end
    $display("fourstate: pass, every control output known from cycle %0d (stated %0d), %0d reset edges, %0d cycles",
             known_from, KNOWN_FROM, RESET_EDGES, CYCLES);
    $finish;
  end

endmodule
