// ============================================================================
// drp_dispatcher.sv : descriptor decode and packet dispatch to tiles
// ============================================================================

module drp_dispatcher (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // rx FIFO read side
  output logic         fifo_read_enable,
  input  logic [268:0] fifo_read_data,
  input  logic         fifo_read_empty,

  // Ingress queues
  output logic [7:0]   write_low,
  output logic [7:0]   write_high,
  output logic [7:0]   close,
  output logic [1:0]   close_lane,
  output logic [7:0]   close_keep,
  output logic         cfg,
  output logic [255:0] beat_data,
  input  logic [7:0]   room
);

  localparam logic [3:0] KIND_DATA   = 4'd0;
  localparam logic [3:0] KIND_CONFIG = 4'd1;

  // ==========================================================================
  // Beat register
  // ==========================================================================
  // The FIFO's storage is read across the crossing into this register, so
  // no decode logic sits on the crossing path.

  logic         beat_valid;
  logic [268:0] beat;
  logic         beat_load;
  logic         beat_take;
  logic         beat_clk;

  assign beat_load        = !fifo_read_empty && (!beat_valid || beat_take);
  assign fifo_read_enable = beat_load;

  drp_clock_gate u_beat_gate (
    .clock       (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clock (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= fifo_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Descriptor decode
  // ==========================================================================

  logic       packet_open;
  logic [7:0] target;
  logic       target_cfg;
  logic [2:0] rotation;
  logic [3:0] kind;
  logic [7:0] tiles;
  logic       is_data;
  logic       is_config;
  logic [7:0] first_target;
  logic [7:0] mask;

  assign kind      = beat[63:60];
  assign tiles     = beat[47:40];
  assign is_data   = (kind == KIND_DATA);
  assign is_config = (kind == KIND_CONFIG) && (tiles != 8'd0);

  always_comb begin
    first_target = 8'd0;
    if (is_data) begin
      first_target[rotation] = 1'b1;
    end else if (is_config) begin
      first_target = tiles;
    end
  end

  assign mask = packet_open ? target : first_target;
  assign cfg  = packet_open ? target_cfg : is_config;

  // ==========================================================================
  // Beat split
  // ==========================================================================
  // Words 1 to 3 open a new slot and word 0 completes the slot opened by the
  // beat before. A first beat has no word for the open slot because its word
  // 0 is the descriptor.

  logic [3:0] word_valid;
  logic [7:0] beat_keep;
  logic       beat_last;
  logic [2:0] word_count;
  logic       split_low;
  logic       split_high;
  logic       split_close;
  logic       need_room;

  assign word_valid = beat[259:256];
  assign beat_keep  = beat[267:260];
  assign beat_last  = beat[268];

  always_comb begin
    if (word_valid[3]) begin
      word_count = 3'd4;
    end else if (word_valid[2]) begin
      word_count = 3'd3;
    end else if (word_valid[1]) begin
      word_count = 3'd2;
    end else if (word_valid[0]) begin
      word_count = 3'd1;
    end else begin
      word_count = 3'd0;
    end
  end

  always_comb begin
    split_low   = 1'b0;
    split_high  = 1'b0;
    split_close = beat_last;
    close_lane  = 2'd0;
    close_keep  = beat_keep;
    if (!packet_open) begin
      // A packet with no payload still gives its tile one word, with keep 0
      split_low = 1'b1;
      if (word_count < 3'd2) begin
        close_keep = 8'h00;
      end else begin
        close_lane = 2'(word_count - 3'd2);
      end
    end else if (!beat_last) begin
      split_low  = 1'b1;
      split_high = 1'b1;
    end else begin
      case (word_count)
        3'd0: begin
          close_lane = 2'd2;
          close_keep = 8'hFF;
        end
        3'd1: begin
          split_high = 1'b1;
          close_lane = 2'd3;
        end
        default: begin
          split_low  = 1'b1;
          split_high = 1'b1;
          close_lane = 2'(word_count - 3'd2);
        end
      endcase
    end
  end

  // Every named queue must have a slot before a beat that opens one moves,
  // so a configuration packet waits for the fullest of its tiles.
  assign need_room = split_low && ((room & mask) != mask);
  assign beat_take = beat_valid && !need_room;

  assign write_low  = (beat_take && split_low)   ? mask : 8'd0;
  assign write_high = (beat_take && split_high)  ? mask : 8'd0;
  assign close      = (beat_take && split_close) ? mask : 8'd0;
  assign beat_data  = beat[255:0];

  // ==========================================================================
  // Packet state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open     <= 1'b0;
      target     <= 8'd0;
      target_cfg <= 1'b0;
      rotation   <= 3'd0;
    end else if (beat_take) begin
      packet_open     <= !beat_last;
      target     <= mask;
      target_cfg <= cfg;
      if (!packet_open && is_data) begin
        rotation <= rotation + 3'd1;
      end
    end
  end

endmodule
