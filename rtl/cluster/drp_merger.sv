// ============================================================================
// drp_merger.sv : result merge from egress queues in tile rotation
// ============================================================================

module drp_merger (
  input  logic         clk,
  input  logic         reset,

  // Egress queues
  output logic [7:0]   read,
  input  logic [7:0]   head,
  input  logic [1:0]   complete       [8],
  input  logic [1:0]   slot_last      [8],
  input  logic [1:0]   slot_error     [8],
  input  logic [1:0]   slot_end_lane  [8][2],
  input  logic [7:0]   slot_tail_keep [8][2],
  input  logic [255:0] slot_data      [8][2],

  // tx FIFO write side
  output logic         fifo_write_enable,
  output logic [267:0] fifo_write_data,
  input  logic         fifo_write_full
);

  logic [2:0] tile;
  logic       active;
  logic       head_slot;
  logic       head_complete;
  logic       head_last;
  logic       other_complete;
  logic       can_read;
  logic       take;

  // ==========================================================================
  // Rotation
  // ==========================================================================
  // A result starts once its last word is queued or its queue is full, so a
  // result longer than the queue streams with gaps instead of blocking. The
  // next tile is examined in the cycle after a last beat, without a gap.

  assign head_slot      = head[tile];
  assign head_complete  = complete[tile][head_slot];
  assign head_last      = slot_last[tile][head_slot];
  assign other_complete = complete[tile][!head_slot];

  assign can_read = active ? head_complete : (head_complete && (head_last || other_complete));
  assign take     = can_read && !fifo_write_full;

  always_comb begin
    read       = 8'd0;
    read[tile] = take;
  end

  assign fifo_write_enable = take;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile   <= 3'd0;
      active <= 1'b0;
    end else if (take) begin
      if (head_last) begin
        tile   <= tile + 3'd1;
        active <= 1'b0;
      end else begin
        active <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Beat select
  // ==========================================================================
  // One AND-OR over all sixteen slots. Lanes past the slot's last word are
  // left out of the select, so they leave as zero.

  logic [255:0] data;
  logic [7:0]   tail_keep;
  logic [1:0]   end_lane;
  logic         last;
  logic         error;

  always_comb begin
    data      = '0;
    tail_keep = '0;
    end_lane  = '0;
    last      = 1'b0;
    error     = 1'b0;
    for (int t = 0; t < 8; t++) begin
      for (int s = 0; s < 2; s++) begin
        if ((tile == 3'(t)) && (head[t] == 1'(s))) begin
          for (int l = 0; l < 4; l++) begin
            if (2'(l) <= slot_end_lane[t][s]) begin
              data[64*l +: 64] = data[64*l +: 64] | slot_data[t][s][64*l +: 64];
            end
          end
          tail_keep = tail_keep | slot_tail_keep[t][s];
          end_lane  = end_lane | slot_end_lane[t][s];
          last      = last | slot_last[t][s];
          error     = error | slot_error[t][s];
        end
      end
    end
  end

  assign fifo_write_data = {error, last, end_lane, tail_keep, data};

endmodule
