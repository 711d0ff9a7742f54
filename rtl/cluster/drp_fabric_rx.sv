// ============================================================================
// drp_fabric_rx.sv : fabric-side rx acceptance, discard and ready
// ============================================================================

module drp_fabric_rx (
  input  logic         fab_clk,
  input  logic         fab_reset,
  input  logic         fab_hold,
  input  logic         fab_enable_next,

  // Fabric input
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic [31:0]  rx_keep,
  input  logic         rx_last,

  // FIFO write side
  output logic         write_enable,
  output logic [268:0] write_data,
  input  logic [3:0]   write_level
);

  logic       ready;
  logic       accept;
  logic       packet_open;
  logic       open_next;
  logic       discard;
  logic       discard_next;
  logic [3:0] word_valid;
  logic [7:0] tail_keep;
  logic [4:0] level_next;

  // Ready leaves straight from its register, so that no path runs from the
  // reset pins to the port. It falls on the synchronized fabric reset, and
  // a beat taken up to that edge only touches the packet bits, which the
  // same edge clears, and the FIFO, which the handshake clears.
  assign rx_ready     = ready;
  assign accept       = rx_valid && ready;
  assign write_enable = accept && !discard;

  // Packet tracking
  // Both bits survive a core reset. A core reset that finds a packet open
  // turns on discard, which then swallows beats up to that packet's rx_last.
  assign open_next    = accept ? !rx_last : packet_open;
  assign discard_next = (discard || fab_hold) && open_next;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      packet_open <= 1'b0;
      discard     <= 1'b0;
    end else begin
      packet_open <= open_next;
      discard     <= discard_next;
    end
  end

  // Registered ready
  assign level_next = {1'b0, write_level} + {4'd0, write_enable};

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= fab_enable_next && (discard_next || (level_next < 5'd8));
    end
  end

  // Keep compression
  // Keep is contiguous from byte 0, so a beat is described by the words that
  // hold data and the keep of the highest of them.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_valid[j] = rx_keep[8*j];
    end
    if (word_valid[3]) begin
      tail_keep = rx_keep[31:24];
    end else if (word_valid[2]) begin
      tail_keep = rx_keep[23:16];
    end else if (word_valid[1]) begin
      tail_keep = rx_keep[15:8];
    end else begin
      tail_keep = rx_keep[7:0];
    end
  end

  assign write_data = {rx_last, tail_keep, word_valid, rx_data};

endmodule
