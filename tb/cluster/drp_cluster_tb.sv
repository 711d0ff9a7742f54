// ============================================================================
// drp_cluster_tb.sv : self-checking testbench of the cluster top
// ============================================================================

`timescale 1ns/1ps

module drp_cluster_tb;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  localparam int SCRIPT_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 32768;
  localparam int SEGMENTS     = 255;

  // A result older than a core reset may still be presented on tx until the
  // fabric side sees the reset, never later than this
  localparam int OLD_BEAT_REACH = 6;

  // rx_ready falls within these many fabric cycles of a core reset and of
  // a fabric reset
  localparam int RX_READY_REACH  = 6;
  localparam int FAB_READY_REACH = 3;

  // No reset sequence that starts on a core pulse ends sooner than this,
  // and none holds rx_ready low for fewer cycles than a handshake takes
  localparam int RX_READY_EARLY = 3;
  localparam int RX_READY_LOW   = 4;

  // Script entry: op, two arguments and one rx beat
  localparam int OP_END        = 0;
  localparam int OP_BEAT       = 1;
  localparam int OP_IDLE       = 2;
  localparam int OP_SYNC       = 3;
  localparam int OP_CFG_CHECK  = 4;
  localparam int OP_CORE_RESET = 5;
  localparam int OP_FAB_RESET  = 6;
  localparam int OP_TX_MODE    = 7;
  localparam int OP_RX_GAPS    = 8;
  localparam int OP_TX_INSIDE  = 9;
  localparam int OP_WINDOW     = 10;
  localparam int OP_FIGURE     = 11;
  localparam int OP_TIMEOUT    = 12;
  localparam int OP_TX_PAUSE   = 13;
  localparam int OP_RESET_PAIR = 14;
  localparam int OP_TWINS      = 15;

  // Inputs change this long after a fabric clock edge
  localparam realtime SKEW = 0.1ns;

  // A frame this long passes one tile link, so its rate must come close to
  // the link's share of the fabric. The margin covers the descriptor and
  // the ends of the window.
  localparam int  LONG_FRAME  = 1500;
  localparam real LONG_MARGIN = 0.9;

  localparam int TX_ALWAYS = 0;
  localparam int TX_RANDOM = 1;
  localparam int TX_LOW    = 2;
  localparam int TX_STOP   = 3;

  logic [383:0] script [SCRIPT_DEPTH];
  logic [351:0] expect_beat [EXPECT_DEPTH];

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk;
  logic         fab_clk;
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

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real core_period_ns;
  real fab_period_ns;

  initial begin
    core_period_ns = 1.176;
    fab_period_ns  = 2.0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk = 1'b0;
    forever #(core_period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock starts a third of a core period late, so that the
  // edges of the two clocks drift against each other over the run.
  initial begin
    fab_clk = 1'b0;
    #0.392;
    forever #(fab_period_ns / 2.0) fab_clk = ~fab_clk;
  end

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string test_name;
  int    errors;
  int    script_length;
  int    expect_length;
  int    segment_start [SEGMENTS];
  int    segment;

  longint fab_cycles;
  longint core_cycles;
  longint rx_beats;
  longint tx_beats;

  int     tx_mode;
  int     tx_probability;
  int     tx_paused;
  int     rx_gap_probability;
  logic   fabric_reset;

  int     expect_pointer;
  int     boundary;
  logic   reset_pending;
  longint reset_cycle;
  logic   tx_inside;
  int     results_seen;
  int     closing_beats;

  longint window_cycles_start;
  longint window_beats_start;
  longint watchdog_ns;

  task automatic fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= 8) begin
      $display("BENCH FAIL");
      $error("%s: too many errors", test_name);
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Cycle counters
  // --------------------------------------------------------------------------

  always @(posedge clk) core_cycles <= core_cycles + 1;

  always @(posedge fab_clk) begin
    fab_cycles <= fab_cycles + 1;
    if (rx_valid && rx_ready) rx_beats <= rx_beats + 1;
  end

  // --------------------------------------------------------------------------
  // Transfers during a reset
  // --------------------------------------------------------------------------

  // A reset pair judges beats taken while rst_n is low itself
  logic pair_running = 1'b0;

  always @(posedge fab_clk) begin
    if (((!rst_n && !pair_running) || !fab_rst_n) && rx_valid && rx_ready)
      fail("rx beat accepted while a reset pin is asserted");
  end

  // --------------------------------------------------------------------------
  // Reset to ready latency
  // --------------------------------------------------------------------------

  localparam int PIN_CORE   = 0;
  localparam int PIN_FABRIC = 1;

  // Earliest rise of rx_ready after a pin's assertion and release, and the
  // latest close of a sequence (the fabric side leaves reset) after the
  // assertion and release of the pulse that started it, in cycles of clk
  // and of fab_clk for each pin
  localparam int EARLY_ASSERT_CLK [2]       = '{7, 7};
  localparam int EARLY_ASSERT_FAB_CLK [2]   = '{6, 8};
  localparam int EARLY_RELEASE_CLK [2]      = '{4, 2};
  localparam int EARLY_RELEASE_FAB_CLK [2]  = '{4, 4};
  localparam int CLOSE_ASSERT_CLK [2]       = '{7, 7};
  localparam int CLOSE_ASSERT_FAB_CLK [2]   = '{6, 9};
  localparam int CLOSE_RELEASE_CLK [2]      = '{3, 0};
  localparam int CLOSE_RELEASE_FAB_CLK [2]  = '{3, 3};

  // Latest drop of the core request, and the length of a first rst_n pulse
  // that is held until the core side clears
  localparam int CLEAR_ASSERT_CLK [2]       = '{7, 7};
  localparam int CLEAR_ASSERT_FAB_CLK [2]   = '{3, 6};
  localparam int CLEAR_RELEASE_CLK          = 3;
  localparam int HELD_CLK                   = 4;
  localparam int HELD_FAB_CLK               = 3;

  // From the latest close to the rise, with one sequence and with a second
  // sequence after it
  localparam int TAIL_CLK                   = 3;
  localparam int TAIL_FAB_CLK               = 3;
  localparam int SECOND_CLK                 = 10;
  localparam int SECOND_FAB_CLK             = 10;

  // A rise this soon after a pin falls ends an earlier sequence
  localparam int OLD_RISE_CYCLES = 3;

  localparam realtime LATENCY_TOLERANCE = 0.001ns;

  logic    latency_armed = 1'b0;
  logic    episode_open = 1'b0;
  logic    pin_low [2] = '{1'b1, 1'b1};
  logic    first_released;
  logic    late_reported;
  int      episode_pulses;
  int      first_kind;
  int      latency_checks = 0;
  int      pulses_seen = 0;
  int      own_second = 0;
  realtime pin_asserted_at [2];
  realtime first_assert;
  realtime first_release;
  realtime latest_fall;
  realtime earliest_rise;
  realtime latest_close;
  realtime early_margin = 1.0e9;
  realtime late_margin = 1.0e9;

  function automatic realtime cycles(input int core, input int fabric);
    return core * core_period_ns * 1ns + fabric * fab_period_ns * 1ns;
  endfunction

  function automatic realtime later(input realtime a, input realtime b);
    return (a > b) ? a : b;
  endfunction

  function automatic realtime latest_rise();
    if (episode_pulses == 1)
      return latest_close + cycles(TAIL_CLK, TAIL_FAB_CLK);
    return latest_close + cycles(SECOND_CLK, SECOND_FAB_CLK);
  endfunction

  // A second pulse starts its own sequence once the first sequence has
  // passed the step that waits for that pin
  function automatic logic own_sequence(input int kind, input realtime now);
    realtime clear;
    realtime close;
    if (kind == PIN_CORE) begin
      if (first_kind == PIN_FABRIC)
        clear = first_assert + cycles(CLEAR_ASSERT_CLK[PIN_FABRIC], CLEAR_ASSERT_FAB_CLK[PIN_FABRIC]);
      else
        clear = later(first_assert + cycles(CLEAR_ASSERT_CLK[PIN_CORE], CLEAR_ASSERT_FAB_CLK[PIN_CORE]),
                      first_release + cycles(CLEAR_RELEASE_CLK, 0));
      if ((first_kind == PIN_FABRIC || first_released) && now + cycles(1, 0) >= clear) return 1'b1;
      return first_kind == PIN_CORE && first_released
             && first_release - first_assert >= cycles(HELD_CLK, HELD_FAB_CLK)
             && now - first_release > cycles(1, 0);
    end
    close = later(first_assert + cycles(CLOSE_ASSERT_CLK[first_kind], CLOSE_ASSERT_FAB_CLK[first_kind]),
                  first_release + cycles(CLOSE_RELEASE_CLK[first_kind], CLOSE_RELEASE_FAB_CLK[first_kind]));
    return first_released && now + cycles(0, 1) >= close;
  endfunction

  task automatic pin_asserted(input int kind);
    realtime now;
    now = $realtime;
    pin_low[kind] = 1'b1;
    if ($realtime > 0.0ns) pulses_seen++;
    if (!latency_armed) return;
    if (!episode_open) begin
      episode_open = 1'b1;
      episode_pulses = 0;
      first_kind = kind;
      first_assert = now;
      first_released = 1'b0;
      late_reported = 1'b0;
      earliest_rise = 0.0ns;
      latest_close = 0.0ns;
    end
    episode_pulses++;
    if (episode_pulses == 1) begin
      earliest_rise = now + cycles(EARLY_ASSERT_CLK[kind], EARLY_ASSERT_FAB_CLK[kind]);
    end else if (episode_pulses == 2 && own_sequence(kind, now)) begin
      earliest_rise = later(earliest_rise, now + cycles(EARLY_ASSERT_CLK[kind], EARLY_ASSERT_FAB_CLK[kind]));
      own_second++;
    end
    pin_asserted_at[kind] = now;
    latest_fall = now;
  endtask

  task automatic pin_released(input int kind);
    realtime now;
    now = $realtime;
    pin_low[kind] = 1'b0;
    if (!episode_open) return;
    if (kind == first_kind && !first_released) begin
      first_release = now;
      first_released = 1'b1;
    end
    earliest_rise = later(earliest_rise, now + cycles(EARLY_RELEASE_CLK[kind], EARLY_RELEASE_FAB_CLK[kind]));
    latest_close = later(latest_close,
                         later(pin_asserted_at[kind] + cycles(CLOSE_ASSERT_CLK[kind], CLOSE_ASSERT_FAB_CLK[kind]),
                               now + cycles(CLOSE_RELEASE_CLK[kind], CLOSE_RELEASE_FAB_CLK[kind])));
  endtask

  always @(negedge rst_n) pin_asserted(PIN_CORE);
  always @(negedge fab_rst_n) pin_asserted(PIN_FABRIC);
  always @(posedge rst_n) pin_released(PIN_CORE);
  always @(posedge fab_rst_n) pin_released(PIN_FABRIC);

  // The first rise ends the power-up reset and arms the check
  always @(posedge rx_ready) begin
    if (!latency_armed) begin
      latency_armed = 1'b1;
    end else if (episode_open && !pin_low[PIN_CORE] && !pin_low[PIN_FABRIC]
                 && $realtime - latest_fall > cycles(0, OLD_RISE_CYCLES)) begin
      episode_open = 1'b0;
      latency_checks++;
      early_margin = ($realtime - earliest_rise < early_margin) ? $realtime - earliest_rise : early_margin;
      late_margin = (latest_rise() - $realtime < late_margin) ? latest_rise() - $realtime : late_margin;
      if ($realtime < earliest_rise - LATENCY_TOLERANCE)
        fail($sformatf("rx_ready rose %0.3f ns after the last of %0d reset pins fell, before the earliest bound at %0.3f ns",
                       $realtime - latest_fall, episode_pulses, earliest_rise - latest_fall));
    end
  end

  // A rise after the latest bound is reported at the edge that passes it
  always @(posedge fab_clk) begin
    if (episode_open && !pin_low[PIN_CORE] && !pin_low[PIN_FABRIC] && !late_reported
        && $realtime > latest_rise() + LATENCY_TOLERANCE) begin
      late_reported = 1'b1;
      fail($sformatf("rx_ready has not risen %0.3f ns after the last of %0d reset pins fell, past the latest bound at %0.3f ns",
                     $realtime - latest_fall, episode_pulses, latest_rise() - latest_fall));
    end
  end

  // --------------------------------------------------------------------------
  // Result checker
  // --------------------------------------------------------------------------

  // Expected beat: data, keep, byte compare mask, last, error, segment and
  // packet number
  function automatic logic beat_matches(input int index);
    logic [351:0] entry;
    entry = expect_beat[index];
    if (tx_keep != entry[287:256]) return 1'b0;
    if (tx_last != entry[320]) return 1'b0;
    if (tx_error != entry[321]) return 1'b0;
    for (int k = 0; k < 32; k++) begin
      if (entry[288 + k] && tx_data[8*k +: 8] != entry[8*k +: 8]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic beat_is_closing();
    return tx_last && tx_error && tx_keep == 32'd0 && tx_data == 256'd0;
  endfunction

  task automatic report_mismatch(input int index);
    logic [351:0] entry;
    if (index >= expect_length) begin
      fail($sformatf("unexpected tx beat: keep %h last %b error %b data %h",
                     tx_keep, tx_last, tx_error, tx_data));
      return;
    end
    entry = expect_beat[index];
    fail($sformatf("tx beat %0d (result %0d, segment %0d) differs", index, entry[351:336],
                   entry[335:328]));
    $display("    got      keep %h last %b error %b data %h", tx_keep, tx_last, tx_error, tx_data);
    $display("    expected keep %h last %b error %b data %h compare %h",
             entry[287:256], entry[320], entry[321], entry[255:0], entry[319:288]);
  endtask

  // A beat that starts one of the next few results of its segment marks the
  // results before it as lost, and checking goes on from there.
  function automatic int later_result(input int index);
    int starts;
    starts = 0;
    for (int i = index; i < expect_length && starts < 4; i++) begin
      if (expect_beat[i][335:328] != expect_beat[index][335:328]) return -1;
      if (i == index || expect_beat[i - 1][320]) begin
        if (i > index && beat_matches(i)) return i;
        starts++;
      end
    end
    return -1;
  endfunction

  // First beat of every result, for results that must be equal
  logic [255:0] first_beat [65536];
  logic         first_seen [65536];
  int           twins [$];

  task automatic take_beat();
    int found;
    int packet;
    if (expect_pointer >= expect_length || !beat_matches(expect_pointer)) begin
      found = tx_inside ? -1 : later_result(expect_pointer);
      if (found > 0) begin
        fail($sformatf("results %0d to %0d are missing at tx", expect_beat[expect_pointer][351:336],
                       expect_beat[found][351:336] - 1));
        expect_pointer = found;
      end else begin
        report_mismatch(expect_pointer);
        if (expect_pointer < expect_length) expect_pointer++;
        return;
      end
    end
    if (!tx_inside && expect_pointer < expect_length) begin
      packet = int'(expect_beat[expect_pointer][351:336]);
      first_beat[packet] = tx_data;
      first_seen[packet] = 1'b1;
    end
    expect_pointer++;
    tx_inside = !tx_last;
    if (tx_last) results_seen++;
  endtask

  task automatic check_twins();
    int first;
    int second;
    foreach (twins[i]) begin
      first = twins[i] >> 16;
      second = twins[i] & 16'hffff;
      if (!first_seen[first] || !first_seen[second])
        fail($sformatf("results %0d and %0d were not both seen at tx", first, second));
      else if (first_beat[first] != first_beat[second])
        fail($sformatf("result %0d (%h) differs from result %0d (%h), the same packet after the same start",
                       second, first_beat[second], first, first_beat[first]));
    end
  endtask

  // A beat on tx is never withdrawn, so an old beat is judged by the cycle
  // in which it was first presented, not by the cycle in which it leaves.
  longint beat_shown = -1;
  longint shown;

  always @(posedge fab_clk) begin
    shown = (beat_shown >= 0) ? beat_shown : fab_cycles;
    beat_shown <= (tx_valid && !tx_ready) ? shown : -1;
    if (tx_valid && tx_ready) begin
      tx_beats <= tx_beats + 1;
      if (reset_pending && expect_pointer < boundary) begin
        if (beat_matches(expect_pointer)) begin
          if (shown - reset_cycle > longint'(OLD_BEAT_REACH))
            fail($sformatf("tx beat %0d, older than the core reset, was presented %0d cycles after it",
                           expect_pointer, shown - reset_cycle));
          take_beat();
        end else if (tx_inside && beat_is_closing()) begin
          tx_inside = 1'b0;
          expect_pointer = boundary;
          reset_pending = 1'b0;
          closing_beats++;
        end else if (!tx_inside) begin
          expect_pointer = boundary;
          reset_pending = 1'b0;
          take_beat();
        end else begin
          fail("a result cut by a core reset was not closed by the closing beat");
          report_mismatch(expect_pointer);
          expect_pointer = boundary;
          reset_pending = 1'b0;
          tx_inside = 1'b0;
        end
      end else begin
        reset_pending = 1'b0;
        take_beat();
      end
    end
  end

  // --------------------------------------------------------------------------
  // tx_ready
  // --------------------------------------------------------------------------

  initial begin
    logic ready;
    forever begin
      @(posedge fab_clk);

      // TX_STOP drops tx_ready right after the first beat of a result, so
      // that the result is open on tx when a reset follows.
      if (tx_mode == TX_STOP && tx_valid && tx_ready && !tx_last)
        tx_mode = TX_LOW;
      if (fabric_reset || tx_paused > 0 || tx_mode == TX_LOW)
        ready = 1'b0;
      else if (tx_mode == TX_RANDOM)
        ready = ($urandom_range(255) < tx_probability);
      else
        ready = 1'b1;
      if (tx_paused > 0) tx_paused--;
      #(SKEW);
      tx_ready = ready && !fabric_reset;
    end
  end

  // --------------------------------------------------------------------------
  // Script steps
  // --------------------------------------------------------------------------

  // A beat that waits longer than this has hung the cluster
  localparam int BEAT_LIMIT = 20000;

  // Every script step starts and ends just after a fabric clock edge
  task automatic next_edge();
    @(posedge fab_clk);
    #(SKEW);
  endtask

  task automatic offer_beat(input logic [383:0] entry);
    int   gap;
    int   waited;
    logic taken;
    gap = int'(entry[375:352]);
    if (rx_gap_probability > 0 && $urandom_range(255) < rx_gap_probability)
      gap = gap + 1 + $urandom_range(3);
    rx_valid = 1'b0;
    repeat (gap) next_edge();
    rx_valid = 1'b1;
    rx_data  = entry[255:0];
    rx_keep  = entry[287:256];
    rx_last  = entry[288];
    waited = 0;
    do begin
      @(posedge fab_clk);
      taken = rx_ready;
      #(SKEW);
      waited++;
    end while (!taken && waited < BEAT_LIMIT);
    if (!taken) fail("rx_ready stays low");
    rx_valid = 1'b0;
  endtask

  task automatic wait_results(input int count, input int limit);
    int waited;
    waited = 0;
    // Results of an older segment may be cut by a reset and never arrive
    while (expect_pointer < count && !(reset_pending && count <= boundary)) begin
      next_edge();
      waited++;
      if (waited > limit) begin
        fail($sformatf("results stopped at tx beat %0d of %0d", expect_pointer, count));
        return;
      end
    end
  endtask

  task automatic check_cfg_error(input logic [7:0] expected, input int delay);
    repeat (delay) @(posedge clk);
    #(SKEW);
    if (cfg_error !== expected)
      fail($sformatf("cfg_error %b, expected %b", cfg_error, expected));
    next_edge();
  endtask

  task automatic core_reset(input int delay_ps, input int width_ps);
    int   waited;
    int   low;
    logic ready;
    logic owed;
    rx_valid = 1'b0;
    #(delay_ps * 1ps);
    rst_n = 1'b0;
    reset_cycle = fab_cycles;
    segment++;
    boundary = segment_start[segment];
    reset_pending = 1'b1;
    fork
      begin
        #(width_ps * 1ps);
        rst_n = 1'b1;
      end
    join_none

    // No beat is offered in the six cycles in which rx_ready must fall, so
    // every later beat belongs to the new stream. A pulse that comes while
    // an earlier reset ends can find rx_ready low. A rise in the first three
    // cycles can only end that earlier sequence, because the pulse's own
    // sequence first passes a synchronizer in each domain, so rx_ready must
    // then fall and stay low for a whole handshake. A later rise ends the
    // pulse's own sequence, and no fall follows.
    waited = 0;
    low = 0;
    owed = 1'b0;
    do begin
      @(posedge fab_clk);
      ready = rx_ready;
      #(SKEW);
      waited++;
      if (ready) begin
        if (low > 0 && low < RX_READY_LOW)
          fail("rx_ready falls for a core reset and rises before a handshake can end");
        low = 0;
        owed = owed || waited <= RX_READY_EARLY;
      end else if (owed || low > 0) begin
        owed = 1'b0;
        low++;
      end
    end while ((owed || (low > 0 && low < RX_READY_LOW) || waited < RX_READY_REACH)
               && waited < 64);
    if (owed) fail("rx_ready stays high after a core reset");
  endtask

  task automatic fab_reset(input int delay_ps, input int width_ps);
    int     waited;
    longint asserted;
    rx_valid = 1'b0;
    #(delay_ps * 1ps);
    fab_rst_n = 1'b0;
    asserted = fab_cycles;
    fabric_reset = 1'b1;
    tx_ready = 1'b0;
    rx_valid = 1'b0;
    segment++;
    expect_pointer = segment_start[segment];
    reset_pending = 1'b0;
    tx_inside = 1'b0;
    #(width_ps * 1ps);
    fab_rst_n = 1'b1;

    // The fabric sends and takes nothing until rx shows the reset, as its
    // own link reset ensures. A low rx_ready counts only after the cycles in
    // which it must fall, as after a core reset.
    waited = 0;
    while ((rx_ready || fab_cycles - asserted < FAB_READY_REACH) && waited < 64) begin
      @(posedge fab_clk);
      #(SKEW);
      waited++;
    end
    if (rx_ready) fail("rx_ready stays high after a fabric reset");
    next_edge();
    fabric_reset = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Reset pairs
  // --------------------------------------------------------------------------

  // A pair step that has not finished after this many fabric cycles has hung
  localparam int PAIR_LIMIT = 600;

  // rx_ready must stay high this long after the rise that ends a pair
  localparam int PAIR_SETTLE = 8;

  // Time from the first pin's fall to the rise of rx_ready that ends its
  // sequence, for each pin, from the calibrating step
  realtime sequence_close [2];
  int      pin_falls;
  int      pin_kind;
  int      core_pulses;
  int      fabric_pulses;
  int      pairs_before;
  int      pairs_after;

  task automatic pin_fall(input int kind);
    if (kind == PIN_CORE) begin
      core_pulses++;
      rst_n = 1'b0;
      reset_cycle = fab_cycles;
      segment++;
      boundary = segment_start[segment];
      reset_pending = 1'b1;
    end else begin
      fabric_pulses++;
      fab_rst_n = 1'b0;
      rx_valid = 1'b0;
      fabric_reset = 1'b1;
      tx_ready = 1'b0;
      segment++;
      expect_pointer = segment_start[segment];
      reset_pending = 1'b0;
      tx_inside = 1'b0;
    end
    pin_kind = kind;
    pin_falls++;
  endtask

  // Pulses of one pin may overlap, so a pin rises with its last pulse
  task automatic pin_rise(input int kind);
    if (kind == PIN_CORE) begin
      core_pulses--;
      if (core_pulses == 0) rst_n = 1'b1;
    end else begin
      fabric_pulses--;
      if (fabric_pulses == 0) fab_rst_n = 1'b1;
    end
  endtask

  task automatic pulse(input int kind, input realtime delay, input realtime width);
    fork
      begin
        #(delay);
        pin_fall(kind);
        #(width);
        pin_rise(kind);
      end
    join_none
  endtask

  // Cycles after a pin falls in which rx_ready may still be high
  function automatic int fall_reach(input int kind);
    return (kind == PIN_CORE) ? RX_READY_REACH + 1 : FAB_READY_REACH + 1;
  endfunction

  // One or two reset pulses with the next packet held at rx from the first
  // fall on. A rise more than RX_READY_EARLY cycles after the latest fall
  // ends that pin's own sequence, so rx_ready must then stay high. An
  // earlier rise ends the sequence before, and a beat taken then, or before
  // the second fall, belongs to a packet that the reset cuts. The fabric
  // sends the rest of it (core pin) or drops it (fabric pin), and offers
  // the packet again once all pins have fallen. It must then be taken whole
  // exactly once, and its result is checked at tx.
  task automatic reset_pair(input logic [383:0] entry, input int pc, output int beats);
    int           first_kind;
    int           second_kind;
    logic         two;
    logic         calibrate;
    logic         after_release;
    realtime      first_fall;
    realtime      second_delay;
    realtime      rise_time;
    int           delay_ps;
    int           first_width_ps;
    int           second_width_ps;
    int           offset_ps;
    int           seen;
    int           waited;
    int           rise_waited;
    int           next;
    int           cycles;
    int           settled_for;
    logic         ready;
    logic         previous;
    logic         taken;
    logic         blocked;
    logic         doomed;
    logic         stale;
    logic         final_rise;
    logic         reported;
    logic [383:0] beat;

    beats = int'(entry[375:352]);
    first_kind = int'(entry[0]);
    second_kind = int'(entry[1]);
    two = entry[2];
    calibrate = entry[3];
    after_release = entry[4];
    delay_ps = int'(entry[63:32]);
    first_width_ps = int'(entry[95:64]);
    offset_ps = int'($signed(entry[127:96]));
    second_width_ps = int'(entry[159:128]);
    rx_valid = 1'b0;

    // A full rx FIFO also holds rx_ready low, so the pulses wait for room
    cycles = 0;
    while (!rx_ready && cycles < BEAT_LIMIT) begin
      next_edge();
      cycles++;
    end
    pair_running = 1'b1;
    #(delay_ps * 1ps);

    first_fall = $realtime;
    if (after_release)
      second_delay = first_width_ps * 1ps + offset_ps * 1ps;
    else
      second_delay = sequence_close[first_kind] + offset_ps * 1ps;
    if (second_delay < 0.1ns) second_delay = 0.1ns;
    pin_falls = 0;
    pulse(first_kind, 0.0ns, first_width_ps * 1ps);
    if (two) pulse(second_kind, second_delay, second_width_ps * 1ps);
    #0;

    seen = 0;
    waited = 0;
    next = 0;
    cycles = 0;
    settled_for = -1;
    previous = rx_ready;
    blocked = 1'b0;
    doomed = 1'b0;
    stale = 1'b0;
    final_rise = 1'b0;
    reported = 1'b0;
    rise_time = 0.0ns;
    rise_waited = 0;
    do begin
      @(posedge fab_clk);
      ready = rx_ready;
      taken = rx_valid && ready;
      cycles++;

      // A fall cuts the packet in progress
      if (pin_falls != seen) begin
        seen = pin_falls;
        if (seen == 2) begin
          if (final_rise) pairs_after++;
          else pairs_before++;
        end
        waited = 0;
        final_rise = 1'b0;
        reported = 1'b0;
        settled_for = -1;
        if (next == beats) next = 0;
        else if (next > 0) doomed = 1'b1;
        if (pin_kind == PIN_FABRIC) begin
          blocked = 1'b1;
          next = 0;
          doomed = 1'b0;
        end
        stale = 1'b0;
      end
      waited++;

      // rx_ready against the latest fall
      if (ready && !previous && waited > RX_READY_EARLY) begin
        if (!rst_n || !fab_rst_n)
          fail("rx_ready rises while a reset pin is asserted");
        final_rise = 1'b1;
        rise_time = $realtime;
        rise_waited = waited;
      end
      if (!ready && final_rise) begin
        fail($sformatf("rx_ready rose %0d cycles after a reset pin fell and fell again before the last reset sequence ended, %0d beats taken",
                       rise_waited, next));
        final_rise = 1'b0;
        settled_for = -1;
        if (next == beats) begin
          next = 0;
          doomed = 1'b0;
        end else if (next > 0) begin
          doomed = 1'b1;
        end
      end
      if (ready && !final_rise && waited > fall_reach(pin_kind) && !reported) begin
        fail($sformatf("rx_ready still high %0d cycles after a reset pin falls", waited));
        reported = 1'b1;
      end

      // Beats of the held packet
      if (taken) begin
        if (next == 0) doomed = !final_rise || seen < (two ? 2 : 1);
        next++;
        if (next == beats) begin
          if (doomed) begin
            next = 0;
            doomed = 1'b0;
            stale = 1'b1;
          end else begin
            settled_for = 0;
          end
        end
      end else if (settled_for >= 0) begin
        settled_for++;
      end
      previous = ready;

      #(SKEW);
      if (blocked && !ready && waited >= fall_reach(PIN_FABRIC)) begin
        blocked = 1'b0;
        fabric_reset = 1'b0;
      end

      // A packet taken before the last fall is offered again only after it.
      // A fabric pin that fell since the edge blocks rx at once, because the
      // fall is counted only at the next edge.
      if (!blocked && !(pin_falls != seen && pin_kind == PIN_FABRIC) && settled_for < 0
          && !(stale && seen < (two ? 2 : 1))) begin
        beat = script[pc + 1 + next];
        rx_valid = 1'b1;
        rx_data  = beat[255:0];
        rx_keep  = beat[287:256];
        rx_last  = beat[288];
      end else begin
        rx_valid = 1'b0;
      end
    end while (!(settled_for >= PAIR_SETTLE && rst_n && fab_rst_n) && cycles < PAIR_LIMIT);
    rx_valid = 1'b0;
    pair_running = 1'b0;
    if (cycles >= PAIR_LIMIT)
      fail($sformatf("reset pair did not end: %0d of %0d beats taken", next, beats));
    if (calibrate) sequence_close[first_kind] = rise_time - first_fall;
    if (calibrate && sequence_close[first_kind] <= 0.0ns)
      fail("calibrating pulse ended with no rise of rx_ready");
  endtask

  task automatic wait_tx_inside(input int limit);
    int waited;
    waited = 0;
    tx_mode = TX_STOP;
    while (tx_mode != TX_LOW && waited < limit) begin
      next_edge();
      waited++;
    end
    if (tx_mode != TX_LOW) fail("no result was started on tx before the reset");
    tx_mode = TX_LOW;
  endtask

  task automatic print_figure(input logic [383:0] entry);
    longint cycles;
    longint beats;
    real    percent;
    real    link_share;
    string  name;
    cycles = fab_cycles - window_cycles_start;
    beats = rx_beats - window_beats_start;
    percent = cycles > 0 ? 100.0 * real'(beats) / real'(cycles) : 0.0;
    if (entry[351:320] == 0)
      name = "line_rate_pct";
    else
      name = $sformatf("frame_rate_pct_%0d", entry[351:320]);
    $display("FIGURE %s %0.2f", name, percent);
    $display("window of %0d fabric cycles, %0d rx beats", cycles, beats);

    // One beat every fabric cycle on 64-byte frames
    if (entry[351:320] <= 64 && percent < 99.9)
      fail($sformatf("rx rate %0.2f%% on 64-byte frames, below 99.9%%", percent));

    // Long frames near one link's share
    link_share = 100.0 * (64.0 / core_period_ns) / (256.0 / fab_period_ns);
    if (entry[351:320] >= LONG_FRAME && percent < LONG_MARGIN * link_share)
      fail($sformatf("rx rate %0.2f%% on %0d-byte frames, below %0.2f%% (%0.0f%% of one link's share)",
                     percent, entry[351:320], LONG_MARGIN * link_share, 100.0 * LONG_MARGIN));
  endtask

  // --------------------------------------------------------------------------
  // Segments of the expected results
  // --------------------------------------------------------------------------

  task automatic load_cases();
    string path;
    for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_beat[i] = {16'hffff, 8'hff, 328'd0};
    path = {"tests/cases/cluster/", test_name, ".script.hex"};
    $readmemh(path, script);
    path = {"tests/cases/cluster/", test_name, ".expect.hex"};
    $readmemh(path, expect_beat);

    script_length = 0;
    while (script_length < SCRIPT_DEPTH && int'(script[script_length][383:376]) != OP_END)
      script_length++;
    expect_length = 0;
    while (expect_length < EXPECT_DEPTH && expect_beat[expect_length][335:328] != 8'hff)
      expect_length++;
    if (script_length == 0) begin
      $display("no script for test %s", test_name);
      $display("BENCH FAIL");
      $error("missing case files");
      $finish;
    end

    for (int s = 0; s < SEGMENTS; s++) begin
      segment_start[s] = expect_length;
      for (int i = expect_length - 1; i >= 0; i--)
        if (int'(expect_beat[i][335:328]) >= s) segment_start[s] = i;
    end
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    watchdog_ns = 200000;
    #1;
    while ($time < watchdog_ns * 1ns) #1000;
    $display("watchdog at %0t: script step stalled, %0d of %0d tx beats", $time,
             expect_pointer, expect_length);
    $display("BENCH FAIL");
    $error("%s: watchdog", test_name);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    logic [383:0] entry;
    int           op;
    int           pc;
    int           skipped;

    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_keep = '0;
    rx_last = 1'b0;
    tx_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    segment = 0;
    fab_cycles = 0;
    core_cycles = 0;
    rx_beats = 0;
    tx_beats = 0;
    tx_mode = TX_ALWAYS;
    tx_probability = 256;
    tx_paused = 0;
    rx_gap_probability = 0;
    fabric_reset = 1'b1;
    for (int i = 0; i < 65536; i++) first_seen[i] = 1'b0;
    expect_pointer = 0;
    boundary = 0;
    reset_pending = 1'b0;
    reset_cycle = 0;
    tx_inside = 1'b0;
    results_seen = 0;
    closing_beats = 0;
    window_cycles_start = 0;
    window_beats_start = 0;
    core_pulses = 0;
    fabric_pulses = 0;
    pairs_before = 0;
    pairs_after = 0;
    sequence_close[PIN_CORE] = 20ns;
    sequence_close[PIN_FABRIC] = 20ns;

    if (!$value$plusargs("test=%s", test_name)) test_name = "rewrite";
    $display("test %s", test_name);
    load_cases();
    $display("%0d script steps, %0d expected tx beats", script_length, expect_length);

    // Power-up reset of both domains
    repeat (16) @(posedge clk);
    #(SKEW);
    fab_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(SKEW);
    rst_n = 1'b1;
    next_edge();
    fabric_reset = 1'b0;

    for (pc = 0; pc < script_length; pc++) begin
      entry = script[pc];
      op = int'(entry[383:376]);
      case (op)
        OP_BEAT:       offer_beat(entry);
        OP_IDLE:       repeat (int'(entry[375:352])) next_edge();
        OP_SYNC:       wait_results(int'(entry[375:352]), int'(entry[351:320]));
        OP_CFG_CHECK:  check_cfg_error(entry[359:352], int'(entry[351:320]));
        OP_CORE_RESET: core_reset(int'(entry[375:352]), int'(entry[351:320]));
        OP_FAB_RESET:  fab_reset(int'(entry[375:352]), int'(entry[351:320]));
        OP_TX_MODE: begin
          tx_mode = int'(entry[375:352]);
          tx_probability = int'(entry[351:320]);
        end
        OP_TX_PAUSE:   tx_paused = int'(entry[375:352]);
        OP_RX_GAPS:    rx_gap_probability = int'(entry[375:352]);
        OP_TX_INSIDE:  wait_tx_inside(int'(entry[375:352]));
        OP_WINDOW: begin
          window_cycles_start = fab_cycles;
          window_beats_start = rx_beats;
        end
        OP_FIGURE:     print_figure(entry);
        OP_TIMEOUT:    watchdog_ns = longint'(entry[375:352]) * 1000;
        OP_TWINS:      twins.push_back((int'(entry[375:352]) << 16) | int'(entry[351:320]));
        OP_RESET_PAIR: begin
          reset_pair(entry, pc, skipped);
          pc += skipped;
        end
        default:       fail($sformatf("unknown script step %0d at %0d", op, pc));
      endcase
    end
    rx_valid = 1'b0;

    // Drain and look for stray beats
    if (tx_mode == TX_LOW) tx_mode = TX_ALWAYS;
    wait_results(expect_length, BEAT_LIMIT);
    repeat (256) next_edge();
    if (expect_pointer != expect_length && !(reset_pending && boundary == expect_length))
      fail($sformatf("%0d of %0d tx beats seen", expect_pointer, expect_length));
    check_twins();

    if (pairs_before + pairs_after > 0)
      $display("%0d second pulses fell before the first sequence ended, %0d after it",
               pairs_before, pairs_after);
    if (episode_open)
      fail("rx_ready did not rise after the last reset pulse");
    if (pulses_seen > 0 && latency_checks == 0)
      fail("reset pulses were given but no reset sequence was checked against the latency bounds");
    if (latency_checks > 0)
      $display("%0d reset sequences checked against the latency bounds, %0d second pulses with a sequence of their own, margins %0.3f ns to the earliest and %0.3f ns to the latest",
               latency_checks, own_second, early_margin, late_margin);
    $display("FIGURE cycles %0d", core_cycles);
    $display("%0d rx beats, %0d tx beats, %0d results, %0d closing beats, %0d fabric cycles",
             rx_beats, tx_beats, results_seen, closing_beats, fab_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
