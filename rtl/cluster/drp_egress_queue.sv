// ============================================================================
// drp_egress_queue.sv : per-tile queue, written in words, read in beats
// ============================================================================

module drp_egress_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Link side
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic [7:0]   word_keep,
  input  logic         word_last,
  input  logic         word_error,
  output logic         slot_freed,

  // Merger side
  input  logic         read,
  output logic         head,
  output logic [1:0]   complete,
  output logic [1:0]   slot_last,
  output logic [1:0]   slot_error,
  output logic [1:0]   slot_end_lane [2],
  output logic [7:0]   slot_tail_keep [2],
  output logic [255:0] slot_data [2]
);

  // Two slots of four lanes. Word j of a result goes to lane j % 4, and a
  // slot is complete at lane 3 or at the result's last word, so every result
  // starts in lane 0. Only the slot's last word may have partial keep, so the
  // slot keeps that word's keep and lane alone.

  logic       write_slot;
  logic [1:0] write_lane;
  logic       write_closes;

  assign write_closes = word_last || (write_lane == 2'd3);

  // ==========================================================================
  // Storage
  // ==========================================================================

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic       control_clk;
    logic [7:0] keep_q;
    logic [1:0] lane_q;
    logic       last_q;
    logic       error_q;

    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic        lane_clk;
      logic [63:0] data_q;

      drp_clock_gate u_lane_gate (
        .clock       (clk),
        .enable      (word_valid && (write_slot == 1'(s)) && (write_lane == 2'(l))),
        .test_enable (scan_en),
        .gated_clock (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        data_q <= word_data;
      end

      assign slot_data[s][64*l +: 64] = data_q;
    end

    drp_clock_gate u_control_gate (
      .clock       (clk),
      .enable      (word_valid && (write_slot == 1'(s))),
      .test_enable (scan_en),
      .gated_clock (control_clk)
    );

    always_ff @(posedge control_clk) begin
      keep_q  <= word_keep;
      lane_q  <= write_lane;
      last_q  <= word_last;
      error_q <= word_last && word_error;
    end

    assign slot_tail_keep[s] = keep_q;
    assign slot_end_lane[s]  = lane_q;
    assign slot_last[s]      = last_q;
    assign slot_error[s]     = error_q;
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================
  // The dispatch node holds its ready from a count of free slots, so a word
  // always finds room here.

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
      write_lane <= 2'd0;
      head       <= 1'b0;
      complete   <= '0;
      slot_freed <= 1'b0;
    end else begin
      if (word_valid) begin
        if (write_closes) begin
          write_slot <= !write_slot;
          write_lane <= 2'd0;
        end else begin
          write_lane <= write_lane + 2'd1;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (word_valid && write_closes && (write_slot == 1'(s))) begin
          complete[s] <= 1'b1;
        end
        if (read && (head == 1'(s))) begin
          complete[s] <= 1'b0;
        end
      end
      if (read) begin
        head <= !head;
      end
      slot_freed <= read;
    end
  end

endmodule
