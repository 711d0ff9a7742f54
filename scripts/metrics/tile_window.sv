// ============================================================================
// tile_window.sv : tile testbench with a marked power window
// ============================================================================

`timescale 1ns/1ps

module tile_window;

  drp_tile_tb bench ();

  // Script operations that open and close the window
  int unsigned open_op;
  int unsigned close_op;
  logic        measuring;

  initial begin
    measuring = 1'b0;
    if (!$value$plusargs("window_open=%d", open_op)
        || !$value$plusargs("window_close=%d", close_op)) begin
      $display("WINDOW ERROR +window_open and +window_close are needed");
      $finish;
    end
  end

  // The bench moves its script pointer a quarter period after a rising
  // edge, so the window opens and closes on rising edges.
  always @(posedge bench.clk) begin
    if (!measuring && bench.pc >= open_op) begin
      measuring = 1'b1;
      $display("WINDOW open %0.3f", $realtime);
    end
    if (measuring && bench.pc >= close_op) begin
      $display("WINDOW close %0.3f", $realtime);
      $finish;
    end
    if (bench.failed) begin
      $display("WINDOW ERROR bench failed");
      $finish;
    end
  end

endmodule
