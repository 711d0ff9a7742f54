// ============================================================================
// drp_reset_control.sv : reset handshake between the core and fabric
// ============================================================================

module drp_reset_control (
  input  logic clk,
  input  logic fab_clk,
  input  logic rst_n,
  input  logic fab_rst_n,

  // Core domain
  output logic core_reset,
  output logic core_clear,

  // Fabric domain
  output logic fab_reset,
  output logic fab_hold,
  output logic fab_clear,
  output logic fab_enable_next
);

  // ==========================================================================
  // Core domain
  // ==========================================================================
  // The core side leads every sequence. It stops, asks the fabric side to
  // stop, clears its pointers after the acknowledge and drops the request.

  typedef enum logic [1:0] {
    CORE_RUN   = 2'd0,
    CORE_HOLD  = 2'd1,
    CORE_CLEAR = 2'd2,
    CORE_DONE  = 2'd3
  } core_state_t;

  core_state_t core_state;
  core_state_t core_state_next;
  logic        core_pin_n;
  logic        core_pin;
  logic        core_request;
  logic        core_pending;
  logic        core_pending_next;
  logic        core_start;
  logic        core_up;
  logic        core_reset_q;
  logic        fab_ack;
  logic        fab_request;
  logic        fab_ack_synced;
  logic        fab_request_synced;

  drp_reset_sync u_core_pin_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_pin_n)
  );

  assign core_pin = !core_pin_n;

  // Handshake synchronizers are never cleared, because a cleared stage
  // would read as a handshake edge that the other side never made.
  drp_sync #(
    .WIDTH (2)
  ) u_fab_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({fab_ack, fab_request}),
    .q     ({fab_ack_synced, fab_request_synced})
  );

  // Sequence
  // A pulse that arrives while the previous sequence closes is kept pending,
  // because the core side may already have taken beats that it drops. An
  // unknown power-up state waits in CORE_DONE for the acknowledge to drop.
  assign core_start = core_pin || core_pending || fab_request_synced;

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_RUN: begin
        if (core_start) begin
          core_state_next = CORE_HOLD;
        end
      end
      CORE_HOLD: begin
        if (fab_ack_synced) begin
          core_state_next = CORE_CLEAR;
        end
      end
      CORE_CLEAR: begin
        if (!core_pin) begin
          core_state_next = CORE_DONE;
        end
      end
      CORE_DONE: begin
        if (!fab_ack_synced) begin
          if (core_start) begin
            core_state_next = CORE_HOLD;
          end else begin
            core_state_next = CORE_RUN;
          end
        end
      end
      default: begin
        core_state_next = CORE_DONE;
      end
    endcase
  end

  assign core_pending_next = (core_pending || (core_pin && (core_state == CORE_DONE))) && (core_state_next != CORE_HOLD);

  // core_up rises only in CORE_RUN. Raised in CORE_DONE, where a new pulse
  // still joins as a pending one, it let the fabric side open rx_ready
  // before that pulse reached it. A pending pulse also holds the core in
  // reset until its own sequence clears the pointers, because otherwise the
  // dispatcher could read a slot of the cleared session.
  always_ff @(posedge clk) begin
    core_state   <= core_state_next;
    core_pending <= core_pending_next;
    core_request <= (core_state_next == CORE_HOLD) || (core_state_next == CORE_CLEAR);
    core_reset_q <= core_pin || core_pending_next || (core_state_next == CORE_HOLD) || (core_state_next == CORE_CLEAR);
    core_up      <= (core_state_next == CORE_RUN);
  end

  assign core_reset = core_reset_q;
  assign core_clear = ((core_state == CORE_HOLD) && fab_ack_synced) || (core_state == CORE_CLEAR);

  // ==========================================================================
  // Fabric domain
  // ==========================================================================
  // The fabric side stops on its pin, the core request or its sample of the
  // core pin. It clears its pointers once the core side has stopped, and
  // leaves reset when the request drops after the core pointers are clear.

  typedef enum logic [1:0] {
    FAB_RUN  = 2'd0,
    FAB_HOLD = 2'd1,
    FAB_ACK  = 2'd2
  } fab_state_t;

  fab_state_t fab_state;
  fab_state_t fab_state_next;
  logic       fab_pin_n;
  logic       fab_pin;
  logic       fab_hold_q;
  logic       core_request_synced;
  logic       core_up_synced;
  logic       core_pin_seen_n;
  logic       core_pin_falling_n;
  logic       core_pin_falling_stage1;
  logic       core_pin_seen;
  logic       core_pin_seen_q;
  logic       core_pin_fall;
  logic       restart;
  logic       restart_next;

  drp_reset_sync u_fab_pin_sync (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .rst_n_sync (fab_pin_n)
  );

  assign fab_pin = !fab_pin_n;

  // The core pin is also sampled here, so that rx_ready falls without
  // waiting for the request.
  drp_reset_sync u_core_pin_seen (
    .clk        (fab_clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_pin_seen_n)
  );

  // Falling-edge sample of the core pin
  // A pulse of one clk period can fall between two rising fab_clk edges,
  // and its request comes too late to stop rx_ready rising on an older
  // core_up. Sampling on both edges catches every such pulse. The last
  // stage feeds rising-edge logic through half a fab_clk period.
  always_ff @(negedge fab_clk) begin
    core_pin_falling_stage1 <= rst_n;
    core_pin_falling_n      <= core_pin_falling_stage1;
  end

  assign core_pin_seen = !core_pin_seen_n || !core_pin_falling_n;
  assign core_pin_fall = core_pin_seen && !core_pin_seen_q;

  drp_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     ({core_request, core_up}),
    .q     ({core_request_synced, core_up_synced})
  );

  // Sequence
  // A sampled core pin holds the fabric side at once and raises its request,
  // so rx_ready stays 0 until a handshake completes. A pin assertion seen
  // while acknowledging queues one more sequence, because the core side may
  // already be past its clear.
  always_comb begin
    fab_state_next = fab_state;
    case (fab_state)
      FAB_RUN: begin
        if (fab_pin || core_request_synced || core_pin_seen) begin
          fab_state_next = FAB_HOLD;
        end
      end
      FAB_HOLD: begin
        if (core_request_synced) begin
          fab_state_next = FAB_ACK;
        end
      end
      FAB_ACK: begin
        if (!core_request_synced && !fab_pin && !core_pin_seen) begin
          if (restart) begin
            fab_state_next = FAB_HOLD;
          end else begin
            fab_state_next = FAB_RUN;
          end
        end
      end
      default: begin
        fab_state_next = FAB_HOLD;
      end
    endcase
  end

  assign restart_next = (fab_state == FAB_ACK) && (fab_state_next == FAB_ACK) && (restart || core_pin_fall);

  always_ff @(posedge fab_clk) begin
    fab_state       <= fab_state_next;
    fab_request     <= (fab_state_next == FAB_HOLD);
    fab_ack         <= (fab_state_next == FAB_ACK);
    fab_hold_q      <= (fab_state_next != FAB_RUN);
    core_pin_seen_q <= core_pin_seen;
    restart         <= restart_next;
  end

  assign fab_reset       = fab_pin;
  assign fab_hold        = fab_hold_q;
  assign fab_clear       = ((fab_state == FAB_HOLD) && core_request_synced) || (fab_state == FAB_ACK);
  assign fab_enable_next = (fab_state_next == FAB_RUN) && core_up_synced && !fab_pin;

endmodule
