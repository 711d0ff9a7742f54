// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_CLUSTER
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD_NS = 10.0;
  localparam int  MARGIN    = 64;
  localparam int  WINDOW    = 64;

  // ==========================================================================
  // Clock and device
  // ==========================================================================

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Functional inputs rest, and clk_en stays low so that only scan_en opens
  // the clock gates.
`ifdef SCAN_CLUSTER
  drp_cluster dut (
    .clk       (clk),
    .fab_clk   (clk),
    .rst_n     (1'b1),
    .fab_rst_n (1'b1),
    .rx_valid  (1'b0),
    .rx_ready  (),
    .rx_data   (256'd0),
    .rx_keep   (32'd0),
    .rx_last   (1'b0),
    .tx_valid  (),
    .tx_ready  (1'b0),
    .tx_data   (),
    .tx_keep   (),
    .tx_last   (),
    .tx_error  (),
    .cfg_error (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  drp_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .clk_en    (1'b0),
    .busy      (),
    .cfg_error (),
    .in_valid  (1'b0),
    .in_ready  (),
    .in_data   (64'd0),
    .in_keep   (8'd0),
    .in_last   (1'b0),
    .in_cfg    (1'b0),
    .out_valid (),
    .out_ready (1'b0),
    .out_data  (),
    .out_keep  (),
    .out_last  (),
    .out_error (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  int cycles;

  task automatic read_chains();
    int count;
    if (!$value$plusargs("scan_chains=%d", count) || count != CHAINS) begin
      $fatal(1, "scan shift: the chain list is missing or names %0d chains, not %0d", count, CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan shift: no length or inversion for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    // Every chain shifts its pattern a chain's length past the longest one,
    // so the whole pattern is longer than any chain.
    cycles = 2 * longest + MARGIN;
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0]       state [CHAINS];

  // one step of a 32-bit Galois LFSR per chain
  function automatic logic [31:0] step(logic [31:0] value);
    return value[0] ? (value >> 1) ^ 32'h8020_0003 : value >> 1;
  endfunction

  // Each cycle the output is sampled and the next input applied at the
  // falling edge, so a bit applied before rising edge n of a chain of L
  // flops is seen before rising edge n + L.
  task automatic shift();
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = step(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      sent[cycle] = scan_in;
    end
  endtask

  // ==========================================================================
  // Check
  // ==========================================================================

  // latency at which the first bits of the pattern come out, or -1
  function automatic int latency_seen(int chain, output int inverted);
    for (int delay = 0; delay + WINDOW < cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int bit_index = 0; bit_index < WINDOW && match; bit_index++) begin
          if (seen[delay + bit_index][chain] !== (sent[bit_index][chain] ^ polarity[0])) match = 1'b0;
        end
        if (match) begin
          inverted = polarity;
          return delay;
        end
      end
    end
    inverted = 0;
    return -1;
  endfunction

  function automatic bit check(int chain);
    int wrong;
    int first_wrong;
    int delay;
    int inverted;
    int checked;

    if (length[chain] < 0) begin
      delay = latency_seen(chain, inverted);
      $display("chain %2d  FAIL  not traced in the netlist; pattern %s", chain,
               delay < 0 ? "never seen" : $sformatf("seen after %0d cycles%s", delay, inverted ? ", inverted" : ""));
      return 1'b0;
    end

    wrong = 0;
    first_wrong = -1;
    checked = cycles - length[chain];
    for (int cycle = 0; cycle < checked; cycle++) begin
      if (seen[cycle + length[chain]][chain] !== (sent[cycle][chain] ^ invert[chain][0])) begin
        wrong++;
        if (first_wrong < 0) first_wrong = cycle;
      end
    end

    if (wrong == 0) begin
      $display("chain %2d  pass  %5d flops, %s, %0d bits checked", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", checked);
      return 1'b1;
    end
    delay = latency_seen(chain, inverted);
    $display("chain %2d  FAIL  %5d flops, %s: %0d of %0d bits wrong, first at bit %0d; pattern %s", chain,
             length[chain], invert[chain] ? "inverting" : "not inverting", wrong, checked, first_wrong,
             delay < 0 ? "never seen" : $sformatf("seen after %0d cycles%s", delay, inverted ? ", inverted" : ", not inverted"));
    return 1'b0;
  endfunction

  initial begin
    int passed;
    scan_en = 1'b0;
    scan_in = '0;
    read_chains();
    shift();
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (check(chain)) passed++;
    end
    $display("scan shift: %0d of %0d chains pass, %0d cycles", passed, CHAINS, cycles);
    if (passed != CHAINS) $fatal(1, "scan shift: %0d chains fail", CHAINS - passed);
    $finish;
  end

endmodule
