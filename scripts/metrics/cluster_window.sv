// ============================================================================
// cluster_window.sv : cluster testbench with a marked power window
// ============================================================================

`timescale 1ns/1ps

module cluster_window;

  drp_cluster_tb bench ();

  // The window opens a settling time after a count of rx beats, and closes
  // at a second count of beats or after a number of core cycles.
  longint open_beats;
  longint settle_cycles;
  longint close_beats;
  longint window_cycles;
  longint counted;
  logic   waiting;
  logic   measuring;

  initial begin
    waiting       = 1'b0;
    measuring     = 1'b0;
    counted       = 0;
    close_beats   = -1;
    window_cycles = -1;
    if (!$value$plusargs("window_beats=%d", open_beats)
        || !$value$plusargs("window_settle=%d", settle_cycles)
        || !($value$plusargs("window_close_beats=%d", close_beats)
             || $value$plusargs("window_cycles=%d", window_cycles))) begin
      $display("WINDOW ERROR +window_beats, +window_settle and a close are needed");
      $finish;
    end
  end

  always @(posedge bench.clk) begin
    if (measuring) begin
      counted++;
      if ((close_beats >= 0 && bench.rx_beats >= close_beats)
          || (window_cycles >= 0 && counted >= window_cycles)) begin
        $display("WINDOW close %0.3f", $realtime);
        $finish;
      end
    end else if (waiting) begin
      counted++;
    end else if (bench.rx_beats >= open_beats) begin
      waiting = 1'b1;
      counted = 0;
    end
    if (waiting && counted >= settle_cycles) begin
      waiting   = 1'b0;
      measuring = 1'b1;
      counted   = 0;
      $display("WINDOW open %0.3f", $realtime);
    end
    if (bench.errors > 0) begin
      $display("WINDOW ERROR bench reported an error");
      $finish;
    end
  end

endmodule
