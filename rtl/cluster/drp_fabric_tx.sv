// ============================================================================
// drp_fabric_tx.sv : fabric-side tx output register and closing beat
// ============================================================================

module drp_fabric_tx (
  input  logic         fab_clk,
  input  logic         fab_reset,
  input  logic         fab_hold,
  input  logic         scan_en,

  // FIFO read side
  output logic         read_enable,
  output logic         read_gate,
  input  logic [267:0] read_data,
  input  logic         read_empty,

  // Fabric output
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [255:0] tx_data,
  output logic [31:0]  tx_keep,
  output logic         tx_last,
  output logic         tx_error
);

  logic        valid;
  logic        taken;
  logic        output_free;
  logic        open;
  logic        close_owed;
  logic        need_close;
  logic        load_fifo;
  logic        load_close;
  logic        load;
  logic [1:0]  end_lane;
  logic [7:0]  tail_keep;
  logic [31:0] keep_next;

  // Load decision
  // A result left open by a core reset is closed before anything else is
  // read, and nothing is read from the FIFO while the crossing is held.
  // Valid leaves straight from its register and falls on the synchronized
  // fabric reset. Up to that edge the beat on tx stays whole and may be
  // taken, and the fabric's own reset of the link end drops it after that.
  assign tx_valid    = valid;
  assign taken       = valid && tx_ready;
  assign output_free = !valid || taken;
  assign need_close  = open && (close_owed || fab_hold);
  assign load_fifo   = output_free && !fab_hold && !need_close && !read_empty;
  assign load_close  = output_free && need_close;
  assign load        = load_fifo || load_close;
  assign read_enable = load_fifo;
  assign read_gate   = load_fifo;

  // Result tracking
  // Tracked on load rather than on transfer, because a loaded beat stays on
  // tx until it is taken.
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      valid      <= 1'b0;
      open       <= 1'b0;
      close_owed <= 1'b0;
    end else begin
      if (load) begin
        valid <= 1'b1;
      end else if (taken) begin
        valid <= 1'b0;
      end
      if (load_close) begin
        open <= 1'b0;
      end else if (load_fifo) begin
        open <= !read_data[266];
      end
      close_owed <= need_close && !load_close;
    end
  end

  // Keep expansion
  // The closing beat reads the FIFO with its gate shut, so data, keep and
  // lane are all zero.
  assign tail_keep = read_data[263:256];
  assign end_lane  = read_data[265:264];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (2'(lane) < end_lane) begin
        keep_next[8*lane +: 8] = 8'hFF;
      end else if (2'(lane) == end_lane) begin
        keep_next[8*lane +: 8] = tail_keep;
      end else begin
        keep_next[8*lane +: 8] = 8'h00;
      end
    end
  end

  // Output register
  logic output_clk;

  drp_clock_gate u_output_gate (
    .clock       (fab_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (output_clk)
  );

  always_ff @(posedge output_clk) begin
    tx_data  <= read_data[255:0];
    tx_keep  <= keep_next;
    tx_last  <= read_data[266] || load_close;
    tx_error <= read_data[267] || load_close;
  end

endmodule
