// ============================================================================
// powerup_env.sv : clocks, reset pins and checks of the ECO 1 proofs
// ============================================================================

`ifndef FAB_HIGH_MIN
`define FAB_HIGH_MIN 9
`endif
`ifndef FAB_HIGH_MAX
`define FAB_HIGH_MAX 11
`endif
`ifndef PULSE_EDGES
`define PULSE_EDGES 8
`endif
`ifndef RX_GRACE
`define RX_GRACE 3
`endif
`ifndef TX_GRACE
`define TX_GRACE 6
`endif
`ifdef CHECK_ORDER
`define CHECK_ORDER_CLEAR
`define CHECK_ORDER_LEAVE
`endif
`ifdef CHECK_SETTLE
`define CHECK_SETTLE_RUN
`define CHECK_SETTLE_STATE
`endif
`ifndef SETTLE_EDGES
`define SETTLE_EDGES 30
`endif

module powerup_env (
  input  logic       clk_stretch,
  input  logic [3:0] fab_high_pick,
  input  logic       rst_n,
  input  logic       fab_rst_n,
  output logic       clk,
  output logic       fab_clk,
  input  logic       core_run,
  input  logic       fabric_run,
  input  logic       pins_settled,
  input  logic       core_idle,
  input  logic       fabric_idle,
  input  logic       ports_clear,
  input  logic       core_reset,
  input  logic       core_clear,
  input  logic       fab_hold,
  input  logic       fab_clear,
  input  logic       rx_valid,
  input  logic       rx_ready,
  input  logic       rx_accept,
  input  logic       tx_ready,
  input  logic       tx_read
);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // One solver step is 0.1 ns. Each clk period is 11 or 12 steps, chosen
  // freely, and fab_clk has a period of 20 steps, high for 9 to 11 of them.
  logic [3:0] clk_count;
  logic [4:0] fab_count;
  logic [3:0] fab_high;

  always @($global_clock) begin
    if (clk_count == 4'd11 || (clk_count == 4'd10 && !clk_stretch)) begin
      clk_count <= 4'd0;
    end else begin
      clk_count <= clk_count + 4'd1;
    end
    fab_count <= (fab_count == 5'd19) ? 5'd0 : fab_count + 5'd1;
    if (fab_count == 5'd19) begin
      fab_high <= fab_high_pick;
    end
  end

  always @* begin
    assume (clk_count <= 4'd11);
    assume (fab_count <= 5'd19);
    assume (fab_high >= `FAB_HIGH_MIN && fab_high <= `FAB_HIGH_MAX);
  end

  assign clk     = (clk_count >= 4'd6);
  assign fab_clk = (fab_count < {1'b0, fab_high});

  // Steps before each edge
  // clock_enables.py clocks the design registers by the solver step and
  // lets them take their input where these are 1, which is the multiclock
  // flow's sampling without its copies of every input and clock.
  (* keep *) logic clk_rise_next;
  (* keep *) logic fab_rise_next;
  (* keep *) logic fab_fall_next;

  assign clk_rise_next = (clk_count == 4'd5);
  assign fab_rise_next = (fab_count == 5'd19);
  assign fab_fall_next = (fab_count == {1'b0, fab_high} - 5'd1);

  // Edges as the registers take them
  logic clk_past     = 1'b1;
  logic fab_clk_past = 1'b1;
  logic clk_rise;
  logic fab_rise;

  always @($global_clock) begin
    clk_past     <= clk;
    fab_clk_past <= fab_clk;
  end

  assign clk_rise = clk && !clk_past;
  assign fab_rise = fab_clk && !fab_clk_past;

  // ==========================================================================
  // Reset pins
  // ==========================================================================
  // A legal pulse, at power-on and after, stays low through PULSE_EDGES
  // rising edges of its own clock that sample it low.
  logic       rst_n_past     = 1'b1;
  logic       fab_rst_n_past = 1'b1;
  logic       core_pulsed    = 1'b0;
  logic       fab_pulsed     = 1'b0;
  logic [3:0] core_edges     = 4'd0;
  logic [3:0] fab_edges      = 4'd0;
  logic       core_fall;
  logic       core_release;
  logic       fab_fall;
  logic       fab_release;

  assign core_fall    = rst_n_past && !rst_n;
  assign core_release = !rst_n_past && rst_n;
  assign fab_fall     = fab_rst_n_past && !fab_rst_n;
  assign fab_release  = !fab_rst_n_past && fab_rst_n;

  always @($global_clock) begin
    rst_n_past     <= rst_n;
    fab_rst_n_past <= fab_rst_n;
    core_pulsed    <= core_pulsed || core_fall;
    fab_pulsed     <= fab_pulsed || fab_fall;
    if (rst_n) begin
      core_edges <= 4'd0;
    end else if (clk_rise && !rst_n_past && core_edges != 4'(`PULSE_EDGES)) begin
      core_edges <= core_edges + 4'd1;
    end
    if (fab_rst_n) begin
      fab_edges <= 4'd0;
    end else if (fab_rise && !fab_rst_n_past && fab_edges != 4'(`PULSE_EDGES)) begin
      fab_edges <= fab_edges + 4'd1;
    end
  end

  always @* begin
    if (core_release) assume (core_edges == 4'(`PULSE_EDGES));
    if (fab_release) assume (fab_edges == 4'(`PULSE_EDGES));
  end

`ifdef WARM_START
  // Reset state
  initial assume (rst_n && fab_rst_n && pins_settled && core_idle && fabric_idle);
`elsif SINGLE_PULSE
  // One pulse on one pin
  // The pin is chosen at step 0 and the other one stays high.
  logic core_only;

  always @($global_clock) begin
    core_only <= core_only;
  end

  always @* begin
    if (core_only) begin
      assume (fab_rst_n);
      assume (!(core_fall && core_pulsed));
    end else begin
      assume (rst_n);
      assume (!(fab_fall && fab_pulsed));
    end
  end
`else
  // Power-on
  // Both pins are low from step 0, and any legal pulses follow.
  initial assume (!rst_n && !fab_rst_n);
`endif

  // Link partner
  // The partner neither sends on rx nor takes from tx from the assertion of
  // fab_rst_n through the third rising fab_clk edge after it.
  logic [1:0] partner_edges = 2'd3;
  logic       partner_quiet;

  assign partner_quiet = fab_fall || partner_edges != 2'd3;

  always @($global_clock) begin
    if (fab_fall) begin
      partner_edges <= 2'd0;
    end else if (fab_rise && partner_edges != 2'd3) begin
      partner_edges <= partner_edges + 2'd1;
    end
  end

  always @* begin
    if (partner_quiet) begin
      assume (!rx_valid);
      assume (!tx_ready);
    end
  end

  // ==========================================================================
  // Reset window
  // ==========================================================================
  // A window opens when either pin falls. It closes once both pins and their
  // samplers are high and both sides run again, each side having been held
  // and cleared since the last assertion and since the last beat at a port.
  logic       busy            = 1'b0;
  logic       closed_once     = 1'b0;
  logic       fab_in_window   = 1'b0;
  logic [1:0] window_edges    = 2'd0;
  logic [1:0] rx_edges        = 2'd0;
  logic [2:0] tx_edges        = 3'd0;
  logic       later_assertion = 1'b0;
  logic       core_cleared    = 1'b0;
  logic       fab_cleared     = 1'b0;
  logic       core_held       = 1'b0;
  logic       fab_held        = 1'b0;
  logic       core_seen_clear = 1'b0;
  logic       fab_seen_clear  = 1'b0;
  logic       core_clean      = 1'b0;
  logic       fab_clean       = 1'b0;
  logic       core_seen_held  = 1'b0;
  logic       fab_seen_held   = 1'b0;
  logic [4:0] quiet           = 5'd0;

  logic core_reset_past = 1'b0;
  logic core_clear_past = 1'b0;
  logic fab_hold_past   = 1'b0;
  logic fab_clear_past  = 1'b0;
  logic rx_accept_past  = 1'b0;
  logic tx_read_past    = 1'b0;

  always @($global_clock) begin
    core_reset_past <= core_reset;
    core_clear_past <= core_clear;
    fab_hold_past   <= fab_hold;
    fab_clear_past  <= fab_clear;
    rx_accept_past  <= rx_accept;
    tx_read_past    <= tx_read;
  end

  logic assertion;
  logic both_clean;
  logic transfer;
  logic window_grace_over;
  logic rx_grace_over;
  logic tx_grace_over;
  logic close;

  // A side is clean once it has cleared at an edge at which it was held, or
  // after one, since the window opened. A tx read before both sides are
  // clean counts as a beat of the reset, one after it as a new result.
  assign assertion  = core_fall || fab_fall;
  assign both_clean = core_clean && fab_clean;
  assign transfer   = fab_rise && (rx_accept_past || (tx_read_past && !both_clean));

  // Graces
  // Every assertion gives rx_ready three rising fab_clk edges to fall, also
  // one that comes while a window is open, because a sequence that is
  // closing may still raise it. The order checks count from the window's
  // first assertion. tx reads may go on for six edges after each assertion,
  // and for three after the power-on hold, which has no open result.
  assign window_grace_over = busy && (window_edges == 2'd3 || (window_edges == 2'd2 && fab_rise));
  assign rx_grace_over     = busy && (rx_edges == 2'(`RX_GRACE) || (rx_edges == 2'(`RX_GRACE - 1) && fab_rise));
`ifdef WARM_START
  assign tx_grace_over = busy && (tx_edges == 3'(`TX_GRACE));
`elsif SINGLE_PULSE
  assign tx_grace_over = busy && (tx_edges == 3'(`TX_GRACE));
`else
  assign tx_grace_over = busy && (tx_edges == 3'(`TX_GRACE) || (!later_assertion && tx_edges >= 3'd3));
`endif

  assign close = busy && rst_n && fab_rst_n && pins_settled && core_run && fabric_run &&
                 core_cleared && fab_cleared && core_held && fab_held;

  always @($global_clock) begin
    if (assertion && !busy) begin
      window_edges <= 2'd0;
    end else if (busy && fab_rise && window_edges != 2'd3) begin
      window_edges <= window_edges + 2'd1;
    end
    if (assertion) begin
      rx_edges <= 2'd0;
      tx_edges <= 3'd0;
    end else begin
      if (fab_rise && rx_edges != 2'(`RX_GRACE)) begin
        rx_edges <= rx_edges + 2'd1;
      end
      if (fab_rise && tx_edges != 3'(`TX_GRACE)) begin
        tx_edges <= tx_edges + 3'd1;
      end
    end
    if (assertion && (core_pulsed || fab_pulsed)) begin
      later_assertion <= 1'b1;
    end

    if (assertion) begin
      busy         <= 1'b1;
      core_cleared <= 1'b0;
      fab_cleared  <= 1'b0;
      core_held    <= 1'b0;
      fab_held     <= 1'b0;
    end else begin
      core_cleared <= (core_cleared || (clk_rise && core_clear_past)) && !transfer;
      fab_cleared  <= (fab_rise && fab_clear_past) || (fab_cleared && !transfer);
      core_held    <= core_held || (clk_rise && core_reset_past);
      fab_held     <= fab_held || (fab_rise && fab_hold_past);
    end
    if (fab_fall) begin
      fab_in_window <= 1'b1;
    end else if (close) begin
      fab_in_window <= 1'b0;
    end
    if (assertion && !busy) begin
      core_seen_clear <= 1'b0;
      fab_seen_clear  <= 1'b0;
      core_seen_held  <= 1'b0;
      fab_seen_held   <= 1'b0;
      core_clean      <= 1'b0;
      fab_clean       <= 1'b0;
    end else begin
      core_clean      <= core_clean || (clk_rise && core_clear_past && (core_reset_past || core_seen_held));
      fab_clean       <= fab_clean || (fab_rise && fab_clear_past && (fab_hold_past || fab_seen_held));
      core_seen_clear <= (core_seen_clear || (clk_rise && core_clear_past)) && !transfer;
      fab_seen_clear  <= (fab_rise && fab_clear_past) || (fab_seen_clear && !transfer);
      core_seen_held  <= core_seen_held || (clk_rise && core_reset_past);
      fab_seen_held   <= fab_seen_held || (fab_rise && fab_hold_past);
    end
    if (close) begin
      busy        <= 1'b0;
      closed_once <= 1'b1;
    end

    if (!rst_n || !fab_rst_n) begin
      quiet <= 5'd0;
    end else if (fab_rise && quiet != 5'(`SETTLE_EDGES)) begin
      quiet <= quiet + 5'd1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @* begin
`ifdef CHECK_RX
    // rx closed
    if (rx_grace_over) begin
      rx_closed: assert (!rx_accept);
    end
`endif

`ifdef CHECK_TX
    // tx closed until both sides are clean
    if (fab_rise && tx_read_past && tx_grace_over) begin
      tx_closed: assert (both_clean);
    end
`endif

`ifdef CHECK_PORT_BITS
    // Packet bits cleared
    if (close && fab_in_window) begin
      packet_bits_clear: assert (ports_clear);
    end
`endif

`ifdef CHECK_ORDER_CLEAR
    // Core clear under the fabric hold
    if (window_grace_over) begin
      clear_under_hold: assert (!core_clear || fab_hold);
    end
`endif

`ifdef CHECK_ORDER_LEAVE
    // Neither side leaves before both have cleared
    if (window_grace_over) begin
      if (clk_rise && core_reset_past && !core_reset) begin
        core_leaves_cleared: assert (core_seen_clear && fab_seen_clear);
      end
      if (fab_rise && fab_hold_past && !fab_hold) begin
        fabric_leaves_cleared: assert (core_seen_clear && fab_seen_clear);
      end
    end
`endif

`ifdef CHECK_SETTLE_RUN
    // Running after a close
    if (closed_once && !busy) begin
      running_after_close: assert (core_run && fabric_run);
    end
`endif

`ifdef CHECK_SETTLE_STATE
    // Reset state reached
    if ((core_pulsed || fab_pulsed) && quiet == 5'(`SETTLE_EDGES)) begin
      reset_state_reached: assert (!busy && pins_settled && core_idle && fabric_idle);
    end
`endif
  end

  // ==========================================================================
  // Reach
  // ==========================================================================
  // Each release order at power-on, and from the reset state a pulse on
  // either pin alone, reach a closed window. A reach task fails on its
  // assertion when the trace exists.
`ifdef REACH
  logic core_first = 1'b0;
  logic fab_first  = 1'b0;
  logic both_high  = 1'b0;

  always @($global_clock) begin
    both_high  <= both_high || (rst_n && fab_rst_n);
    core_first <= core_first || (core_release && !fab_rst_n && !both_high);
    fab_first  <= fab_first || (fab_release && !rst_n && !both_high);
  end

  always @* begin
    case (`REACH)
      1: core_first_closes: assert (!(close && core_first));
      2: fab_first_closes: assert (!(close && fab_first));
      3: core_alone_closes: assert (!(close && core_pulsed && !fab_pulsed));
      default: fab_alone_closes: assert (!(close && fab_pulsed && !core_pulsed));
    endcase
  end
`endif

endmodule
