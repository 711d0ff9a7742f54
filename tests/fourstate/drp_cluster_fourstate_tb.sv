// ============================================================================
// drp_cluster_fourstate_tb.sv : cluster outputs known after reset from X
// ============================================================================

`timescale 1ns/1ps

module drp_cluster_fourstate_tb;

  localparam real CORE_PERIOD_NS   = 1.176;
  localparam real FABRIC_PERIOD_NS = 2.0;

  // A pin pulse of one cycle resets both domains (integration notes,
  // section 2). Each domain counts cycle n as the one after the (n+1)th
  // rising edge of its clock with its own reset pin high. The core reset
  // passes two synchronizer stages, the reset control's register and the
  // dispatch node's register, and clears cfg_error in cycle 3. The fabric
  // reset passes two stages and clears tx_valid in cycle 1.
  parameter  int RESET_EDGES       = 1;
  localparam int CORE_KNOWN_FROM   = 3;
  localparam int FABRIC_KNOWN_FROM = 1;
  localparam int CORE_CYCLES       = 256;
  localparam int FABRIC_CYCLES     = 150;

  // Control outputs of each domain
  // tx_last and tx_error come from the tx output register, which loads only
  // on a beat and has no reset. Both bits count only with tx_valid
  // (interface specification, 2.3), so they are judged with the data.
  localparam int CORE_CONTROLS   = 8;
  localparam int FABRIC_CONTROLS = 2;
  localparam string FABRIC_NAMES [FABRIC_CONTROLS] = '{"rx_ready", "tx_valid"};

  // Seeded handshake registers
  // The handshake registers of the reset control have no reset by design,
  // because a cleared synchronizer stage would read as a handshake edge
  // that the other side never made (specification, section 2). Only the
  // handshake clears them. Silicon powers them up in some 0/1 state that
  // the handshake resolves, but in a four-state netlist they feed each
  // other and stay X for good. The bench loads only the registers below,
  // on the first edge of their own clock, with values drawn from
  // +fourstate_seed, and fails a run in which one does not hold its value
  // after that edge. Every other register starts at X, the first stage of
  // each pin synchronizer included, which takes the held pin on that edge.
  localparam int SEEDED_CORE   = 11;
  localparam int SEEDED_FABRIC = 13;
  localparam string SEEDED_CORE_NAMES [SEEDED_CORE] = '{
    "u_reset_control.core_state[0]", "u_reset_control.core_state[1]", "u_reset_control.core_pending",
    "u_reset_control.core_request", "u_reset_control.core_reset_q", "u_reset_control.core_up",
    "u_reset_control.u_fab_sync.stage1[0]", "u_reset_control.u_fab_sync.stage1[1]",
    "u_reset_control.u_fab_sync.stage2[0]", "u_reset_control.u_fab_sync.stage2[1]",
    "u_reset_control.u_core_pin_sync.stage2"
  };
  localparam string SEEDED_FABRIC_NAMES [SEEDED_FABRIC] = '{
    "u_reset_control.fab_state[0]", "u_reset_control.fab_state[1]", "u_reset_control.fab_request",
    "u_reset_control.fab_ack", "u_reset_control.fab_hold_q", "u_reset_control.core_pin_seen_q",
    "u_reset_control.restart",
    "u_reset_control.u_core_sync.stage1[0]", "u_reset_control.u_core_sync.stage1[1]",
    "u_reset_control.u_core_sync.stage2[0]", "u_reset_control.u_core_sync.stage2[1]",
    "u_reset_control.u_fab_pin_sync.stage2", "u_reset_control.u_core_pin_seen.stage2"
  };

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

  // The fabric clock starts a third of its period late, so its edges never
  // meet the core clock's in the counted cycles.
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
  // Seeded start
  // ==========================================================================

  logic [SEEDED_CORE-1:0]   seed_core_value;
  logic [SEEDED_FABRIC-1:0] seed_fabric_value;
  int                       seed;
  int                       seed_failures;
  bit                       seed_core_done;
  bit                       seed_fabric_done;

  // Load tasks, written for the RTL or the netlist from the lists above
`include "fourstate_seed.svh"

  initial begin
    if (!$value$plusargs("fourstate_seed=%d", seed)) $fatal(1, "fourstate: FAIL, no +fourstate_seed");
    seed_core_value   = SEEDED_CORE'($urandom(seed));
    seed_fabric_value = SEEDED_FABRIC'($urandom());
    seed_failures     = 0;
    seed_hold_core();
    seed_hold_fabric();
  end

  initial begin
    logic [SEEDED_CORE-1:0] value;
    seed_core_done = 1'b0;
    @(posedge clk);
    @(negedge clk);
    seed_release_core();
    value = seed_read_core();
    for (int index = 0; index < SEEDED_CORE; index++) begin
      $display("seed %0d: %s %b", seed, SEEDED_CORE_NAMES[index], seed_core_value[index]);
      if (value[index] !== seed_core_value[index]) begin
        $display("fourstate: %s holds %b, not its seed's %b", SEEDED_CORE_NAMES[index], value[index], seed_core_value[index]);
        seed_failures++;
      end
    end
    seed_core_done = 1'b1;
  end

  initial begin
    logic [SEEDED_FABRIC-1:0] value;
    seed_fabric_done = 1'b0;
    @(posedge fab_clk);
    @(negedge fab_clk);
    seed_release_fabric();
    value = seed_read_fabric();
    for (int index = 0; index < SEEDED_FABRIC; index++) begin
      $display("seed %0d: %s %b", seed, SEEDED_FABRIC_NAMES[index], seed_fabric_value[index]);
      if (value[index] !== seed_fabric_value[index]) begin
        $display("fourstate: %s holds %b, not its seed's %b", SEEDED_FABRIC_NAMES[index], value[index], seed_fabric_value[index]);
        seed_failures++;
      end
    end
    seed_fabric_done = 1'b1;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  int  core_last_unknown [CORE_CONTROLS];
  int  fabric_last_unknown [FABRIC_CONTROLS];
  int  data_unknown;
  int  beats;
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
    beats = 0;
    ready_rise = -1;
    fabric_done = 1'b0;
    wait (fab_rst_n === 1'b1);
    for (int cycle = 0; cycle < FABRIC_CYCLES; cycle++) begin
      @(negedge fab_clk);
      value = {tx_valid, rx_ready};
      for (int index = 0; index < FABRIC_CONTROLS; index++) begin
        if ($isunknown(value[index])) fabric_last_unknown[index] = cycle;
      end
      if (tx_valid === 1'b1) beats++;
      if (tx_valid === 1'b1 && $isunknown({tx_data, tx_keep, tx_last, tx_error})) data_unknown++;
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

    wait (core_done && fabric_done && seed_core_done && seed_fabric_done);
    $display("fourstate: seed %0d, %0d core and %0d fabric handshake registers seeded, %0d failed to load",
             seed, SEEDED_CORE, SEEDED_FABRIC, seed_failures);
    failures = seed_failures;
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
    $display("fourstate: tx_valid high in %0d fabric cycles", beats);
    if (data_unknown != 0) begin
      $display("fourstate: tx_data, tx_keep, tx_last or tx_error unknown in %0d cycles with tx_valid high", data_unknown);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "fourstate: FAIL, %0d outputs unknown after core cycle %0d or fabric cycle %0d and %0d seeded registers not loaded, %0d reset edges, seed %0d",
             failures - seed_failures, CORE_KNOWN_FROM, FABRIC_KNOWN_FROM, seed_failures, RESET_EDGES, seed);
    end
    $display("fourstate: pass, every control output known from core cycle %0d and fabric cycle %0d (stated %0d and %0d), %0d reset edges, %0d and %0d cycles, seed %0d",
             core_from, fabric_from, CORE_KNOWN_FROM, FABRIC_KNOWN_FROM, RESET_EDGES, CORE_CYCLES, FABRIC_CYCLES, seed);
    $finish;
  end

endmodule
