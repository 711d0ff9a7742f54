// ============================================================================
// drp_link_out.sv : output link buffer with registered out_valid
// ============================================================================

module drp_link_out #(
  parameter int OUT_DEPTH = 6
) (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        test_enable,

  // row 2 and error words
  input  logic        row_valid,
  input  logic [63:0] row_data,
  input  logic [7:0]  row_keep,
  input  logic        row_last,
  input  logic        error_push,

  // output link
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,
  output logic        out_error,

  // buffer occupancy
  output logic [2:0]  out_count,
  output logic [2:0]  out_count_next,
  output logic        output_empty_next
);

  localparam int QUEUE_DEPTH = OUT_DEPTH - 1;
  localparam int WORD_BITS = 74;

  logic [QUEUE_DEPTH-1:0][WORD_BITS-1:0] slots;
  logic [WORD_BITS-1:0]                  incoming;
  logic                                  incoming_valid;
  logic [2:0]                            queue_count;
  logic [2:0]                            queue_count_held;
  logic [2:0]                            queue_count_taken;
  logic [2:0]                            queue_count_next;
  logic                                  queue_empty;
  logic                                  take;
  logic                                  transfer;
  logic                                  out_load;
  logic                                  out_valid_next;
  logic                                  out_clock;
  logic [WORD_BITS-1:0]                  out_word_next;

  // ---------------------------------------------------------------------------
  // Incoming word
  // ---------------------------------------------------------------------------

  // The two sources never meet, because the error word waits for empty
  // rows.
  assign incoming_valid = row_valid | error_push;
  assign incoming = error_push ? {1'b1, 1'b1, 8'd0, 64'd0} : {1'b0, row_last, row_keep, row_data};

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  assign queue_empty = (queue_count == 3'd0);
  assign take = ~out_valid | out_ready;
  assign out_valid_next = take ? (incoming_valid | ~queue_empty) : out_valid;
  assign out_load = take & (incoming_valid | ~queue_empty);
  assign out_word_next = queue_empty ? incoming : slots[0];

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  drp_clock_gate u_out_gate (
    .clock       (clock),
    .enable      (out_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (!rst_n) begin
      out_error <= 1'b0;
      out_last <= 1'b0;
      out_keep <= 8'd0;
      out_data <= 64'd0;
    end else begin
      out_error <= out_word_next[73];
      out_last <= out_word_next[72];
      out_keep <= out_word_next[71:64];
      out_data <= out_word_next[63:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------

  // out_ready arrives late, with the port's input budget. Every queue
  // update is worked out for both values of take and chosen last, and the
  // slot data never waits for out_ready.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic                 slot_clock;
    logic                 shift;
    logic                 fill_held;
    logic                 fill_taken;
    logic                 load;
    logic [WORD_BITS-1:0] word;

    if (slot < QUEUE_DEPTH - 1) begin : g_shift
      assign shift = (3'(slot + 1) < queue_count);
    end else begin : g_last
      assign shift = 1'b0;
    end

    assign fill_held = incoming_valid & (3'(slot) == queue_count);
    assign fill_taken = incoming_valid & (3'(slot + 1) == queue_count);
    assign load = take ? (shift | fill_taken) : fill_held;

    drp_clock_gate u_gate (
      .clock       (clock),
      .enable      (load | ~rst_n),
      .test_enable (test_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (!rst_n) begin
        word <= '0;
      end else if (shift) begin
        word <= slots[(slot + 1) % QUEUE_DEPTH];
      end else begin
        word <= incoming;
      end
    end

    assign slots[slot] = word;
  end

  // queue count per take
  assign queue_count_held = queue_count + {2'd0, incoming_valid};
  assign queue_count_taken = queue_empty ? 3'd0 : queue_count - {2'd0, ~incoming_valid};
  assign queue_count_next = take ? queue_count_taken : queue_count_held;

  // occupancy without this cycle's transfer
  assign out_count_next = out_count + {2'd0, incoming_valid};
  assign transfer = out_valid & out_ready;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      out_count <= 3'd0;
    end else begin
      queue_count <= queue_count_next;
      out_count <= transfer ? out_count_next - 3'd1 : out_count_next;
    end
  end

  assign output_empty_next = take & ~incoming_valid & queue_empty;

endmodule
