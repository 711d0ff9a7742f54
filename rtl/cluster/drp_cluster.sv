// ============================================================================
// drp_cluster.sv : cluster top with eight tiles
// ============================================================================

module drp_cluster (
  input  logic         clk,
  input  logic         fab_clk,
  input  logic         rst_n,
  input  logic         fab_rst_n,

  // Fabric input
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic [31:0]  rx_keep,
  input  logic         rx_last,

  // Fabric output
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [255:0] tx_data,
  output logic [31:0]  tx_keep,
  output logic         tx_last,
  output logic         tx_error,

  // Status
  output logic [7:0]   cfg_error,

  // Scan
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int TILES = 8;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset;
  logic core_clear;
  logic fab_reset;
  logic fab_hold;
  logic fab_clear;
  logic fab_enable_next;

  drp_reset_control u_reset_control (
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

  // ==========================================================================
  // Receive crossing
  // ==========================================================================

  logic         rx_write_enable;
  logic [268:0] rx_write_data;
  logic [3:0]   rx_write_level;
  logic         rx_write_full;
  logic         rx_read_enable;
  logic [268:0] rx_read_data;
  logic         rx_read_empty;

  drp_fabric_rx u_fabric_rx (
    .fab_clk         (fab_clk),
    .fab_reset       (fab_reset),
    .fab_hold        (fab_hold),
    .fab_enable_next (fab_enable_next),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_keep         (rx_keep),
    .rx_last         (rx_last),
    .write_enable    (rx_write_enable),
    .write_data      (rx_write_data),
    .write_level     (rx_write_level)
  );

  drp_async_fifo #(
    .WIDTH (269)
  ) u_rx_fifo (
    .scan_en      (scan_en),
    .write_clk    (fab_clk),
    .write_hold   (fab_hold),
    .write_clear  (fab_clear),
    .write_enable (rx_write_enable),
    .write_data   (rx_write_data),
    .write_level  (rx_write_level),
    .write_full   (rx_write_full),
    .read_clk     (clk),
    .read_hold    (core_reset),
    .read_clear   (core_clear),
    .read_enable  (rx_read_enable),
    .read_gate    (1'b1),
    .read_data    (rx_read_data),
    .read_empty   (rx_read_empty)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  logic [7:0]   queue_write_low;
  logic [7:0]   queue_write_high;
  logic [7:0]   queue_close;
  logic [1:0]   queue_close_lane;
  logic [7:0]   queue_close_keep;
  logic         queue_cfg;
  logic [255:0] queue_beat_data;
  logic [7:0]   queue_room;

  drp_dispatcher u_dispatcher (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .fifo_read_enable (rx_read_enable),
    .fifo_read_data   (rx_read_data),
    .fifo_read_empty  (rx_read_empty),
    .write_low        (queue_write_low),
    .write_high       (queue_write_high),
    .close            (queue_close),
    .close_lane       (queue_close_lane),
    .close_keep       (queue_close_keep),
    .cfg              (queue_cfg),
    .beat_data        (queue_beat_data),
    .room             (queue_room)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [7:0]   egress_read;
  logic [7:0]   egress_head;
  logic [1:0]   egress_complete  [TILES];
  logic [1:0]   egress_last      [TILES];
  logic [1:0]   egress_error     [TILES];
  logic [1:0]   egress_end_lane  [TILES][2];
  logic [7:0]   egress_tail_keep [TILES][2];
  logic [255:0] egress_data      [TILES][2];
  logic [3:0]   tile_scan_in     [TILES];
  logic [3:0]   tile_scan_out    [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    // Tiles 0, 3, 4 and 7 sit outside the centre pocket, so their links
    // cross a channel with a register at each end.
    localparam int STAGES = ((t % 4) == 0 || (t % 4) == 3) ? 2 : 1;

    logic        word_valid;
    logic        word_ready;
    logic [63:0] word_data;
    logic [7:0]  word_keep;
    logic        word_last;
    logic        word_cfg;
    logic        queue_nonempty;
    logic        result_valid;
    logic [63:0] result_data;
    logic [7:0]  result_keep;
    logic        result_last;
    logic        result_error;
    logic        slot_freed;
    logic        tile_rst_n;
    logic        tile_clk_en;
    logic        tile_busy;
    logic        tile_cfg_error;
    logic        tile_in_valid;
    logic        tile_in_ready;
    logic [63:0] tile_in_data;
    logic [7:0]  tile_in_keep;
    logic        tile_in_last;
    logic        tile_in_cfg;
    logic        tile_out_valid;
    logic        tile_out_ready;
    logic [63:0] tile_out_data;
    logic [7:0]  tile_out_keep;
    logic        tile_out_last;
    logic        tile_out_error;

    drp_ingress_queue u_ingress (
      .clk        (clk),
      .reset      (core_reset),
      .scan_en    (scan_en),
      .write_low  (queue_write_low[t]),
      .write_high (queue_write_high[t]),
      .close      (queue_close[t]),
      .close_lane (queue_close_lane),
      .close_keep (queue_close_keep),
      .cfg        (queue_cfg),
      .beat_data  (queue_beat_data),
      .room       (queue_room[t]),
      .word_valid (word_valid),
      .word_ready (word_ready),
      .word_data  (word_data),
      .word_keep  (word_keep),
      .word_last  (word_last),
      .word_cfg   (word_cfg),
      .nonempty   (queue_nonempty)
    );

    drp_dispatch_node #(
      .STAGES (STAGES)
    ) u_node (
      .clk            (clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .queue_valid    (word_valid),
      .queue_ready    (word_ready),
      .queue_data     (word_data),
      .queue_keep     (word_keep),
      .queue_last     (word_last),
      .queue_cfg      (word_cfg),
      .queue_nonempty (queue_nonempty),
      .result_valid   (result_valid),
      .result_data    (result_data),
      .result_keep    (result_keep),
      .result_last    (result_last),
      .result_error   (result_error),
      .slot_freed     (slot_freed),
      .cfg_error      (cfg_error[t]),
      .tile_rst_n     (tile_rst_n),
      .tile_clk_en    (tile_clk_en),
      .tile_busy      (tile_busy),
      .tile_cfg_error (tile_cfg_error),
      .tile_in_valid  (tile_in_valid),
      .tile_in_ready  (tile_in_ready),
      .tile_in_data   (tile_in_data),
      .tile_in_keep   (tile_in_keep),
      .tile_in_last   (tile_in_last),
      .tile_in_cfg    (tile_in_cfg),
      .tile_out_valid (tile_out_valid),
      .tile_out_ready (tile_out_ready),
      .tile_out_data  (tile_out_data),
      .tile_out_keep  (tile_out_keep),
      .tile_out_last  (tile_out_last),
      .tile_out_error (tile_out_error)
    );

    drp_tile u_tile (
      .clk       (clk),
      .rst_n     (tile_rst_n),
      .clk_en    (tile_clk_en),
      .busy      (tile_busy),
      .cfg_error (tile_cfg_error),
      .in_valid  (tile_in_valid),
      .in_ready  (tile_in_ready),
      .in_data   (tile_in_data),
      .in_keep   (tile_in_keep),
      .in_last   (tile_in_last),
      .in_cfg    (tile_in_cfg),
      .out_valid (tile_out_valid),
      .out_ready (tile_out_ready),
      .out_data  (tile_out_data),
      .out_keep  (tile_out_keep),
      .out_last  (tile_out_last),
      .out_error (tile_out_error),
      .scan_en   (scan_en),
      .scan_in   (tile_scan_in[t]),
      .scan_out  (tile_scan_out[t])
    );

    drp_egress_queue u_egress (
      .clk            (clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .word_valid     (result_valid),
      .word_data      (result_data),
      .word_keep      (result_keep),
      .word_last      (result_last),
      .word_error     (result_error),
      .slot_freed     (slot_freed),
      .read           (egress_read[t]),
      .head           (egress_head[t]),
      .complete       (egress_complete[t]),
      .slot_last      (egress_last[t]),
      .slot_error     (egress_error[t]),
      .slot_end_lane  (egress_end_lane[t]),
      .slot_tail_keep (egress_tail_keep[t]),
      .slot_data      (egress_data[t])
    );
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic         tx_write_enable;
  logic [267:0] tx_write_data;
  logic         tx_write_full;
  logic [3:0]   tx_write_level;
  logic         tx_read_enable;
  logic         tx_read_gate;
  logic [267:0] tx_read_data;
  logic         tx_read_empty;

  drp_merger u_merger (
    .clk               (clk),
    .reset             (core_reset),
    .read              (egress_read),
    .head              (egress_head),
    .complete          (egress_complete),
    .slot_last         (egress_last),
    .slot_error        (egress_error),
    .slot_end_lane     (egress_end_lane),
    .slot_tail_keep    (egress_tail_keep),
    .slot_data         (egress_data),
    .fifo_write_enable (tx_write_enable),
    .fifo_write_data   (tx_write_data),
    .fifo_write_full   (tx_write_full)
  );

  // ==========================================================================
  // Transmit crossing
  // ==========================================================================

  drp_async_fifo #(
    .WIDTH (268)
  ) u_tx_fifo (
    .scan_en      (scan_en),
    .write_clk    (clk),
    .write_hold   (core_reset),
    .write_clear  (core_clear),
    .write_enable (tx_write_enable),
    .write_data   (tx_write_data),
    .write_level  (tx_write_level),
    .write_full   (tx_write_full),
    .read_clk     (fab_clk),
    .read_hold    (fab_hold),
    .read_clear   (fab_clear),
    .read_enable  (tx_read_enable),
    .read_gate    (tx_read_gate),
    .read_data    (tx_read_data),
    .read_empty   (tx_read_empty)
  );

  drp_fabric_tx u_fabric_tx (
    .fab_clk     (fab_clk),
    .fab_reset   (fab_reset),
    .fab_hold    (fab_hold),
    .scan_en     (scan_en),
    .read_enable (tx_read_enable),
    .read_gate   (tx_read_gate),
    .read_data   (tx_read_data),
    .read_empty  (tx_read_empty),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_data     (tx_data),
    .tx_keep     (tx_keep),
    .tx_last     (tx_last),
    .tx_error    (tx_error)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chain 2m+h runs through chains 2h and 2h+1 of tile m, then of tile m+4,
  // which share a pocket. Chains 8 to 11 are kept for the top's own flops
  // (three core, one fabric) and stay tied off until scan insertion.
  // Every link from one tile chain to the next passes a lockup latch on the
  // top's clock, because each tile's flops hang below its own root gate.

  for (genvar k = 0; k < 8; k++) begin : g_scan
    localparam int FIRST  = k / 2;
    localparam int SECOND = k / 2 + 4;
    localparam int CHAIN  = 2 * (k % 2);

    logic [2:0] link;

    drp_scan_lockup u_lockup_first (
      .clock (clk),
      .d     (tile_scan_out[FIRST][CHAIN]),
      .q     (link[0])
    );

    drp_scan_lockup u_lockup_cross (
      .clock (clk),
      .d     (tile_scan_out[FIRST][CHAIN+1]),
      .q     (link[1])
    );

    drp_scan_lockup u_lockup_second (
      .clock (clk),
      .d     (tile_scan_out[SECOND][CHAIN]),
      .q     (link[2])
    );

    assign tile_scan_in[FIRST][CHAIN]      = scan_in[k];
    assign tile_scan_in[FIRST][CHAIN+1]    = link[0];
    assign tile_scan_in[SECOND][CHAIN]     = link[1];
    assign tile_scan_in[SECOND][CHAIN+1]   = link[2];
    assign scan_out[k]                     = tile_scan_out[SECOND][CHAIN+1];
  end

  assign scan_out[11:8] = 4'd0;

  logic scan_unused;
  logic level_unused;

  assign scan_unused  = ^scan_in[11:8];
  assign level_unused = rx_write_full ^ (^tx_write_level);

endmodule
