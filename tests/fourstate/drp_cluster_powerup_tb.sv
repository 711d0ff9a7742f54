// ============================================================================
// drp_cluster_powerup_tb.sv : cluster reset handshake from power-up values
// ============================================================================

`timescale 1ns/1ps

module drp_cluster_powerup_tb;

  localparam real CORE_PERIOD_NS   = 1.176;
  localparam real FABRIC_PERIOD_NS = 2.0;

  // A legal pulse spans at least this many rising edges of its own clock.
  // Under the power-on rule both pins are low from power-on for as long,
  // then released in either order.
  localparam int LEGAL_EDGES = 8;

  // The pin samples act by this rising fab_clk edge after power-on, and
  // the ports may show power-up values before it
  localparam int PORTS_EDGE = 3;

  // Graces of a replayed trace, in rising fab_clk edges after an
  // assertion, within which rx_ready may still fall and old tx beats may
  // still be read
  localparam int RX_GRACE = 3;
  localparam int TX_GRACE = 6;

  // Earliest and latest figures of section 2.4 from a legal pulse's
  // release (rst_n, fab_rst_n), in clk and fab_clk cycles. They are the
  // binding ones for one or more legal pulses, and after a power-on hold
  // rx_ready first rises within them, taken from each pin's release.
  localparam int EARLY_RELEASE_CLK [2]     = '{5, 5};
  localparam int EARLY_RELEASE_FAB_CLK [2] = '{7, 6};
  localparam int LATE_RELEASE_CLK [2]      = '{7, 7};
  localparam int LATE_RELEASE_FAB_CLK [2]  = '{10, 9};

  localparam int SETTLE_EDGES = 64;
  localparam int TRACE_SETTLE = 30;
  localparam int RUN_EDGES    = 400;

  localparam int PIN_CORE   = 0;
  localparam int PIN_FABRIC = 1;

  localparam realtime SKEW = 0.05ns;
  localparam realtime STEP = 0.1ns;

  // ==========================================================================
  // Seeded registers
  // ==========================================================================
  // Every register of the handshake, of the fabric ports and of both FIFOs'
  // pointers and synchronizers, one bit each, grouped by clock. A group is
  // forced at time 0 and released before the first edge, so the first edge
  // already moves from the seeded value.
  localparam int SEEDED_CORE = 12;
  localparam string SEEDED_CORE_NAMES [SEEDED_CORE] = '{
    "u_reset_control.core_state[0]", "u_reset_control.core_state[1]", "u_reset_control.core_pending",
    "u_reset_control.core_request", "u_reset_control.core_reset_q", "u_reset_control.core_up",
    "u_reset_control.u_core_pin_sync.stage1", "u_reset_control.u_core_pin_sync.stage2",
    "u_reset_control.u_fab_sync.stage1[0]", "u_reset_control.u_fab_sync.stage1[1]",
    "u_reset_control.u_fab_sync.stage2[0]", "u_reset_control.u_fab_sync.stage2[1]"
  };

  localparam int SEEDED_FABRIC = 21;
  localparam string SEEDED_FABRIC_NAMES [SEEDED_FABRIC] = '{
    "u_reset_control.fab_state[0]", "u_reset_control.fab_state[1]", "u_reset_control.fab_request",
    "u_reset_control.fab_ack", "u_reset_control.fab_hold_q", "u_reset_control.core_pin_seen_q",
    "u_reset_control.restart",
    "u_reset_control.u_fab_pin_sync.stage1", "u_reset_control.u_fab_pin_sync.stage2",
    "u_reset_control.u_core_pin_seen.stage1", "u_reset_control.u_core_pin_seen.stage2",
    "u_reset_control.u_core_sync.stage1[0]", "u_reset_control.u_core_sync.stage1[1]",
    "u_reset_control.u_core_sync.stage2[0]", "u_reset_control.u_core_sync.stage2[1]",
    "u_fabric_rx.packet_open", "u_fabric_rx.discard", "u_fabric_rx.ready",
    "u_fabric_tx.valid", "u_fabric_tx.open", "u_fabric_tx.close_owed"
  };

  localparam int SEEDED_FALLING = 2;
  localparam string SEEDED_FALLING_NAMES [SEEDED_FALLING] = '{
    "u_reset_control.core_pin_falling_stage1", "u_reset_control.core_pin_falling_n"
  };

  localparam int SEEDED_CORE_FIFO = 32;
  localparam string SEEDED_CORE_FIFO_NAMES [SEEDED_CORE_FIFO] = '{
    "u_tx_fifo.write_pointer[0]", "u_tx_fifo.write_pointer[1]", "u_tx_fifo.write_pointer[2]", "u_tx_fifo.write_pointer[3]",
    "u_tx_fifo.write_gray[0]", "u_tx_fifo.write_gray[1]", "u_tx_fifo.write_gray[2]", "u_tx_fifo.write_gray[3]",
    "u_tx_fifo.u_read_gray_sync.stage1[0]", "u_tx_fifo.u_read_gray_sync.stage1[1]",
    "u_tx_fifo.u_read_gray_sync.stage1[2]", "u_tx_fifo.u_read_gray_sync.stage1[3]",
    "u_tx_fifo.u_read_gray_sync.stage2[0]", "u_tx_fifo.u_read_gray_sync.stage2[1]",
    "u_tx_fifo.u_read_gray_sync.stage2[2]", "u_tx_fifo.u_read_gray_sync.stage2[3]",
    "u_rx_fifo.read_pointer[0]", "u_rx_fifo.read_pointer[1]", "u_rx_fifo.read_pointer[2]", "u_rx_fifo.read_pointer[3]",
    "u_rx_fifo.read_gray[0]", "u_rx_fifo.read_gray[1]", "u_rx_fifo.read_gray[2]", "u_rx_fifo.read_gray[3]",
    "u_rx_fifo.u_write_gray_sync.stage1[0]", "u_rx_fifo.u_write_gray_sync.stage1[1]",
    "u_rx_fifo.u_write_gray_sync.stage1[2]", "u_rx_fifo.u_write_gray_sync.stage1[3]",
    "u_rx_fifo.u_write_gray_sync.stage2[0]", "u_rx_fifo.u_write_gray_sync.stage2[1]",
    "u_rx_fifo.u_write_gray_sync.stage2[2]", "u_rx_fifo.u_write_gray_sync.stage2[3]"
  };

  localparam int SEEDED_FABRIC_FIFO = 32;
  localparam string SEEDED_FABRIC_FIFO_NAMES [SEEDED_FABRIC_FIFO] = '{
    "u_rx_fifo.write_pointer[0]", "u_rx_fifo.write_pointer[1]", "u_rx_fifo.write_pointer[2]", "u_rx_fifo.write_pointer[3]",
    "u_rx_fifo.write_gray[0]", "u_rx_fifo.write_gray[1]", "u_rx_fifo.write_gray[2]", "u_rx_fifo.write_gray[3]",
    "u_rx_fifo.u_read_gray_sync.stage1[0]", "u_rx_fifo.u_read_gray_sync.stage1[1]",
    "u_rx_fifo.u_read_gray_sync.stage1[2]", "u_rx_fifo.u_read_gray_sync.stage1[3]",
    "u_rx_fifo.u_read_gray_sync.stage2[0]", "u_rx_fifo.u_read_gray_sync.stage2[1]",
    "u_rx_fifo.u_read_gray_sync.stage2[2]", "u_rx_fifo.u_read_gray_sync.stage2[3]",
    "u_tx_fifo.read_pointer[0]", "u_tx_fifo.read_pointer[1]", "u_tx_fifo.read_pointer[2]", "u_tx_fifo.read_pointer[3]",
    "u_tx_fifo.read_gray[0]", "u_tx_fifo.read_gray[1]", "u_tx_fifo.read_gray[2]", "u_tx_fifo.read_gray[3]",
    "u_tx_fifo.u_write_gray_sync.stage1[0]", "u_tx_fifo.u_write_gray_sync.stage1[1]",
    "u_tx_fifo.u_write_gray_sync.stage1[2]", "u_tx_fifo.u_write_gray_sync.stage1[3]",
    "u_tx_fifo.u_write_gray_sync.stage2[0]", "u_tx_fifo.u_write_gray_sync.stage2[1]",
    "u_tx_fifo.u_write_gray_sync.stage2[2]", "u_tx_fifo.u_write_gray_sync.stage2[3]"
  };

  // ==========================================================================
  // Clocks and device
  // ==========================================================================

  logic clk       = 1'b0;
  logic fab_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic fab_rst_n = 1'b0;

  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [255:0] rx_data  = '0;
  logic [31:0]  rx_keep  = '1;
  logic         rx_last  = 1'b1;
  logic         tx_valid;
  logic         tx_ready = 1'b1;
  logic [255:0] tx_data;
  logic [31:0]  tx_keep;
  logic         tx_last;
  logic         tx_error;
  logic [7:0]   cfg_error;
  logic         scan_en  = 1'b0;
  logic [11:0]  scan_in  = '0;
  logic [11:0]  scan_out;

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
  // Run set-up
  // ==========================================================================

  logic [SEEDED_CORE-1:0]        seed_core_value;
  logic [SEEDED_FABRIC-1:0]      seed_fabric_value;
  logic [SEEDED_FALLING-1:0]     seed_falling_value;
  logic [SEEDED_CORE_FIFO-1:0]   seed_core_fifo_value;
  logic [SEEDED_FABRIC_FIFO-1:0] seed_fabric_fifo_value;

  // Load tasks, written for the RTL from the lists above
`include "fourstate_seed.svh"

  int      seed;
  bit      from_x;
  bit      replay;
  bit      from_case;
  int      trials;
  bit      close_short;
  string   case_path;
  string   run_name;
  int      failures;
  int      seed_failures;
  int      core_hold_edges;
  int      fabric_hold_edges;
  int      first_release;
  real     fabric_high_ns;
  realtime core_phase;
  realtime fabric_phase;
  realtime release_gap;
  realtime released_at [2];
  bit      released [2];

  bit trial_open = 1'b0;
  int trial;
  int trial_misses;

  // Only the first misses are printed, and the rest are counted by check
  localparam int REPORTED = 16;

  int miss_counts [string];

  task automatic fail(input string check, input string message);
    failures++;
    if (miss_counts.exists(check)) miss_counts[check]++;
    else miss_counts[check] = 1;
    if (trial_open) trial_misses++;
    if (failures <= REPORTED && trial_open && check != "close")
      $display("powerup: miss %s at %0.3f ns in trial %0d: %s", check, $realtime, trial, message);
    else if (failures <= REPORTED)
      $display("powerup: miss %s at %0.3f ns: %s", check, $realtime, message);
  endtask

  // ==========================================================================
  // Replayed trace
  // ==========================================================================
  // A case file gives each seeded register as "register NAME VALUE" and the
  // clocks, pins and link inputs as "STEP SIGNAL VALUE" in steps of 0.1 ns.
  // A clock changes at its step and every other input half a step later, so
  // that an input that changes in the step of an edge is sampled after it,
  // as in the trace. The clocks run on at 1.2 and 2.0 ns after the last
  // step of the case.

  typedef struct {
    int    step;
    string name;
    logic  value;
  } event_t;

  event_t events [$];
  int     case_end;
  int     case_registers;

  function automatic bit set_seed(input string name, input logic value);
    for (int index = 0; index < SEEDED_CORE; index++)
      if (SEEDED_CORE_NAMES[index] == name) begin seed_core_value[index] = value; return 1; end
    for (int index = 0; index < SEEDED_FABRIC; index++)
      if (SEEDED_FABRIC_NAMES[index] == name) begin seed_fabric_value[index] = value; return 1; end
    for (int index = 0; index < SEEDED_FALLING; index++)
      if (SEEDED_FALLING_NAMES[index] == name) begin seed_falling_value[index] = value; return 1; end
    for (int index = 0; index < SEEDED_CORE_FIFO; index++)
      if (SEEDED_CORE_FIFO_NAMES[index] == name) begin seed_core_fifo_value[index] = value; return 1; end
    for (int index = 0; index < SEEDED_FABRIC_FIFO; index++)
      if (SEEDED_FABRIC_FIFO_NAMES[index] == name) begin seed_fabric_fifo_value[index] = value; return 1; end
    return 0;
  endfunction

  task automatic read_case(input string path);
    int     file;
    int     line_number;
    string  line;
    string  word;
    string  name;
    int     step;
    int     value;
    event_t item;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "powerup: FAIL, no case file %s", path);
    seed_core_value        = 'x;
    seed_fabric_value      = 'x;
    seed_falling_value     = 'x;
    seed_core_fifo_value   = 'x;
    seed_fabric_fifo_value = 'x;
    case_end = 0;
    case_registers = 0;
    line_number = 0;
    while ($fgets(line, file)) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "register %s %d", name, value) == 2) begin
        if (!set_seed(name, value[0])) $fatal(1, "powerup: FAIL, %s line %0d names no seeded register", path, line_number);
        case_registers++;
      end else if ($sscanf(line, "end %d", step) == 1) begin
        case_end = step;
      end else if ($sscanf(line, "%d %s %d", step, name, value) == 3) begin
        if (!(name inside {"clk", "fab_clk", "rst_n", "fab_rst_n", "rx_valid", "rx_last", "tx_ready"}))
          $fatal(1, "powerup: FAIL, %s line %0d drives no input", path, line_number);
        item.step = step;
        item.name = name;
        item.value = value[0];
        events.push_back(item);
      end else begin
        $fatal(1, "powerup: FAIL, %s line %0d can't be read", path, line_number);
      end
    end
    $fclose(file);
    if ($isunknown({seed_core_value, seed_fabric_value, seed_falling_value, seed_core_fifo_value, seed_fabric_fifo_value}))
      $fatal(1, "powerup: FAIL, %s leaves a seeded register without a value", path);
    if (events.size() == 0 || case_end == 0) $fatal(1, "powerup: FAIL, %s has no steps or no end", path);
    $display("powerup: case %s, %0d registers, %0d input changes to step %0d", path, case_registers, events.size(), case_end);
  endtask

  task automatic apply(input event_t item);
    case (item.name)
      "clk":       clk = item.value;
      "fab_clk":   fab_clk = item.value;
      "rst_n":     rst_n = item.value;
      "fab_rst_n": fab_rst_n = item.value;
      "rx_valid":  rx_valid = item.value;
      "rx_last":   rx_last = item.value;
      "tx_ready":  tx_ready = item.value;
    endcase
  endtask

  task automatic play_case();
    int last_clk;
    int last_fab_clk;
    last_clk = 0;
    last_fab_clk = 0;
    foreach (events[index]) begin
      if (events[index].step == 0) apply(events[index]);
    end
    foreach (events[index]) begin
      automatic event_t item = events[index];
      automatic bit     clock = item.name inside {"clk", "fab_clk"};
      if (item.step == 0) continue;
      fork
        begin
          #(item.step * STEP + (clock ? 0.0ns : SKEW));
          apply(item);
        end
      join_none
      if (item.name == "clk" && item.step > last_clk) last_clk = item.step;
      if (item.name == "fab_clk" && item.step > last_fab_clk) last_fab_clk = item.step;
    end
    fork
      begin
        #(last_clk * STEP);
        forever #(6 * STEP) clk = ~clk;
      end
      begin
        #(last_fab_clk * STEP);
        forever #(10 * STEP) fab_clk = ~fab_clk;
      end
    join_none
  endtask

  // ==========================================================================
  // Power-on rule
  // ==========================================================================
  // Each seed draws the clock phases, the fab_clk duty cycle (45% to 55%),
  // the hold of each pin and which pin is released first. The other pin is
  // released up to 8 ns after the first, once its own hold is done.

  task automatic hold_pin(input int kind, input int edges, input realtime after);
    realtime period;
    period = (kind == PIN_CORE) ? CORE_PERIOD_NS * 1ns : FABRIC_PERIOD_NS * 1ns;
    repeat (edges) begin
      if (kind == PIN_CORE) @(posedge clk);
      else @(posedge fab_clk);
    end
    #(0.1ns + (period - 0.2ns) * real'($urandom_range(1000)) / 1000.0);
    if (after > 0.0ns) begin
      wait (released[PIN_CORE + PIN_FABRIC - kind]);
      #(after);
    end
    if (kind == PIN_CORE) rst_n = 1'b1;
    else fab_rst_n = 1'b1;
  endtask

  task automatic play_rule();
    core_phase        = 0.05ns + (CORE_PERIOD_NS * 1ns - 0.1ns) * real'($urandom_range(1000)) / 1000.0;
    fabric_phase      = 0.05ns + (FABRIC_PERIOD_NS * 1ns - 0.1ns) * real'($urandom_range(1000)) / 1000.0;
    fabric_high_ns    = FABRIC_PERIOD_NS * (0.45 + 0.10 * real'($urandom_range(100)) / 100.0);
    core_hold_edges   = LEGAL_EDGES + $urandom_range(12);
    fabric_hold_edges = LEGAL_EDGES + $urandom_range(8);
    first_release     = seed % 2;
    release_gap       = 0.1ns + 8.0ns * real'($urandom_range(1000)) / 1000.0;
    $display("powerup: seed %0d, %s start, clk first rise %0.3f ns, fab_clk first rise %0.3f ns high %0.3f ns, holds of %0d clk and %0d fab_clk edges, %s released first",
             seed, from_x ? "X" : "seeded", core_phase, fabric_phase, fabric_high_ns, core_hold_edges, fabric_hold_edges,
             first_release == PIN_CORE ? "rst_n" : "fab_rst_n");
    fork
      begin
        #(core_phase);
        clk = 1'b1;
        forever begin
          #(CORE_PERIOD_NS / 2.0);
          clk = ~clk;
        end
      end
      begin
        #(fabric_phase);
        forever begin
          fab_clk = 1'b1;
          #(fabric_high_ns);
          fab_clk = 1'b0;
          #(FABRIC_PERIOD_NS - fabric_high_ns);
        end
      end
      hold_pin(PIN_CORE, core_hold_edges, first_release == PIN_CORE ? 0.0ns : release_gap);
      hold_pin(PIN_FABRIC, fabric_hold_edges, first_release == PIN_FABRIC ? 0.0ns : release_gap);
    join_none
  endtask

  always @(posedge rst_n) begin
    released[PIN_CORE] = 1'b1;
    released_at[PIN_CORE] = $realtime;
  end

  always @(posedge fab_rst_n) begin
    released[PIN_FABRIC] = 1'b1;
    released_at[PIN_FABRIC] = $realtime;
  end

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    failures = 0;
    seed_failures = 0;
    released = '{1'b0, 1'b0};
    from_case = $value$plusargs("powerup_case=%s", case_path);
    replay = from_case && !$test$plusargs("powerup_case_rule");
    from_x = $test$plusargs("powerup_x");
    if (!$value$plusargs("powerup_seed=%d", seed)) seed = 1;
    if (!$value$plusargs("powerup_trials=%d", trials)) trials = 0;
    close_short = $test$plusargs("powerup_close_short");
    void'($urandom(seed));
    if (from_case) begin
      read_case(case_path);
    end else begin
      seed_core_value        = SEEDED_CORE'($urandom());
      seed_fabric_value      = SEEDED_FABRIC'($urandom());
      seed_falling_value     = SEEDED_FALLING'($urandom());
      seed_core_fifo_value   = SEEDED_CORE_FIFO'($urandom());
      seed_fabric_fifo_value = SEEDED_FABRIC_FIFO'($urandom());
    end
    if (!from_x) begin
      seed_hold_core();
      seed_hold_fabric();
      seed_hold_falling();
      seed_hold_core_fifo();
      seed_hold_fabric_fifo();
    end
    if (replay) play_case();
    else play_rule();

    #(0.01ns);
    if (!from_x) begin
      seed_release_core();
      seed_release_fabric();
      seed_release_falling();
      seed_release_core_fifo();
      seed_release_fabric_fifo();
      check_loaded("core", SEEDED_CORE, seed_read_core(), seed_core_value);
      check_loaded("fabric", SEEDED_FABRIC, seed_read_fabric(), seed_fabric_value);
      check_loaded("falling", SEEDED_FALLING, seed_read_falling(), seed_falling_value);
      check_loaded("core_fifo", SEEDED_CORE_FIFO, seed_read_core_fifo(), seed_core_fifo_value);
      check_loaded("fabric_fifo", SEEDED_FABRIC_FIFO, seed_read_fabric_fifo(), seed_fabric_fifo_value);
      $display("powerup: %0d registers seeded, %0d failed to load",
               SEEDED_CORE + SEEDED_FABRIC + SEEDED_FALLING + SEEDED_CORE_FIFO + SEEDED_FABRIC_FIFO, seed_failures);
    end
  end

  task automatic check_loaded(input string group, input int size, input logic [31:0] value, input logic [31:0] wanted);
    for (int index = 0; index < size; index++) begin
      if (value[index] !== wanted[index]) begin
        $display("powerup: %s register %0d holds %b, not %b", group, index, value[index], wanted[index]);
        seed_failures++;
      end
    end
  endtask

  // ==========================================================================
  // Reset state
  // ==========================================================================

  function automatic logic core_running();
    return dut.u_reset_control.core_state === 2'd0 && dut.u_reset_control.core_pending === 1'b0 &&
           dut.u_reset_control.core_request === 1'b0 && dut.u_reset_control.core_reset === 1'b0 &&
           dut.u_reset_control.core_up === 1'b1 && dut.u_reset_control.core_clear === 1'b0;
  endfunction

  function automatic logic fabric_running();
    return dut.u_reset_control.fab_state === 2'd0 && dut.u_reset_control.restart === 1'b0 &&
           dut.u_reset_control.fab_request === 1'b0 && dut.u_reset_control.fab_ack === 1'b0 &&
           dut.u_reset_control.fab_hold === 1'b0 && dut.u_reset_control.fab_clear === 1'b0 &&
           dut.u_reset_control.fab_reset === 1'b0 && dut.u_reset_control.fab_enable_next === 1'b1 &&
           dut.u_reset_control.core_pin_seen_q === 1'b0;
  endfunction

  function automatic logic reset_state();
    return core_running() && fabric_running() &&
           dut.u_reset_control.u_fab_sync.stage1 === 2'b00 && dut.u_reset_control.u_fab_sync.stage2 === 2'b00 &&
           dut.u_reset_control.u_core_sync.stage1 === 2'b01 && dut.u_reset_control.u_core_sync.stage2 === 2'b01;
  endfunction

  // ==========================================================================
  // Handshake order
  // ==========================================================================
  // Each side is clean once it has cleared while held since judging began.
  // Judging begins at the rx grace (replay) or at the ports edge (rule).
  // From then on the core side clears only while the fabric side holds,
  // neither side drops its reset before both are clean, and the fabric
  // side reads the tx FIFO only once both are clean.

  int      fabric_edges = 0;
  int      core_edges = 0;
  int      last_assert_edge = 0;
  bit      judging = 1'b0;
  bit      core_clean = 1'b0;
  bit      fabric_clean = 1'b0;
  logic    core_reset_before = 1'b0;
  logic    fab_hold_before = 1'b0;
  int      rx_beats_early = 0;
  int      tx_reads_early = 0;
  int      order_misses = 0;

  always @(negedge rst_n or negedge fab_rst_n) last_assert_edge = fabric_edges;

  // A clock that a case starts high gives an edge at time 0, which the
  // trace does not have
  always @(posedge clk) if ($realtime > 0.0ns) begin : core_edge
    logic reset_now;
    core_edges++;
    reset_now = dut.u_reset_control.core_reset;
    if (judging) begin
      if (dut.u_reset_control.core_clear === 1'b1 && reset_now === 1'b1 && dut.u_reset_control.fab_hold === 1'b1)
        core_clean = 1'b1;
      if (dut.u_reset_control.core_clear !== 1'b0 && dut.u_reset_control.fab_hold !== 1'b1) begin
        order_misses++;
        fail("order", "core side clears while the fabric side does not hold");
      end
      if (core_reset_before === 1'b1 && reset_now !== 1'b1 && !(core_clean && fabric_clean)) begin
        order_misses++;
        fail("order", "core side leaves reset before both sides are clean");
      end
    end
    core_reset_before = reset_now;
  end

  always @(posedge fab_clk) if ($realtime > 0.0ns) begin : fabric_edge
    logic hold_now;
    fabric_edges++;
    hold_now = dut.u_reset_control.fab_hold;
    if (judging) begin
      if (dut.u_reset_control.fab_clear === 1'b1 && hold_now === 1'b1) fabric_clean = 1'b1;
      if (fab_hold_before === 1'b1 && hold_now !== 1'b1 && !(core_clean && fabric_clean)) begin
        order_misses++;
        fail("order", "fabric side leaves reset before both sides are clean");
      end
      if (rx_valid === 1'b1 && rx_ready !== 1'b0 && !(core_clean && fabric_clean && reset_state())) begin
        rx_beats_early++;
        fail("rx", "rx beat accepted before the reset sequence has ended");
      end
      if (dut.u_fabric_tx.read_enable !== 1'b0 && !(core_clean && fabric_clean)
          && fabric_edges > last_assert_edge + TX_GRACE) begin
        tx_reads_early++;
        fail("tx", "tx FIFO read before both sides are clean");
      end
    end
    fab_hold_before = hold_now;
  end

  // ==========================================================================
  // Ports from the edge
  // ==========================================================================
  // rx_ready and tx_valid are judged just after each rising fab_clk edge.
  // From the ports edge both must be 0 until rx_ready first rises, which
  // may happen only after both releases and within the bounds. The
  // handshake must then be in its reset state and stay there.

  realtime rise_at = 0.0ns;
  bit      risen = 1'b0;
  int      settled_edges = 0;
  int      port_misses = 0;

  function automatic realtime bound(input int clk_cycles, input int fab_clk_cycles);
    return clk_cycles * CORE_PERIOD_NS * 1ns + fab_clk_cycles * FABRIC_PERIOD_NS * 1ns;
  endfunction

  function automatic realtime earliest_rise();
    return (released_at[PIN_CORE] + bound(EARLY_RELEASE_CLK[PIN_CORE], EARLY_RELEASE_FAB_CLK[PIN_CORE]) >
            released_at[PIN_FABRIC] + bound(EARLY_RELEASE_CLK[PIN_FABRIC], EARLY_RELEASE_FAB_CLK[PIN_FABRIC])) ?
           released_at[PIN_CORE] + bound(EARLY_RELEASE_CLK[PIN_CORE], EARLY_RELEASE_FAB_CLK[PIN_CORE]) :
           released_at[PIN_FABRIC] + bound(EARLY_RELEASE_CLK[PIN_FABRIC], EARLY_RELEASE_FAB_CLK[PIN_FABRIC]);
  endfunction

  function automatic realtime latest_rise();
    return (released_at[PIN_CORE] + bound(LATE_RELEASE_CLK[PIN_CORE], LATE_RELEASE_FAB_CLK[PIN_CORE]) >
            released_at[PIN_FABRIC] + bound(LATE_RELEASE_CLK[PIN_FABRIC], LATE_RELEASE_FAB_CLK[PIN_FABRIC])) ?
           released_at[PIN_CORE] + bound(LATE_RELEASE_CLK[PIN_CORE], LATE_RELEASE_FAB_CLK[PIN_CORE]) :
           released_at[PIN_FABRIC] + bound(LATE_RELEASE_CLK[PIN_FABRIC], LATE_RELEASE_FAB_CLK[PIN_FABRIC]);
  endfunction

  initial begin
    #(0.02ns);
    if (!replay) begin
      repeat (PORTS_EDGE) @(posedge fab_clk);
      judging = 1'b1;
      #(SKEW);
      rx_valid = 1'b1;
    end else begin
      repeat (RX_GRACE) @(posedge fab_clk);
      judging = 1'b1;
    end
  end

  always @(posedge fab_clk) begin
    #(SKEW);
    if (!replay && judging) begin
      if (!risen) begin
        if (tx_valid !== 1'b0) begin
          port_misses++;
          fail("ports", $sformatf("tx_valid %b before rx_ready has risen", tx_valid));
        end
        if (rx_ready === 1'b1 && released[PIN_CORE] && released[PIN_FABRIC]) begin
          risen = 1'b1;
          rise_at = $realtime;
          rx_valid = 1'b0;
          if ($realtime < earliest_rise() - 0.001ns) begin
            port_misses++;
            fail("ports", $sformatf("rx_ready rises %0.3f ns before its earliest bound", earliest_rise() - $realtime));
          end
          if ($realtime > latest_rise() + 0.001ns) begin
            port_misses++;
            fail("ports", $sformatf("rx_ready rises %0.3f ns after its latest bound", $realtime - latest_rise()));
          end
        end else if (rx_ready !== 1'b0) begin
          port_misses++;
          fail("ports", $sformatf("rx_ready %b before both pins are released", rx_ready));
        end
      end else if (!trials_started) begin
        settled_edges++;
        if (rx_ready !== 1'b1 || tx_valid !== 1'b0) begin
          port_misses++;
          fail("ports", $sformatf("rx_ready %b and tx_valid %b after the rise", rx_ready, tx_valid));
        end
        if (!reset_state()) begin
          port_misses++;
          fail("ports", "handshake not in its reset state after the rise");
        end
      end
    end
  end

  // ==========================================================================
  // Close pulses
  // ==========================================================================
  // Once the power-on sequence has settled, each trial gives two legal
  // pulses, the second asserted 0 to 15 ns after the first is released, on
  // the pin pairing of the trial's number. No sequence of one pulse ends
  // sooner than 17.88 ns after its release, so the second always comes
  // while the first sequence runs, and exactly one rise of rx_ready may
  // follow the first pulse's grace, the one that ends the last sequence.
  // A rise inside a later pulse's grace may still end the earlier sequence.
  // +powerup_close_short gives pulses of one period and up, outside the
  // rule, as a bad input.

  localparam int      GRACE_EDGES    = 3;
  localparam realtime CLOSE_GAP_MAX  = 15.0ns;
  localparam int      TRIAL_SETTLE   = 6;
  localparam int      TRIAL_EDGES    = 120;

  localparam string PIN_NAMES [2] = '{"rst_n", "fab_rst_n"};

  bit      trials_started = 1'b0;
  int      trial_pulses;
  int      trial_kind [2];
  int      trial_assert_edge [2];
  realtime trial_assert [2];
  realtime trial_release [2];
  int      trial_rises;
  realtime trial_rise_at;
  realtime trial_gap;
  logic    trial_ready_before;
  int      pairing_trials [4];
  int      pairing_missed [4];
  int      pairing_extra [4];
  realtime pairing_gap_low [4];
  realtime pairing_gap_high [4];
  realtime trial_early_margin = 1000000.0ns;
  realtime trial_late_margin = 1000000.0ns;

  function automatic realtime later(input realtime first, input realtime second);
    return (first > second) ? first : second;
  endfunction

  function automatic realtime sooner(input realtime first, input realtime second);
    return (first < second) ? first : second;
  endfunction

  function automatic bit in_grace(input int edge_number);
    for (int index = 0; index < trial_pulses; index++)
      if (edge_number > trial_assert_edge[index] && edge_number <= trial_assert_edge[index] + GRACE_EDGES) return 1'b1;
    return 1'b0;
  endfunction

  // The earliest end of the first pulse's sequence on its own, which a
  // rise in the second pulse's grace must still respect
  function automatic realtime first_sequence_earliest();
    return trial_release[0] + bound(EARLY_RELEASE_CLK[trial_kind[0]], EARLY_RELEASE_FAB_CLK[trial_kind[0]]);
  endfunction

  function automatic realtime trial_earliest();
    realtime earliest;
    earliest = 0.0ns;
    for (int index = 0; index < 2; index++)
      earliest = later(earliest, trial_release[index] + bound(EARLY_RELEASE_CLK[trial_kind[index]], EARLY_RELEASE_FAB_CLK[trial_kind[index]]));
    return earliest;
  endfunction

  function automatic realtime trial_latest();
    realtime latest;
    latest = 0.0ns;
    for (int index = 0; index < 2; index++)
      latest = later(latest, trial_release[index] + bound(LATE_RELEASE_CLK[trial_kind[index]], LATE_RELEASE_FAB_CLK[trial_kind[index]]));
    return latest;
  endfunction

  task automatic trial_miss(input string message);
    fail("close", $sformatf("trial %0d (%s then %s, gap %0.3f ns): %s", trial, PIN_NAMES[trial_kind[0]],
                            PIN_NAMES[trial_kind[1]], trial_gap, message));
  endtask

  task automatic trial_pin(input int kind, input logic value);
    if (kind == PIN_CORE) rst_n = value;
    else fab_rst_n = value;
  endtask

  // A legal pulse is released up to 5 ns after its eighth rising edge, a
  // short one up to 5 ns after one period
  task automatic trial_pulse(input int index);
    realtime period;
    realtime extra;
    period = (trial_kind[index] == PIN_CORE) ? CORE_PERIOD_NS * 1ns : FABRIC_PERIOD_NS * 1ns;
    extra = 0.001ns + 5.0ns * real'($urandom_range(1000)) / 1000.0;
    trial_assert[index] = $realtime;
    trial_assert_edge[index] = fabric_edges;
    trial_pulses = index + 1;
    trial_pin(trial_kind[index], 1'b0);
    if (close_short) begin
      #(period + extra);
    end else begin
      repeat (LEGAL_EDGES) begin
        if (trial_kind[index] == PIN_CORE) @(posedge clk);
        else @(posedge fab_clk);
      end
      #(extra);
    end
    trial_release[index] = $realtime;
    trial_pin(trial_kind[index], 1'b1);
  endtask

  // Judged just after each rising fab_clk edge
  always @(posedge fab_clk) begin
    #(SKEW);
    if (trial_open) begin : trial_edge
      logic ready_now;
      ready_now = rx_ready;
      if (ready_now === 1'bx || ready_now === 1'bz) trial_miss("rx_ready unknown");
      if (tx_valid !== 1'b0) trial_miss($sformatf("tx_valid %b", tx_valid));
      for (int index = 0; index < trial_pulses; index++)
        if (fabric_edges == trial_assert_edge[index] + GRACE_EDGES && ready_now !== 1'b0)
          trial_miss($sformatf("rx_ready still %b at rising fab_clk edge %0d after %s fell", ready_now, GRACE_EDGES,
                               PIN_NAMES[trial_kind[index]]));
      if (trial_pulses > 0 && trial_ready_before === 1'b0 && ready_now === 1'b1) begin
        if (in_grace(fabric_edges)) begin
          if (trial_pulses < 2 || $realtime < first_sequence_earliest() - 0.001ns)
            trial_miss("rx_ready rises in a pulse's grace before any earlier sequence can end");
        end else begin
          trial_rises++;
          trial_rise_at = $realtime;
          if (dut.u_reset_control.core_state !== 2'd0)
            trial_miss($sformatf("rx_ready rises with the core side in state %0d, not CORE_RUN", dut.u_reset_control.core_state));
        end
      end
      if (trial_pulses > 0 && trial_ready_before === 1'b1 && ready_now === 1'b0 && !in_grace(fabric_edges))
        trial_miss("rx_ready falls with no pulse in its grace");
      trial_ready_before = ready_now;
    end
  end

  task automatic run_trials();
    int      settled;
    int      edges;
    trials_started = 1'b1;

    // This process draws from its own generator, seeded apart from the
    // power-on draws
    void'($urandom(seed * 7919 + 17));
    for (int pairing = 0; pairing < 4; pairing++) begin
      pairing_trials[pairing] = 0;
      pairing_missed[pairing] = 0;
      pairing_extra[pairing] = 0;
      pairing_gap_low[pairing] = 1000000.0ns;
      pairing_gap_high[pairing] = -1.0ns;
    end
    for (trial = 0; trial < trials; trial++) begin
      automatic int pairing = trial % 4;
      trial_kind[0] = pairing / 2;
      trial_kind[1] = pairing % 2;
      trial_pulses = 0;
      trial_rises = 0;
      trial_misses = 0;
      trial_ready_before = rx_ready;
      core_clean = 1'b0;
      fabric_clean = 1'b0;

      // Duty cycle of the trial, with every eighth at each limit
      case (trial % 8)
        3:       fabric_high_ns = FABRIC_PERIOD_NS * 0.45;
        7:       fabric_high_ns = FABRIC_PERIOD_NS * 0.55;
        default: fabric_high_ns = FABRIC_PERIOD_NS * (0.45 + 0.10 * real'($urandom_range(100)) / 100.0);
      endcase
      #(0.001ns + 4.0ns * real'($urandom_range(1000)) / 1000.0);
      trial_open = 1'b1;

      trial_gap = CLOSE_GAP_MAX * real'($urandom_range(15000)) / 15000.0;
      trial_pulse(0);
      #(trial_gap);
      trial_pulse(1);

      // Until rx_ready has been high, in the reset state, for TRIAL_SETTLE
      // edges after the last grace
      settled = 0;
      edges = 0;
      while (settled < TRIAL_SETTLE && edges < TRIAL_EDGES) begin
        @(posedge fab_clk);
        #(2 * SKEW);
        edges++;
        if (!in_grace(fabric_edges) && rx_ready === 1'b1 && reset_state()) settled++;
        else settled = 0;
      end
      if (settled < TRIAL_SETTLE) begin
        trial_miss($sformatf("the handshake has not settled %0d fab_clk edges after the second release", edges));
      end else if (trial_rises == 0) begin
        trial_miss("rx_ready rises only inside a grace");
      end else begin
        if (trial_rises > 1) trial_miss($sformatf("rx_ready rises %0d extra times", trial_rises - 1));
        pairing_extra[pairing] += trial_rises - 1;
        trial_early_margin = sooner(trial_early_margin, trial_rise_at - trial_earliest());
        trial_late_margin = sooner(trial_late_margin, trial_latest() - trial_rise_at);
        if (trial_rise_at < trial_earliest() - 0.001ns)
          trial_miss($sformatf("rx_ready rises %0.3f ns before its earliest bound", trial_earliest() - trial_rise_at));
        if (trial_rise_at > trial_latest() + 0.001ns)
          trial_miss($sformatf("rx_ready rises %0.3f ns after its latest bound", trial_rise_at - trial_latest()));
      end
      trial_open = 1'b0;
      pairing_trials[pairing]++;
      if (trial_misses > 0) begin
        pairing_missed[pairing]++;
        pairing_gap_low[pairing] = sooner(pairing_gap_low[pairing], trial_gap);
        pairing_gap_high[pairing] = later(pairing_gap_high[pairing], trial_gap);
      end
    end
    for (int pairing = 0; pairing < 4; pairing++) begin
      $display("powerup: close %s then %s, %0d trials, %0d missed, %0d extra rises%s", PIN_NAMES[pairing / 2], PIN_NAMES[pairing % 2],
               pairing_trials[pairing], pairing_missed[pairing], pairing_extra[pairing],
               pairing_missed[pairing] == 0 ? "" :
               $sformatf(", gaps of missed trials %0.3f to %0.3f ns", pairing_gap_low[pairing], pairing_gap_high[pairing]));
    end
    $display("powerup: close rises %0.3f ns after the earliest bound and %0.3f ns before the latest at the least",
             trial_early_margin, trial_late_margin);
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int trace_settled = 0;

  initial begin
    string verdict;
    #(0.02ns);
    if (!replay) begin
      fork
        wait (risen && settled_edges >= SETTLE_EDGES);
        begin
          repeat (RUN_EDGES) @(posedge fab_clk);
          if (!risen) begin
            port_misses++;
            fail("ports", "rx_ready never rises");
          end else begin
            fail("ports", "run ended before the handshake settled");
          end
        end
      join_any
      disable fork;
      $display("powerup: rx_ready rises %0.3f ns after the later release, bounds %0.3f to %0.3f ns, rst_n released at %0.3f ns, fab_rst_n at %0.3f ns",
               rise_at - (released_at[0] > released_at[1] ? released_at[0] : released_at[1]),
               earliest_rise() - (released_at[0] > released_at[1] ? released_at[0] : released_at[1]),
               latest_rise() - (released_at[0] > released_at[1] ? released_at[0] : released_at[1]),
               released_at[PIN_CORE], released_at[PIN_FABRIC]);
      if (trials > 0 && risen) run_trials();
    end else begin
      // Settle: both pins high for TRACE_SETTLE edges, then the reset state
      // holds for SETTLE_EDGES more
      wait (case_end > 0);
      #(case_end * STEP);
      wait (rst_n === 1'b1 && fab_rst_n === 1'b1);
      repeat (TRACE_SETTLE) @(posedge fab_clk);
      #(SKEW);
      repeat (SETTLE_EDGES) begin
        if (reset_state()) trace_settled++;
        @(posedge fab_clk);
        #(SKEW);
      end
      if (trace_settled != SETTLE_EDGES) fail("settle", $sformatf("reset state in %0d of %0d edges", trace_settled, SETTLE_EDGES));
      $display("powerup: result rx %s, %0d beats", rx_beats_early == 0 ? "pass" : "fail", rx_beats_early);
      $display("powerup: result tx %s, %0d reads", tx_reads_early == 0 ? "pass" : "fail", tx_reads_early);
      $display("powerup: result order %s, %0d misses", order_misses == 0 ? "pass" : "fail", order_misses);
      $display("powerup: result settle %s", trace_settled == SETTLE_EDGES ? "pass" : "fail");
    end
    if (replay) verdict = $sformatf("case %s", case_path);
    else if (from_case) verdict = $sformatf("seed %0d, start of case %s", seed, case_path);
    else verdict = $sformatf("seed %0d, %s start", seed, from_x ? "X" : "seeded");
    if (failures > REPORTED) begin
      foreach (miss_counts[check]) $display("powerup: %0d misses of %s in all", miss_counts[check], check);
    end
    if (failures + seed_failures != 0)
      $fatal(1, "powerup: FAIL, %0d misses and %0d registers not loaded, %s", failures, seed_failures, verdict);
    $display("powerup: pass, %s", verdict);
    $finish;
  end

endmodule
