// ============================================================================
// drp_row.sv : one array row of three PEs and one ME
// ============================================================================

module drp_row #(
  parameter int CONTEXTS = 8,
  parameter int ROW      = 0
) (
  input  logic                clock,
  input  logic                rst_n,
  input  logic                test_enable,

  // configuration records
  input  logic [41:0]         record_data,
  input  logic [3:0]          element_write,
  input  logic [CONTEXTS-1:0] context_select,
  input  logic [CONTEXTS-1:0] fetch_select,
  input  logic [3:0]          fetch_mask,
  input  logic [2:0]          operand_write,
  input  logic [1:0]          operand_number,
  input  logic [7:0]          operand_value,
  input  logic                bank_write,
  input  logic [2:0]          bank_address,
  input  logic                bank_half,
  input  logic [31:0]         bank_data,
  input  logic                program_start,

  // execution control
  input  logic [3:0]          execute_mask,
  input  logic                context_entry,
  input  logic                context_entry_next,
  input  logic [2:0]          next_index,
  input  logic [2:0]          carry_in,
  output logic [2:0]          carry_out,
  output logic [3:0]          flags,

  // word in
  input  logic                in_valid,
  input  logic [63:0]         in_data,
  input  logic [7:0]          in_keep,
  input  logic                in_last,
  input  logic [3:0]          in_index,
  input  logic                in_ret,

  // word out
  output logic                out_valid,
  output logic [63:0]         out_data,
  output logic [7:0]          out_keep,
  output logic                out_last,
  output logic [3:0]          out_index,
  output logic                out_ret
);

  logic [63:0]      memory_word;
  logic [2:0][63:0] edit_bytes;
  logic [2:0][7:0]  edit_mask;
  logic [63:0]      merged_data;
  logic             word_clock;

  // ---------------------------------------------------------------------------
  // Processing elements
  // ---------------------------------------------------------------------------

  for (genvar column = 0; column < 3; column++) begin : g_pe
    drp_pe #(
      .CONTEXTS (CONTEXTS)
    ) u_pe (
      .clock          (clock),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .record_data    (record_data),
      .store_write    (context_select & {CONTEXTS{element_write[column]}}),
      .fetch_select   (fetch_select),
      .fetch_load     (fetch_mask[column]),
      .operand_write  (operand_write[column]),
      .operand_number (operand_number),
      .operand_value  (operand_value),
      .execute_enable (execute_mask[column]),
      .context_entry  (context_entry),
      .word_valid     (in_valid),
      .word_data      (in_data),
      .word_last      (in_last),
      .word_index     (in_index),
      .memory_word    (memory_word),
      .carry_in       (carry_in[column]),
      .edit_bytes     (edit_bytes[column]),
      .edit_mask      (edit_mask[column]),
      .carry          (carry_out[column]),
      .flag           (flags[column])
    );
  end

  // ---------------------------------------------------------------------------
  // Memory element
  // ---------------------------------------------------------------------------

  drp_me #(
    .CONTEXTS (CONTEXTS),
    .ELEMENT  (4 * ROW + 3)
  ) u_me (
    .clock          (clock),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .record_data    (record_data[20:0]),
    .store_write    (context_select & {CONTEXTS{element_write[3]}}),
    .fetch_select   (fetch_select),
    .fetch_load     (fetch_mask[3]),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .bank_half      (bank_half),
    .bank_data      (bank_data),
    .program_start  (program_start),
    .execute_enable (execute_mask[3]),
    .context_entry  (context_entry),
    .entry_next     (context_entry_next),
    .next_index     (next_index),
    .word_valid     (in_valid),
    .word_data      (in_data),
    .word_keep      (in_keep),
    .word_last      (in_last),
    .word_index     (in_index),
    .read_word      (memory_word),
    .flag           (flags[3])
  );

  // ---------------------------------------------------------------------------
  // Byte merge
  // ---------------------------------------------------------------------------

  // later PE wins each byte
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (edit_mask[2][lane]) begin
        merged_data[8*lane +: 8] = edit_bytes[2][8*lane +: 8];
      end else if (edit_mask[1][lane]) begin
        merged_data[8*lane +: 8] = edit_bytes[1][8*lane +: 8];
      end else if (edit_mask[0][lane]) begin
        merged_data[8*lane +: 8] = edit_bytes[0][8*lane +: 8];
      end else begin
        merged_data[8*lane +: 8] = in_data[8*lane +: 8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row register
  // ---------------------------------------------------------------------------

  // valid bit on every edge
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // word only when one arrives
  drp_clock_gate u_word_gate (
    .clock       (clock),
    .enable      (in_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (!rst_n) begin
      out_data <= 64'd0;
      out_keep <= 8'd0;
      out_last <= 1'b0;
      out_index <= 4'd0;
      out_ret <= 1'b0;
    end else begin
      out_data <= merged_data;
      out_keep <= in_keep;
      out_last <= in_last;
      out_index <= in_index;
      out_ret <= in_ret;
    end
  end

endmodule
