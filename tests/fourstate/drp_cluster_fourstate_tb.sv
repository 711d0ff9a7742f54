// ============================================================================
// drp_cluster_fourstate_tb.sv : cluster outputs known after reset from X
// ============================================================================

`timescale 1ns/1ps

module drp_cluster_fourstate_tb;

  localparam real CORE_PERIOD_NS   = 1.176;
  localparam real FABRIC_PERIOD_NS = 2.0;

  // A pin pulse of one cycle resets both domains (integration notes,
  // section 2). Each domain counts its cycle n as the one after the (n+1)th
  // rising edge of its clock at which its own reset pin is high. The core
  // reset passes two synchronizer stages, the reset control's register and
  // the dispatch node's register before it clears cfg_error in cycle 3. The
  // fabric reset passes two stages before it clears tx_valid in cycle 1.
  parameter  int RESET_EDGES       = 1;
  localparam int CORE_KNOWN_FROM   = 3;
  localparam int FABRIC_KNOWN_FROM = 1;
  localparam int CORE_CYCLES       = 256;
  localparam int FABRIC_CYCLES     = 150;

  // Control outputs of each domain
  localparam int CORE_CONTROLS   = 8;
  localparam int FABRIC_CONTROLS = 4;
  localparam string FABRIC_NAMES [FABRIC_CONTROLS] = '{"rx_ready", "tx_valid", "tx_last", "tx_error"};

  // ==========================================================================
  // Clocks and device
  // ==========================================================================

  logic clk;
  logic fab_clk;

  logic         rst_n;
  logic         fab_rst_n;
  logic         rx_valid;
  logic         rx_ready;
  logic [255:0] rx_data;
  logic [31:0]  rx_keep;
  logic         rx_last;
  logic         tx_valid;
  logic         tx_ready;
  logic [255:0] tx_data;
  logic [31:0]  tx_keep;
  logic         tx_last;
  logic         tx_error;
  logic [7:0]   cfg_error;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;
  end

  // The fabric clock starts a third of its period later, so that its edges
  // never meet the core clock's in the cycles that the bench counts.
  initial begin
    fab_clk = 1'b0;
    #(FABRIC_PERIOD_NS / 3.0);
    forever #(FABRIC_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  drp_cluster dut (
    .clk       (clk),
    .fab_clk   (fab_clk),
    .rst_n     (rst_n),
    .fab_rst_n (fab_rst_n),
    .rx_valid  (rx_valid),
    .rx_ready  (rx_ready),
    .rx_data   (rx_data),
    .rx_keep   (rx_keep),
    .rx_last   (rx_last),
    .tx_valid  (tx_valid),
    .tx_ready  (tx_ready),
    .tx_data   (tx_data),
    .tx_keep   (tx_keep),
    .tx_last   (tx_last),
    .tx_error  (tx_error),
    .cfg_error (cfg_error),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The beat inputs and scan_in stay X, because nothing may read them while
  // rx_valid and scan_en are low.
  initial begin
    rx_valid = 1'b0;
    rx_data  = 'x;
    rx_keep  = 'x;
    rx_last  = 1'bx;
    tx_ready = 1'b1;
    scan_en  = 1'b0;
    scan_in  = 'x;
  end

  initial begin
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    fab_rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  int  core_last_unknown [CORE_CONTROLS];
  int  fabric_last_unknown [FABRIC_CONTROLS];
  int  data_unknown;
  int  ready_rise;
  bit  core_done;
  bit  fabric_done;

  initial begin
    for (int index = 0; index < CORE_CONTROLS; index++) core_last_unknown[index] = -1;
    core_done = 1'b0;
    wait (rst_n === 1'b1);
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        if ($isunknown(cfg_error[index])) core_last_unknown[index] = cycle;
      end
    end
    core_done = 1'b1;
  end

  initial begin
    logic [FABRIC_CONTROLS-1:0] value;
    for (int index = 0; index < FABRIC_CONTROLS; index++) fabric_last_unknown[index] = -1;
    data_unknown = 0;
    ready_rise = -1;
    fabric_done = 1'b0;
    wait (fab_rst_n === 1'b1);
    for (int cycle = 0; cycle < FABRIC_CYCLES; cycle++) begin
      @(negedge fab_clk);
      value = {tx_error, tx_last, tx_valid, rx_ready};
      for (int index = 0; index < FABRIC_CONTROLS; index++) begin
        if ($isunknown(value[index])) fabric_last_unknown[index] = cycle;
      end
      if (tx_valid === 1'b1 && $isunknown({tx_data, tx_keep})) data_unknown++;
      if (rx_ready === 1'b1 && ready_rise < 0) ready_rise = cycle;
    end
    fabric_done = 1'b1;
  end

  function automatic string known(int last_unknown, int cycles);
    if (last_unknown == cycles - 1) return $sformatf("unknown in the last cycle, %0d", last_unknown);
    return $sformatf("known from cycle %0d", last_unknown + 1);
  endfunction

  initial begin
    int failures;
    int core_from;
    int fabric_from;

    wait (core_done && fabric_done);
    failures = 0;
    core_from = 0;
    fabric_from = 0;
    for (int index = 0; index < CORE_CONTROLS; index++) begin
      $display("fourstate: cfg_error[%0d] %s (core)", index, known(core_last_unknown[index], CORE_CYCLES));
      if (core_last_unknown[index] + 1 > core_from) core_from = core_last_unknown[index] + 1;
      if (core_last_unknown[index] >= CORE_KNOWN_FROM) failures++;
    end
    for (int index = 0; index < FABRIC_CONTROLS; index++) begin
      $display("fourstate: %s %s (fabric)", FABRIC_NAMES[index], known(fabric_last_unknown[index], FABRIC_CYCLES));
      if (fabric_last_unknown[index] + 1 > fabric_from) fabric_from = fabric_last_unknown[index] + 1;
      if (fabric_last_unknown[index] >= FABRIC_KNOWN_FROM) failures++;
    end
    // end of the reset sequence, reported only
    if (ready_rise < 0) $display("fourstate: rx_ready not 1 in %0d fabric cycles", FABRIC_CYCLES);
    else $display("fourstate: rx_ready rises in fabric cycle %0d", ready_rise);
    if (data_unknown != 0) begin
      $display("fourstate: tx_data or tx_keep unknown in %0d cycles with tx_valid high", data_unknown);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "fourstate: FAIL, %0d outputs unknown after core cycle %0d or fabric cycle %0d, %0d reset edges",
             failures, CORE_KNOWN_FROM, FABRIC_KNOWN_FROM, RESET_EDGES);
    end
    $display("fourstate: pass, every control output known from core cycle %0d and fabric cycle %0d (stated %0d and %0d), %0d reset edges, %0d and %0d cycles",
             core_from, fabric_from, CORE_KNOWN_FROM, FABRIC_KNOWN_FROM, RESET_EDGES, CORE_CYCLES, FABRIC_CYCLES);
    $finish;
  end

endmodule
