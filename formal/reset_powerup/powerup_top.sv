// ============================================================================
// powerup_top.sv : reset control and fabric ports under the ECO 1 proofs
// ============================================================================

module powerup_top (
  input logic       rst_n,
  input logic       fab_rst_n,
  input logic       clk_stretch,
  input logic [3:0] fab_high_pick,
  input logic       rx_valid,
  input logic       rx_last,
  input logic [3:0] rx_write_level,
  input logic       tx_ready,
  input logic       tx_read_empty,
  input logic       tx_read_last
);

  // ==========================================================================
  // Design
  // ==========================================================================

  logic clk;
  logic fab_clk;
  logic core_reset;
  logic core_clear;
  logic fab_reset;
  logic fab_hold;
  logic fab_clear;
  logic fab_enable_next;

  drp_reset_control u_control (
    .clk             (clk),
    .fab_clk         (fab_clk),
    .rst_n           (rst_n),
    .fab_rst_n       (fab_rst_n),
    .core_reset      (core_reset),
    .core_clear      (core_clear),
    .fab_reset       (fab_reset),
    .fab_hold        (fab_hold),
    .fab_clear       (fab_clear),
    .fab_enable_next (fab_enable_next)
  );

  // The FIFOs are left out. Their level, empty flag and last bit are free
  // inputs, which covers every content.
  logic         rx_ready;
  logic         rx_write_enable;
  logic [268:0] rx_write_data;

  drp_fabric_rx u_rx (
    .fab_clk         (fab_clk),
    .fab_reset       (fab_reset),
    .fab_hold        (fab_hold),
    .fab_enable_next (fab_enable_next),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (256'd0),
    .rx_keep         (32'hFFFF_FFFF),
    .rx_last         (rx_last),
    .write_enable    (rx_write_enable),
    .write_data      (rx_write_data),
    .write_level     (rx_write_level)
  );

  logic         tx_read_enable;
  logic         tx_read_gate;
  logic         tx_valid;
  logic [255:0] tx_data;
  logic [31:0]  tx_keep;
  logic         tx_last;
  logic         tx_error;

  drp_fabric_tx u_tx (
    .fab_clk     (fab_clk),
    .fab_reset   (fab_reset),
    .fab_hold    (fab_hold),
    .scan_en     (1'b0),
    .read_enable (tx_read_enable),
    .read_gate   (tx_read_gate),
    .read_data   ({1'b0, tx_read_last, 266'd0}),
    .read_empty  (tx_read_empty),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_data     (tx_data),
    .tx_keep     (tx_keep),
    .tx_last     (tx_last),
    .tx_error    (tx_error)
  );

  // ==========================================================================
  // Reset state
  // ==========================================================================

  logic core_run;
  logic fabric_run;
  logic pins_settled;
  logic core_idle;
  logic fabric_idle;
  logic ports_clear;

  assign core_run =
    (u_control.core_state == 2'd0) && !u_control.core_pending && !u_control.core_request &&
    !core_reset && u_control.core_up && !core_clear;

  assign fabric_run =
    (u_control.fab_state == 2'd0) && !u_control.restart && !u_control.fab_request &&
    !u_control.fab_ack && !fab_hold && !fab_clear && !fab_reset && fab_enable_next &&
    !u_control.core_pin_seen_q;

  assign pins_settled =
    u_control.u_core_pin_sync.stage1 && u_control.u_core_pin_sync.stage2 &&
    u_control.u_fab_pin_sync.stage1 && u_control.u_fab_pin_sync.stage2 &&
    u_control.u_core_pin_seen.stage1 && u_control.u_core_pin_seen.stage2 &&
    u_control.core_pin_falling_stage1 && u_control.core_pin_falling_n;

  // The core side's handshake synchronizer carries {fab_ack, fab_request},
  // the fabric side's {core_request, core_up}
  assign core_idle   = core_run && (u_control.u_fab_sync.stage1 == 2'b00) &&
                       (u_control.u_fab_sync.stage2 == 2'b00);
  assign fabric_idle = fabric_run && (u_control.u_core_sync.stage1 == 2'b01) &&
                       (u_control.u_core_sync.stage2 == 2'b01);

  assign ports_clear = !u_rx.packet_open && !u_rx.discard;

  // ==========================================================================
  // Clocks, pins and checks
  // ==========================================================================

  powerup_env u_env (
    .clk_stretch   (clk_stretch),
    .fab_high_pick (fab_high_pick),
    .rst_n         (rst_n),
    .fab_rst_n     (fab_rst_n),
    .clk           (clk),
    .fab_clk       (fab_clk),
    .core_run      (core_run),
    .fabric_run    (fabric_run),
    .pins_settled  (pins_settled),
    .core_idle     (core_idle),
    .fabric_idle   (fabric_idle),
    .ports_clear   (ports_clear),
    .core_reset    (core_reset),
    .core_clear    (core_clear),
    .fab_hold      (fab_hold),
    .fab_clear     (fab_clear),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_accept     (rx_valid && rx_ready),
    .tx_ready      (tx_ready),
    .tx_read       (tx_read_enable)
  );

endmodule
