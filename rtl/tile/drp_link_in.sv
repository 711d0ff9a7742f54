// ============================================================================
// drp_link_in.sv : input link buffer, feeding rule and link flags
// ============================================================================

module drp_link_in #(
  parameter int OUT_DEPTH = 6
) (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        test_enable,

  // input link
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  input  logic        in_cfg,

  // head of the buffer
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [7:0]  head_keep,
  output logic        head_last,
  output logic        head_cfg,
  input  logic        record_taken,

  // program state
  input  logic        running,
  input  logic        execute_feed,
  input  logic        execute_loop,
  input  logic        execute_start,
  input  logic        start_command,
  input  logic        halt_command,
  input  logic [1:0]  chosen_feeds_next,

  // words in flight
  input  logic        return_valid,
  input  logic [2:0]  row_valid,
  input  logic [2:0]  row_ret,
  input  logic [2:0]  out_count,
  input  logic [2:0]  out_count_next,

  // feed into row 0
  output logic        feed,
  output logic [3:0]  feed_index,
  output logic [3:0]  feed_index_next,
  output logic        feed_ret,

  // result closing
  output logic        error_push,
  output logic        mid_packet,
  output logic        error_pending,

  // flags and status
  output logic [3:0]  link_flags,
  output logic        last_taken_next,
  output logic        input_empty_next,
  output logic        error_pending_next
);

  localparam int DEPTH = 4;
  localparam int WORD_BITS = 74;

  logic [DEPTH-1:0][WORD_BITS-1:0] slots;
  logic [WORD_BITS-1:0]            incoming;
  logic [2:0]                      count;
  logic [2:0]                      count_after_pop;
  logic [2:0]                      count_next;
  logic                            push;
  logic                            pop;
  logic                            discard;
  logic                            head_data_word;
  logic [2:0]                      in_flight;
  logic                            room;
  logic                            ret_in_rows;
  logic                            feed_blocked;
  logic                            rows_empty;
  logic                            last_taken;
  logic [DEPTH-1:0]                slot_valid;
  logic [DEPTH-1:0]                slot_data_word;
  logic [2:0]                      lead_from_head;
  logic [2:0]                      lead_from_second;
  logic [2:0]                      lead_next;
  logic [2:0]                      in_flight_next;
  logic                            in_avail_next;
  logic                            out_free_next;
  logic [3:0]                      index;
  logic [3:0]                      index_next;
  logic                            mid_packet_next;

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  // Slot 0 is always the head, which lets row 0 and the loader read a
  // register instead of a mux.
  assign push = in_valid & in_ready;
  assign pop = feed | discard | record_taken;
  assign incoming = {in_cfg, in_last, in_keep, in_data};

  assign count_after_pop = count - {2'd0, pop};
  assign count_next = push ? count_after_pop + 3'd1 : count_after_pop;

  // only slot gates wait for pop and in_valid
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                 slot_clock;
    logic                 shift;
    logic                 fill;
    logic [WORD_BITS-1:0] word;

    if (slot < DEPTH - 1) begin : g_shift
      assign shift = (3'(slot + 1) < count);
    end else begin : g_last
      assign shift = 1'b0;
    end

    assign fill = push & (3'(slot) == count_after_pop);

    drp_clock_gate u_gate (
      .clock       (clock),
      .enable      ((pop & shift) | fill | ~rst_n),
      .test_enable (test_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (!rst_n) begin
        word <= '0;
      end else if (shift) begin
        word <= slots[(slot + 1) % DEPTH];
      end else begin
        word <= incoming;
      end
    end

    assign slots[slot] = word;
    assign slot_valid[slot] = (3'(slot) < count);
    assign slot_data_word[slot] = ~word[WORD_BITS-1];
  end

  // in_ready from buffer count
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      count <= 3'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= push ? (count_after_pop < 3'(DEPTH - 1)) : (count_after_pop < 3'(DEPTH));
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_data = slots[0][63:0];
  assign head_keep = slots[0][71:64];
  assign head_last = slots[0][72];
  assign head_cfg = slots[0][73];
  assign head_data_word = head_valid & ~head_cfg;

  assign input_empty_next = ~push & (count_after_pop == 3'd0);

  // ---------------------------------------------------------------------------
  // Feeding rule
  // ---------------------------------------------------------------------------

  assign in_flight = {2'd0, row_valid[0]} + {2'd0, row_valid[1]} + {2'd0, row_valid[2]};
  assign room = ({1'b0, out_count} + {1'b0, in_flight} + 4'd1) <= 4'(OUT_DEPTH);
  assign feed_blocked = last_taken & ~execute_start;

  // plain words wait behind loops
  assign ret_in_rows = |(row_valid & row_ret);

  assign feed = running
              & execute_feed
              & head_data_word
              & ~return_valid
              & room
              & ~feed_blocked
              & (execute_loop | ~ret_in_rows);

  assign feed_index = index;
  assign feed_ret = execute_loop;

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------

  // halted tile discards data words
  assign discard = ~running & head_data_word & ~error_pending;
  assign rows_empty = ~|row_valid & ~return_valid;
  assign error_push = error_pending & rows_empty & (out_count < 3'(OUT_DEPTH));
  assign error_pending_next = (error_pending & ~error_push) | (discard & head_last);

  // word index saturating at 15
  always_comb begin
    index_next = index;
    mid_packet_next = mid_packet;
    if (feed | discard) begin
      mid_packet_next = ~head_last;
      if (head_last) begin
        index_next = 4'd0;
      end else if (index != 4'd15) begin
        index_next = index + 4'd1;
      end
    end
  end

  assign feed_index_next = index_next;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      index <= 4'd0;
      mid_packet <= 1'b0;
      error_pending <= 1'b0;
    end else begin
      index <= index_next;
      mid_packet <= mid_packet_next;
      error_pending <= error_pending_next;
    end
  end

  // feed block after last
  always_comb begin
    if (start_command | halt_command) begin
      last_taken_next = 1'b0;
    end else begin
      last_taken_next = (last_taken & ~execute_start) | (feed & head_last);
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
    end else begin
      last_taken <= last_taken_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Link flags
  // ---------------------------------------------------------------------------

  // The flags leave out the words that arrive and leave on the links in
  // this cycle. That keeps both ports off the flag paths at the cost of one
  // cycle's margin.
  always_comb begin
    lead_from_head = 3'd0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (slot_valid[slot] & slot_data_word[slot]) begin
        lead_from_head = lead_from_head + 3'd1;
      end else begin
        lead_from_head = 3'd0;
      end
    end
    lead_from_second = 3'd0;
    for (int slot = DEPTH - 1; slot >= 1; slot--) begin
      if (slot_valid[slot] & slot_data_word[slot]) begin
        lead_from_second = lead_from_second + 3'd1;
      end else begin
        lead_from_second = 3'd0;
      end
    end
  end

  assign lead_next = pop ? lead_from_second : lead_from_head;
  assign in_avail_next = (lead_next > {1'b0, chosen_feeds_next});

  assign in_flight_next = {2'd0, return_valid | feed}
                        + {2'd0, row_valid[0]}
                        + {2'd0, row_valid[1]}
                        + {2'd0, row_valid[2] & row_ret[2]};
  assign out_free_next = ({1'b0, out_count_next}
                         + {1'b0, in_flight_next}
                         + {2'd0, chosen_feeds_next}
                         + 4'd1) <= 4'(OUT_DEPTH);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      link_flags <= 4'd0;
    end else begin
      link_flags <= {last_taken_next, in_avail_next & out_free_next, out_free_next, in_avail_next};
    end
  end

endmodule
