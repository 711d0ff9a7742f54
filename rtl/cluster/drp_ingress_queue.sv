// ============================================================================
// drp_ingress_queue.sv : per-tile queue, written in beats, read in words
// ============================================================================

module drp_ingress_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Dispatcher side
  input  logic         write_low,
  input  logic         write_high,
  input  logic         close,
  input  logic [1:0]   close_lane,
  input  logic [7:0]   close_keep,
  input  logic         cfg,
  input  logic [255:0] beat_data,
  output logic         room,

  // Link side
  output logic         word_valid,
  input  logic         word_ready,
  output logic [63:0]  word_data,
  output logic [7:0]   word_keep,
  output logic         word_last,
  output logic         word_cfg,
  output logic         nonempty
);

  // Two slots of four lanes. The dispatcher has already dropped the
  // descriptor, so payload word 4k+j sits in lane j of a slot. Lanes 0 to 2
  // of a slot come from words 1 to 3 of one beat and lane 3 from word 0 of
  // the next beat, so every beat is written in one cycle without a shifter.

  logic        allocate;
  logic        head;
  logic [1:0]  lane;
  logic [1:0]  used;
  logic [1:0]  low_written;
  logic [1:0]  high_written;
  logic [1:0]  closed;
  logic        close_slot;
  logic        transfer;
  logic        release_head;

  logic [63:0] lane_data  [2][4];
  logic        slot_cfg   [2];
  logic [1:0]  end_lane   [2];
  logic [7:0]  tail_keep  [2];

  assign close_slot = write_low ? allocate : !allocate;
  assign room       = !used[allocate];
  assign nonempty   = |used;

  // ==========================================================================
  // Storage
  // ==========================================================================

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        low_clk;
    logic        high_clk;
    logic        close_clk;
    logic [63:0] low_data [3];
    logic [63:0] high_data;
    logic        cfg_q;
    logic [1:0]  lane_q;
    logic [7:0]  keep_q;

    drp_clock_gate u_low_gate (
      .clock       (clk),
      .enable      (write_low && (allocate == 1'(s))),
      .test_enable (scan_en),
      .gated_clock (low_clk)
    );

    drp_clock_gate u_high_gate (
      .clock       (clk),
      .enable      (write_high && (allocate != 1'(s))),
      .test_enable (scan_en),
      .gated_clock (high_clk)
    );

    drp_clock_gate u_close_gate (
      .clock       (clk),
      .enable      (close && (close_slot == 1'(s))),
      .test_enable (scan_en),
      .gated_clock (close_clk)
    );

    always_ff @(posedge low_clk) begin
      low_data[0] <= beat_data[127:64];
      low_data[1] <= beat_data[191:128];
      low_data[2] <= beat_data[255:192];
      cfg_q       <= cfg;
    end

    always_ff @(posedge high_clk) begin
      high_data <= beat_data[63:0];
    end

    always_ff @(posedge close_clk) begin
      lane_q <= close_lane;
      keep_q <= close_keep;
    end

    assign lane_data[s][0] = low_data[0];
    assign lane_data[s][1] = low_data[1];
    assign lane_data[s][2] = low_data[2];
    assign lane_data[s][3] = high_data;
    assign slot_cfg[s]     = cfg_q;
    assign end_lane[s]     = lane_q;
    assign tail_keep[s]    = keep_q;
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate     <= 1'b0;
      used         <= '0;
      low_written  <= '0;
      high_written <= '0;
      closed       <= '0;
    end else begin
      if (write_low) begin
        allocate <= !allocate;
      end
      for (int s = 0; s < 2; s++) begin
        if (write_low && (allocate == 1'(s))) begin
          used[s]         <= 1'b1;
          low_written[s]  <= 1'b1;
          high_written[s] <= 1'b0;
          closed[s]       <= 1'b0;
        end
        if (write_high && (allocate != 1'(s))) begin
          high_written[s] <= 1'b1;
        end
        if (close && (close_slot == 1'(s))) begin
          closed[s] <= 1'b1;
        end
        if (release_head && (head == 1'(s))) begin
          used[s]         <= 1'b0;
          low_written[s]  <= 1'b0;
          high_written[s] <= 1'b0;
          closed[s]       <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Word read
  // ==========================================================================
  // Lane 2 of an open slot waits for the next beat, because only that beat
  // tells whether lane 2 ends the packet.

  always_comb begin
    case (lane)
      2'd0, 2'd1: word_valid = used[head] && low_written[head];
      2'd2:       word_valid = used[head] && low_written[head] && (high_written[head] || closed[head]);
      default:    word_valid = used[head] && high_written[head];
    endcase
  end

  assign word_last    = closed[head] && (end_lane[head] == lane);
  assign word_keep    = word_last ? tail_keep[head] : 8'hFF;
  assign word_cfg     = slot_cfg[head];
  assign transfer     = word_valid && word_ready;
  assign release_head = transfer && (word_last || (lane == 2'd3));

  always_comb begin
    word_data = '0;
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < 4; l++) begin
        if ((head == 1'(s)) && (lane == 2'(l))) begin
          word_data = word_data | lane_data[s][l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 1'b0;
      lane <= 2'd0;
    end else if (transfer) begin
      if (release_head) begin
        head <= !head;
        lane <= 2'd0;
      end else begin
        lane <= lane + 2'd1;
      end
    end
  end

endmodule
