// ============================================================================
// drp_tile_tb.sv : self-checking testbench of the drp_tile
// ============================================================================

`timescale 1ns/1ps

module drp_tile_tb;

  // Context count, passed to the instance only with DRP_TILE_OVERRIDE.
  // Without it this must equal the design's default.
  parameter int CONTEXTS = 12;

  localparam int STIM_DEPTH   = 65536;
  localparam int EXPECT_DEPTH = 65536;
  localparam int WAIT_LIMIT   = 4000;
  localparam int IDLE_SETTLE  = 32;

  // Script operations
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WORD       = 8'h01;
  localparam logic [7:0] OP_SYNC       = 8'h02;
  localparam logic [7:0] OP_READY      = 8'h03;
  localparam logic [7:0] OP_CLKEN      = 8'h04;
  localparam logic [7:0] OP_RESET      = 8'h05;
  localparam logic [7:0] OP_IDLE       = 8'h06;
  localparam logic [7:0] OP_IDLECHECK  = 8'h07;
  localparam logic [7:0] OP_RATE_BEGIN = 8'h08;
  localparam logic [7:0] OP_RATE_END   = 8'h09;
  localparam logic [7:0] OP_SWITCH     = 8'h0A;
  localparam logic [7:0] OP_LIMIT      = 8'h0F;

  localparam logic [7:0] EXP_END  = 8'h00;
  localparam logic [7:0] EXP_WORD = 8'h01;
  localparam logic [7:0] EXP_MARK = 8'h02;

  localparam int READY_RANDOM = 1;
  localparam int READY_STALL  = 2;
  localparam int CLKEN_ALWAYS = 0;
  localparam int CLKEN_NODE   = 1;
  localparam int CLKEN_RANDOM = 2;

  // Driver states
  localparam int ST_NEW    = 0;
  localparam int ST_GAP    = 1;
  localparam int ST_OFFER  = 2;
  localparam int ST_DRAIN  = 3;
  localparam int ST_QUIET  = 4;
  localparam int ST_RESET  = 5;
  localparam int ST_COUNT  = 6;
  localparam int ST_SETTLE = 7;
  localparam int ST_CHECK  = 8;
  localparam int ST_HOLD   = 9;

  // Context switch timer states
  localparam int SWITCH_OFF    = 0;
  localparam int SWITCH_FLAG   = 1;
  localparam int SWITCH_CHOSEN = 2;

  // ==========================================================================
  // Clock and device
  // ==========================================================================

  real  period_ns;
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
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

`ifdef DRP_TILE_OVERRIDE
  drp_tile #(.CONTEXTS(CONTEXTS)) dut (
`else
  drp_tile dut (
`endif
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
  // Bench state
  // ==========================================================================

  logic [127:0] stim   [STIM_DEPTH];
  logic [127:0] expected_words [EXPECT_DEPTH];
  string        test_name;

  int unsigned step_count;
  int unsigned step_limit;
  int unsigned pc;
  int          state;
  int unsigned counter;
  int unsigned exp_ptr;
  int unsigned words_checked;
  int unsigned wait_steps;
  int unsigned since_transfer;
  int          packets_open;

  // Transfers due at the coming rising edge, and what was presented there
  logic        in_fire;
  logic        out_fire;
  logic [73:0] out_word;
  logic        rst_sampled;
  logic        rst_registered;
  logic        clk_en_sampled;
  logic        reset_edge;
  logic        reset_seen;
  logic        in_reset;
  logic        taken;
  logic [77:0] held;

  // Processes around the link
  int unsigned ready_mode;
  int unsigned ready_value;
  int unsigned ready_stall;
  int unsigned clken_mode;
  int unsigned clken_value;
  int unsigned reset_hold;
  logic        reset_low_clken;
  logic        fall_offer;
  logic        acts_offer;
  int unsigned release_steps;
  logic        access_needed;

  // cfg_error held between two syncs
  logic        hold_active;
  logic        hold_value;

  // Rate window
  int unsigned rate_base;
  int unsigned rate_start;
  int unsigned rate_end;
  int unsigned rate_accepted;

  // Transfers at the edge where rst_n is first low and the one after it
  int unsigned fall_in;
  int unsigned fall_out;
  int unsigned acts_in;
  int unsigned acts_out;

  // Context switch timer
  int          switch_state;
  int unsigned switch_limit;
  int unsigned switch_flag_step;
  logic [2:0]  switch_flag_byte;
  logic [7:0]  switch_flag_value;
  logic [2:0]  switch_chosen_byte;
  logic [7:0]  switch_chosen_value;

  logic finished;
  logic failed;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // The first failure ends the run. The rest of its step still runs, so
  // later failures of that step are not printed.
  task automatic fail(input string message);
    if (!failed) begin
      $display("step %0d op %0d state %0d expected %0d: %s", step_count, pc, state,
               exp_ptr, message);
      $display("BENCH FAIL %s", test_name);
    end
    failed   = 1'b1;
    finished = 1'b1;
    $finish;
  endtask

  function automatic logic [7:0] op_code(input logic [127:0] entry);
    return entry[127:120];
  endfunction

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  task automatic check_output(input logic [73:0] word);
    logic [127:0] entry;
    logic [63:0]  data;
    logic [7:0]   bytes;

    entry = expected_words[exp_ptr];
    if (op_code(entry) != EXP_WORD) begin
      fail($sformatf("unexpected output word %016h keep %02h last %0d error %0d",
                     word[73:10], word[9:2], word[1], word[0]));
    end
    data  = word[73:10];
    bytes = entry[119:112];
    for (int k = 0; k < 8; k++) begin
      if (bytes[k] && data[8*k +: 8] != entry[8*k +: 8]) begin
        fail($sformatf("output %0d data %016h, expected %016h (byte %0d)",
                       words_checked, data, entry[63:0], k));
      end
    end
    if (word[9:2] != entry[95:88] || word[1] != entry[87] || word[0] != entry[86]) begin
      fail($sformatf("output %0d keep %02h last %0d error %0d, expected %02h %0d %0d",
                     words_checked, word[9:2], word[1], word[0], entry[95:88],
                     entry[87], entry[86]));
    end
    exp_ptr++;
    words_checked++;
  endtask

  // With out_ready and clk_en held high the output link takes a word in
  // every cycle, so two words leave as many cycles apart as they passed
  // their row. A feed gap between them only lengthens the interval.
  task automatic time_switch(input logic [73:0] word);
    logic [63:0] data;

    data = word[73:10];
    if (switch_state == SWITCH_FLAG) begin
      if (data[8*switch_flag_byte +: 8] == switch_flag_value) begin
        switch_state     = SWITCH_CHOSEN;
        switch_flag_step = step_count;
      end
    end else if (switch_state == SWITCH_CHOSEN) begin
      if (data[8*switch_chosen_byte +: 8] == switch_chosen_value) begin
        switch_state = SWITCH_OFF;
        $display("context switch: first result %0d cycles after its flag",
                 step_count - switch_flag_step);
        if (step_count - switch_flag_step > switch_limit) begin
          fail($sformatf("first result under the chosen context %0d cycles after its flag, limit %0d",
                         step_count - switch_flag_step, switch_limit));
        end
      end else if (step_count - switch_flag_step >= switch_limit) begin
        fail($sformatf("no result under the chosen context within %0d cycles of its flag",
                       switch_limit));
      end
    end
  endtask

  // A reset drops whatever the tile still held, so the expectations of the
  // interrupted section are skipped up to the next mark.
  task automatic skip_section();
    while (op_code(expected_words[exp_ptr]) == EXP_WORD) begin
      exp_ptr++;
    end
    if (op_code(expected_words[exp_ptr]) == EXP_MARK) begin
      exp_ptr++;
    end
  endtask

  // ==========================================================================
  // Driver
  // ==========================================================================

  task automatic next_op();
    pc++;
    state = ST_NEW;
  endtask

  task automatic sync_checks(input logic [127:0] op);
    logic [63:0] data;

    data = op[63:0];
    if (switch_state != SWITCH_OFF) begin
      fail("context switch not seen at the output before the sync");
    end
    if (hold_active && cfg_error != hold_value) begin
      fail("cfg_error changed while no record could change it");
    end
    hold_active = 1'b0;
    if (data[32] && cfg_error != data[33]) begin
      fail($sformatf("cfg_error %0d, expected %0d", cfg_error, data[33]));
    end
    if (data[34] && busy != data[35]) begin
      fail($sformatf("busy %0d, expected %0d", busy, data[35]));
    end
    if (data[36] && (in_ready != 1'b1 || out_valid != 1'b0)) begin
      fail($sformatf("link not idle: in_ready %0d out_valid %0d", in_ready, out_valid));
    end
    if (data[37]) begin
      hold_active = 1'b1;
      hold_value  = data[33];
    end
  endtask

  // Returns 1 when the driver waits for the next step
  task automatic driver_op(output logic wait_step);
    logic [127:0] op;
    logic [7:0]   code;
    logic [31:0]  arg;
    logic [63:0]  data;
    real          percent;

    op   = stim[pc];
    code = op_code(op);
    arg  = op[95:64];
    data = op[63:0];
    wait_step = 1'b0;

    case (code)
      OP_LIMIT: begin
        step_limit = arg;
        next_op();
      end

      OP_READY: begin
        if (arg == READY_STALL) begin
          ready_stall = data[31:0];
        end else begin
          ready_mode  = arg;
          ready_value = 32'(data[7:0]);
        end
        next_op();
      end

      OP_CLKEN: begin
        clken_mode  = arg;
        clken_value = 32'(data[7:0]);
        next_op();
      end

      OP_SWITCH: begin
        switch_state        = SWITCH_FLAG;
        switch_limit        = arg;
        switch_flag_value   = data[7:0];
        switch_flag_byte    = data[10:8];
        switch_chosen_value = data[23:16];
        switch_chosen_byte  = data[26:24];
        next_op();
      end

      OP_RATE_BEGIN: begin
        rate_base     = step_count;
        rate_start    = data[31:0];
        rate_end      = data[63:32];
        rate_accepted = 0;
        next_op();
      end

      OP_WORD: begin
        if (state == ST_NEW) begin
          state   = ST_GAP;
          counter = arg;
        end
        if (state == ST_GAP) begin
          wait_step = 1'b1;
          if (op[109]) begin
            if (step_count < rate_base + arg) begin
              return;
            end
          end else if (counter > 0) begin
            counter--;
            return;
          end
          state    = ST_OFFER;
          in_valid = 1'b1;
          in_data  = data;
          in_keep  = op[119:112];
          in_last  = op[111];
          in_cfg   = op[110];
          return;
        end
        if (taken) begin
          in_valid = 1'b0;
          next_op();
          return;
        end
        wait_steps++;
        if (wait_steps > WAIT_LIMIT) begin
          fail("input word not taken");
        end
        wait_step = 1'b1;
      end

      OP_SYNC, OP_END: begin
        wait_step = 1'b1;
        if (state == ST_NEW) begin
          state = ST_DRAIN;
        end
        if (state == ST_DRAIN) begin
          if (exp_ptr < data[31:0]) begin
            wait_steps++;
            if (wait_steps > WAIT_LIMIT) begin
              fail($sformatf("result words missing: %0d of %0d seen", exp_ptr, data[31:0]));
            end
            return;
          end
          state   = ST_QUIET;
          counter = arg;
          return;
        end
        if (counter > 0) begin
          counter--;
          return;
        end
        sync_checks(op);
        if (code == OP_END) begin
          if (op_code(expected_words[exp_ptr]) != EXP_END) begin
            fail("expected words left over at the end");
          end
          finished = 1'b1;
          return;
        end
        next_op();
        wait_step = 1'b0;
      end

      OP_RESET: begin
        wait_step = 1'b1;
        if (state == ST_NEW) begin
          state           = ST_RESET;
          counter         = arg[15:0];
          rst_n           = 1'b0;
          reset_low_clken = arg[16];
          fall_offer      = arg[18];
          in_valid        = arg[18];
          in_data         = data;
          in_keep         = op[119:112];
          in_last         = op[111];
          in_cfg          = op[110];
          return;
        end
        if (fall_offer) begin
          $display("word offered as rst_n falls: %0s", taken ? "taken" : "not taken");
          fall_offer  = 1'b0;
          acts_offer  = arg[20];
        end else if (acts_offer) begin
          $display("word offered as the reset acts: %0s", taken ? "taken" : "not taken");
          acts_offer = 1'b0;
        end
        in_valid = acts_offer;
        if (state == ST_HOLD) begin
          next_op();
          wait_step = 1'b0;
          return;
        end
        counter--;
        if (counter > 0) begin
          return;
        end
        rst_n         = 1'b1;
        release_steps = 2;
        access_needed = arg[17];

        // After a one-edge pulse the tile still shows its ports of before
        // the reset for one more edge, so the next word waits a step.
        if (arg[15:0] == 1) begin
          state = ST_HOLD;
          return;
        end
        next_op();
        wait_step = 1'b0;
      end

      OP_IDLE: begin
        if (state == ST_NEW) begin
          state   = ST_COUNT;
          counter = arg;
        end
        if (counter > 0) begin
          counter--;
          wait_step = 1'b1;
          return;
        end
        next_op();
      end

      OP_IDLECHECK: begin
        wait_step = 1'b1;
        if (state == ST_NEW) begin
          state   = ST_SETTLE;
          counter = IDLE_SETTLE;
        end
        if (state == ST_SETTLE) begin
          if (busy || out_valid || !in_ready) begin
            if (counter == 0) begin
              fail($sformatf("tile does not settle: busy %0d out_valid %0d in_ready %0d",
                             busy, out_valid, in_ready));
            end
            counter--;
            return;
          end
          state   = ST_CHECK;
          counter = arg;
        end
        if (busy || out_valid || !in_ready) begin
          fail($sformatf("tile not idle: busy %0d out_valid %0d in_ready %0d",
                         busy, out_valid, in_ready));
        end
        if (counter > 0) begin
          counter--;
          return;
        end
        next_op();
        wait_step = 1'b0;
      end

      OP_RATE_END: begin
        if (step_count < rate_base + rate_end) begin
          wait_step = 1'b1;
          return;
        end
        percent = 100.0 * real'(rate_accepted) / real'(data[31:0]);
        $display("FIGURE line_rate_pct %0.1f", percent);
        $display("rate window: %0d words accepted, %0d offered", rate_accepted, data[31:0]);
        if (data[32] && percent < 99.9) begin
          fail("input rate below the line rate");
        end
        next_op();
      end

      default: begin
        fail($sformatf("unknown script operation %02h", code));
      end
    endcase
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    rst_n           = 1'b0;
    clk_en          = 1'b1;
    in_valid        = 1'b0;
    in_data         = '0;
    in_keep         = '0;
    in_last         = 1'b0;
    in_cfg          = 1'b0;
    out_ready       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    step_count      = 0;
    step_limit      = 2000000;
    pc              = 0;
    state           = ST_NEW;
    counter         = 0;
    exp_ptr         = 0;
    words_checked   = 0;
    wait_steps      = 0;
    since_transfer  = 99;
    packets_open    = 0;
    in_fire         = 1'b0;
    out_fire        = 1'b0;
    out_word        = '0;
    rst_sampled     = 1'b0;
    rst_registered  = 1'b1;
    clk_en_sampled  = 1'b1;
    reset_edge      = 1'b0;
    reset_seen      = 1'b0;
    in_reset        = 1'b0;
    taken           = 1'b0;
    held            = '0;
    ready_mode      = 0;
    ready_value     = 0;
    ready_stall     = 0;
    clken_mode      = CLKEN_ALWAYS;
    clken_value     = 0;
    reset_hold      = 0;
    reset_low_clken = 1'b0;
    fall_offer      = 1'b0;
    acts_offer      = 1'b0;
    release_steps   = 0;
    access_needed   = 1'b0;
    hold_active     = 1'b0;
    hold_value      = 1'b0;
    rate_base       = 0;
    rate_start      = 0;
    rate_end        = 0;
    rate_accepted   = 0;
    fall_in         = 0;
    fall_out        = 0;
    acts_in         = 0;
    acts_out        = 0;
    switch_state    = SWITCH_OFF;
    switch_limit    = 0;
    switch_flag_step    = 0;
    switch_flag_byte    = '0;
    switch_flag_value   = '0;
    switch_chosen_byte  = '0;
    switch_chosen_value = '0;
    finished        = 1'b0;
    failed          = 1'b0;

    for (int k = 0; k < STIM_DEPTH; k++) begin
      stim[k] = '0;
    end
    for (int k = 0; k < EXPECT_DEPTH; k++) begin
      expected_words[k] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end else begin
      $readmemh({"tests/cases/tile/", test_name, "_stim.hex"}, stim);
      $readmemh({"tests/cases/tile/", test_name, "_expect.hex"}, expected_words);
      if (op_code(stim[0]) != OP_LIMIT) begin
        fail("case file missing or not a script");
      end else begin
        $display("test %s, contexts %0d", test_name, CONTEXTS);

        // Case context count, 0 for a case that holds from 6 to 12
        if (stim[0][7:0] != 8'd0 && stim[0][7:0] != 8'(CONTEXTS)) begin
          fail($sformatf("case written for %0d contexts", stim[0][7:0]));
        end
      end
    end
  end

  // ==========================================================================
  // Step after each rising edge
  // ==========================================================================

  // Each step runs a quarter period after the edge, while clk is high, so
  // the clock gates' latches see clk_en and rst_n settled through the whole
  // low phase.
  always @(posedge clk) begin
    logic wait_step;

    #(period_ns / 4.0);
    if (!finished) begin
      step_count++;
      if (step_count > step_limit) begin
        fail("watchdog: run too long");
      end

      // Last rising edge. rst_n reaches the tile through registers at the
      // pin, so the edge resets the tile when rst_n was low at the edge
      // before. Transfers at that edge still take place on the ports.
      // A transfer is judged only once a reset has acted, because before
      // that the netlist starts from an unknown state.
      taken      = 1'b0;
      reset_edge = !rst_registered;
      if (!reset_seen) begin
        in_fire  = 1'b0;
        out_fire = 1'b0;
      end
      if (out_fire) begin
        time_switch(out_word);
        check_output(out_word);
        if (out_word[1]) begin
          packets_open--;
        end
      end
      if (in_fire) begin
        taken = 1'b1;
        if (in_last && !in_cfg) begin
          packets_open++;
        end
        if (step_count > rate_base + rate_start && step_count <= rate_base + rate_end) begin
          rate_accepted++;
        end
        if (!busy && !reset_edge) begin
          fail("busy low after the edge that took a word");
        end
      end
      if (reset_seen && !rst_sampled && rst_registered) begin
        fall_in  += 32'(in_fire);
        fall_out += 32'(out_fire);
      end
      if (reset_edge) begin
        if (!in_reset) begin
          acts_in  += 32'(in_fire);
          acts_out += 32'(out_fire);
          skip_section();
        end
        in_reset     = 1'b1;
        reset_seen   = 1'b1;
        packets_open = 0;
        if (in_ready || out_valid || busy) begin
          fail($sformatf("outputs active in reset: in_ready %0d out_valid %0d busy %0d",
                         in_ready, out_valid, busy));
        end
      end else begin
        in_reset = 1'b0;
      end
      if (in_fire || out_fire) begin
        since_transfer = 0;
        wait_steps     = 0;
      end else begin
        since_transfer++;
      end

      // Output checks
      if (reset_seen && !reset_edge) begin
        if (!clk_en_sampled
            && held != {in_ready, out_valid, out_data, out_keep, out_last, out_error,
                        busy, cfg_error}) begin
          fail("outputs moved while clk_en was low");
        end
        if (out_valid && !busy) begin
          fail("out_valid high while busy is low");
        end
        if (packets_open > 0 && !busy) begin
          fail($sformatf("busy low with %0d data packets taken and not answered",
                         packets_open));
        end
        if (hold_active && cfg_error != hold_value) begin
          fail("cfg_error changed while no record could change it");
        end
      end

      // In the first cycle after reset, two edges after rst_n rose, the
      // tile is halted and empty and takes the word offered at the release
      // on the next edge.
      if (release_steps > 0) begin
        release_steps--;
        if (release_steps == 0) begin
          if (clk_en_sampled
              && (!in_ready || out_valid || busy || cfg_error || taken)) begin
            fail($sformatf("first cycle after reset: in_ready %0d out_valid %0d busy %0d cfg_error %0d taken %0d",
                           in_ready, out_valid, busy, cfg_error, taken));
          end
          if (access_needed && !clk_en_sampled) begin
            fail("clk_en low in the first cycle after reset");
          end
        end
      end

      // Driver
      wait_step = 1'b0;
      while (!wait_step && !finished) begin
        driver_op(wait_step);
      end

      // out_ready
      if (ready_stall > 0) begin
        ready_stall--;
        out_ready = 1'b0;
      end else if (ready_mode == READY_RANDOM) begin
        out_ready = ($urandom_range(255) < ready_value);
      end else begin
        out_ready = 1'b1;
      end

      // clk_en, like the dispatch node or at random
      if (!rst_n) begin
        clk_en     = !reset_low_clken;
        reset_hold = 4;
      end else begin
        if (clken_mode == CLKEN_ALWAYS) begin
          clk_en = 1'b1;
        end else if (clken_mode == CLKEN_RANDOM) begin
          clk_en = ($urandom_range(255) < clken_value);
        end else begin
          clk_en = (reset_hold > 0) || busy || in_valid || out_valid || (since_transfer < 4);
        end
        if (reset_hold > 0) begin
          reset_hold--;
        end
      end

      if (switch_state != SWITCH_OFF && (!out_ready || !clk_en)) begin
        fail("context switch timed with out_ready or clk_en low");
      end

      // What the coming rising edge will see
      in_fire        = in_valid && in_ready && clk_en;
      out_fire       = out_valid && out_ready && clk_en;
      out_word       = {out_data, out_keep, out_last, out_error};
      rst_registered = rst_sampled;
      rst_sampled    = rst_n;
      clk_en_sampled = clk_en;
      held           = {in_ready, out_valid, out_data, out_keep, out_last, out_error,
                        busy, cfg_error};

      if (finished && !failed) begin
        $display("%0d words checked", words_checked);
        $display("transfers in and out where rst_n falls: %0d %0d, as the reset acts: %0d %0d",
                 fall_in, fall_out, acts_in, acts_out);
        $display("FIGURE cycles %0d", step_count);
        $display("BENCH PASS");
        $finish;
      end
    end
  end

endmodule
