// ============================================================================
// drp_bank.sv : eight-word flop bank of a memory element
// ============================================================================

module drp_bank (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [7:0]  write_select,
  input  logic [7:0]  byte_enable,
  input  logic [63:0] write_data,
  input  logic [7:0]  read_select,
  output logic [63:0] read_data
);

  logic [7:0][63:0] selected_words;

  // ---------------------------------------------------------------------------
  // Words with write gates
  // ---------------------------------------------------------------------------

  for (genvar address = 0; address < 8; address++) begin : g_word
    logic        word_clock;
    logic [63:0] word;

    drp_clock_gate u_gate (
      .clock       (clock),
      .enable      (write_enable & write_select[address]),
      .test_enable (test_enable),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (byte_enable[lane]) begin
          word[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end

    assign selected_words[address] = word & {64{read_select[address]}};
  end

  // ---------------------------------------------------------------------------
  // One-hot read
  // ---------------------------------------------------------------------------

  always_comb begin
    read_data = 64'd0;
    for (int address = 0; address < 8; address++) begin
      read_data = read_data | selected_words[address];
    end
  end

endmodule
