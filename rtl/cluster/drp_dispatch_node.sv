// ============================================================================
// drp_dispatch_node.sv : tile link pipeline, reset, clock enable
// ============================================================================

module drp_dispatch_node #(
  parameter int STAGES = 1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Ingress queue
  input  logic        queue_valid,
  output logic        queue_ready,
  input  logic [63:0] queue_data,
  input  logic [7:0]  queue_keep,
  input  logic        queue_last,
  input  logic        queue_cfg,
  input  logic        queue_nonempty,

  // Egress queue
  output logic        result_valid,
  output logic [63:0] result_data,
  output logic [7:0]  result_keep,
  output logic        result_last,
  output logic        result_error,
  input  logic        slot_freed,

  // Status
  output logic        cfg_error,

  // Tile
  output logic        tile_rst_n,
  output logic        tile_clk_en,
  input  logic        tile_busy,
  input  logic        tile_cfg_error,
  output logic        tile_in_valid,
  input  logic        tile_in_ready,
  output logic [63:0] tile_in_data,
  output logic [7:0]  tile_in_keep,
  output logic        tile_in_last,
  output logic        tile_in_cfg,
  input  logic        tile_out_valid,
  output logic        tile_out_ready,
  input  logic [63:0] tile_out_data,
  input  logic [7:0]  tile_out_keep,
  input  logic        tile_out_last,
  input  logic        tile_out_error
);

  localparam int IN_WIDTH   = 74;
  localparam int OUT_WIDTH  = 74;
  localparam int OUT_STAGES = STAGES - 1;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst_n_q;
  logic node_reset;

  always_ff @(posedge clk) begin
    rst_n_q <= !reset;
  end

  assign node_reset = !rst_n_q;
  assign tile_rst_n = rst_n_q;

  // ==========================================================================
  // Input link
  // ==========================================================================
  // The stage next to the tile takes the tile's registered in_ready. An
  // outer tile's link crosses a channel, so its tile-end stage is a skid
  // buffer with registered ready, and a word that arrives as it stalls
  // waits in the skid register. Other stages pass ready on directly.

  logic                 clk_en_q;
  logic                 in_transfer;
  logic [STAGES-1:0]    stage_in_valid;
  logic [STAGES-1:0]    stage_ready;
  logic [STAGES-1:0]    stage_out_ready;
  logic [STAGES-1:0]    main_valid;
  logic [STAGES-1:0]    main_valid_next;
  logic [STAGES-1:0]    skid_valid_next;
  logic [IN_WIDTH-1:0]  stage_in_data [STAGES];
  logic [IN_WIDTH-1:0]  main_data     [STAGES];

  for (genvar k = 0; k < STAGES; k++) begin : g_in_stage
    logic                in_take;
    logic                out_take;
    logic                main_clk;
    logic                main_load;
    logic                main_valid_q;
    logic [IN_WIDTH-1:0] main_q;

    if (k == 0) begin : g_first
      assign stage_in_valid[k] = queue_valid;
      assign stage_in_data[k]  = {queue_cfg, queue_last, queue_keep, queue_data};
    end else begin : g_next
      assign stage_in_valid[k] = main_valid[k-1];
      assign stage_in_data[k]  = main_data[k-1];
    end

    if (k == STAGES - 1) begin : g_last
      assign stage_out_ready[k] = tile_in_ready && clk_en_q;
    end else begin : g_inner
      assign stage_out_ready[k] = stage_ready[k+1];
    end

    assign in_take  = stage_in_valid[k] && stage_ready[k];
    assign out_take = main_valid_q && stage_out_ready[k];

    if ((STAGES > 1) && (k == STAGES - 1)) begin : g_skid
      logic                main_open;
      logic                skid_load;
      logic                skid_clk;
      logic                skid_valid_q;
      logic [IN_WIDTH-1:0] skid_q;

      assign stage_ready[k]     = !skid_valid_q;
      assign main_open          = !main_valid_q || out_take;
      assign main_load          = main_open && (skid_valid_q || in_take);
      assign skid_load          = in_take && !main_open;
      assign main_valid_next[k] = main_open ? (skid_valid_q || in_take) : 1'b1;
      assign skid_valid_next[k] = skid_load || (skid_valid_q && !main_open);

      drp_clock_gate u_skid_gate (
        .clock       (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clock (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        skid_q <= stage_in_data[k];
      end

      always_ff @(posedge main_clk) begin
        main_q <= skid_valid_q ? skid_q : stage_in_data[k];
      end

      always_ff @(posedge clk) begin
        if (node_reset) begin
          skid_valid_q <= 1'b0;
        end else begin
          skid_valid_q <= skid_valid_next[k];
        end
      end
    end else begin : g_plain
      assign stage_ready[k]     = !main_valid_q || out_take;
      assign main_load          = in_take;
      assign main_valid_next[k] = in_take || (main_valid_q && !out_take);
      assign skid_valid_next[k] = 1'b0;

      always_ff @(posedge main_clk) begin
        main_q <= stage_in_data[k];
      end
    end

    drp_clock_gate u_main_gate (
      .clock       (clk),
      .enable      (main_load),
      .test_enable (scan_en),
      .gated_clock (main_clk)
    );

    always_ff @(posedge clk) begin
      if (node_reset) begin
        main_valid_q <= 1'b0;
      end else begin
        main_valid_q <= main_valid_next[k];
      end
    end

    assign main_valid[k] = main_valid_q;
    assign main_data[k]  = main_q;
  end

  assign queue_ready   = stage_ready[0];
  assign tile_in_valid = main_valid[STAGES-1];
  assign {tile_in_cfg, tile_in_last, tile_in_keep, tile_in_data} = main_data[STAGES-1];
  assign in_transfer   = stage_out_ready[STAGES-1] && main_valid[STAGES-1];

  // ==========================================================================
  // Output link
  // ==========================================================================
  // The stages have no ready. The tile's out_ready is a credit of free
  // egress slots, counted with the lane of each word, so every word in
  // flight has room when it lands. The egress slots are the hub end of the
  // link, which leaves it one register shorter than the input link.

  logic                 out_ready_q;
  logic                 out_transfer;
  logic [1:0]           credits;
  logic [1:0]           credits_next;
  logic [1:0]           lane;
  logic [1:0]           lane_next;
  logic                 claim;
  logic                 freed;
  logic [STAGES-1:0]    freed_pipe;

  assign out_transfer = tile_out_valid && out_ready_q && clk_en_q;

  if (OUT_STAGES == 0) begin : g_out_direct
    assign result_valid = out_transfer;
    assign result_data  = tile_out_data;
    assign result_keep  = tile_out_keep;
    assign result_last  = tile_out_last;
    assign result_error = tile_out_error;
  end else begin : g_out_pipe
    logic [OUT_STAGES-1:0] out_valid_q;
    logic [OUT_WIDTH-1:0]  out_data_q [OUT_STAGES];

    for (genvar k = 0; k < OUT_STAGES; k++) begin : g_out_stage
      logic                 load;
      logic [OUT_WIDTH-1:0] data_in;
      logic [OUT_WIDTH-1:0] data_q;
      logic                 stage_clk;

      if (k == 0) begin : g_first
        assign load    = out_transfer;
        assign data_in = {tile_out_error, tile_out_last, tile_out_keep, tile_out_data};
      end else begin : g_next
        assign load    = out_valid_q[k-1];
        assign data_in = out_data_q[k-1];
      end

      drp_clock_gate u_gate (
        .clock       (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clock (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        data_q <= data_in;
      end

      assign out_data_q[k] = data_q;

      always_ff @(posedge clk) begin
        if (node_reset) begin
          out_valid_q[k] <= 1'b0;
        end else begin
          out_valid_q[k] <= load;
        end
      end
    end

    assign result_valid = out_valid_q[OUT_STAGES-1];
    assign {result_error, result_last, result_keep, result_data} = out_data_q[OUT_STAGES-1];
  end

  // Freed slots reach the credit count through as many registers as the
  // words take on the way out.
  for (genvar k = 0; k < STAGES; k++) begin : g_freed
    logic freed_in;

    if (k == 0) begin : g_first
      assign freed_in = slot_freed;
    end else begin : g_next
      assign freed_in = freed_pipe[k-1];
    end

    always_ff @(posedge clk) begin
      if (node_reset) begin
        freed_pipe[k] <= 1'b0;
      end else begin
        freed_pipe[k] <= freed_in;
      end
    end
  end

  // Credits
  assign freed        = freed_pipe[STAGES-1];
  assign claim        = out_transfer && (lane == 2'd0);
  assign credits_next = credits - {1'b0, claim} + {1'b0, freed};

  always_comb begin
    lane_next = lane;
    if (out_transfer) begin
      if (tile_out_last || (lane == 2'd3)) begin
        lane_next = 2'd0;
      end else begin
        lane_next = lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (node_reset) begin
      credits     <= 2'd2;
      lane        <= 2'd0;
      out_ready_q <= 1'b0;
    end else begin
      credits     <= credits_next;
      lane        <= lane_next;
      out_ready_q <= (lane_next != 2'd0) || (credits_next != 2'd0);
    end
  end

  assign tile_out_ready = out_ready_q;

  // ==========================================================================
  // Clock enable and status
  // ==========================================================================
  // The enable is registered from next-state terms, so it is high in the
  // same cycle as a word that lands in the last input stage.

  logic       nonempty_q;
  logic [2:0] wake_count;
  logic [2:0] wake_count_next;
  logic       waiting_next;

  assign waiting_next = nonempty_q || (|main_valid_next) || (|skid_valid_next);

  always_comb begin
    if (node_reset || in_transfer || out_transfer) begin
      wake_count_next = 3'd4;
    end else if (wake_count != 3'd0) begin
      wake_count_next = wake_count - 3'd1;
    end else begin
      wake_count_next = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (node_reset) begin
      nonempty_q <= 1'b0;
      wake_count <= 3'd4;
      clk_en_q   <= 1'b1;
      cfg_error  <= 1'b0;
    end else begin
      nonempty_q <= queue_nonempty;
      wake_count <= wake_count_next;
      clk_en_q   <= reset || (wake_count_next != 3'd0) || tile_busy || tile_out_valid || waiting_next;
      cfg_error  <= tile_cfg_error;
    end
  end

  assign tile_clk_en = clk_en_q;

endmodule
