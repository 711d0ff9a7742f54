// ============================================================================
// drp_context_store.sv : configuration words of one element
// ============================================================================

module drp_context_store #(
  parameter int CONTEXTS = 8,
  parameter int WIDTH    = 42
) (
  input  logic                            clock,
  input  logic                            test_enable,
  input  logic [CONTEXTS-1:0]             write_select,
  input  logic [WIDTH-1:0]                write_data,
  input  logic [CONTEXTS-1:0]             read_select,
  output logic [WIDTH-1:0]                read_data,
  output logic [CONTEXTS-1:0][WIDTH-1:0]  words
);

  logic [CONTEXTS-1:0][WIDTH-1:0] selected_words;

  // ---------------------------------------------------------------------------
  // Context words
  // ---------------------------------------------------------------------------

  // gated words without reset
  for (genvar slot = 0; slot < CONTEXTS; slot++) begin : g_word
    logic             word_clock;
    logic [WIDTH-1:0] word;

    drp_clock_gate u_gate (
      .clock       (clock),
      .enable      (write_select[slot]),
      .test_enable (test_enable),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= write_data;
    end

    assign words[slot] = word;
    assign selected_words[slot] = word & {WIDTH{read_select[slot]}};
  end

  // ---------------------------------------------------------------------------
  // One-hot read
  // ---------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      read_data = read_data | selected_words[slot];
    end
  end

endmodule
