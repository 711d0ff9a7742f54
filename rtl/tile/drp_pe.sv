// ============================================================================
// drp_pe.sv : byte processing element of the tile array
// ============================================================================

module drp_pe #(
  parameter int CONTEXTS = 8
) (
  input  logic                clock,
  input  logic                rst_n,
  input  logic                test_enable,

  // configuration records
  input  logic [41:0]         record_data,
  input  logic [CONTEXTS-1:0] store_write,
  input  logic [CONTEXTS-1:0] fetch_select,
  input  logic                fetch_load,
  input  logic                operand_write,
  input  logic [1:0]          operand_number,
  input  logic [7:0]          operand_value,

  // execution control and word
  input  logic                execute_enable,
  input  logic                context_entry,
  input  logic                word_valid,
  input  logic [63:0]         word_data,
  input  logic                word_last,
  input  logic [3:0]          word_index,
  input  logic [63:0]         memory_word,
  input  logic                carry_in,

  output logic [63:0]         edit_bytes,
  output logic [7:0]          edit_mask,
  output logic                carry,
  output logic                flag
);

  localparam int CONFIG_BITS = 42;

  logic [CONFIG_BITS-1:0]               fetched_config;
  logic [CONFIG_BITS-1:0]               config_word;
  logic                                 config_clock;
  logic                                 element_clock;

  logic [3:0] operation;
  logic [2:0] a_byte;
  logic       a_source;
  logic [1:0] b_source;
  logic [1:0] b_register;
  logic [2:0] b_byte;
  logic [2:0] d_byte;
  logic       alu_merge;
  logic [7:0] s_mask;
  logic       s_source;
  logic [3:0] edit_index;
  logic       edit_all;
  logic       register_write;
  logic [1:0] write_register;
  logic [1:0] flag_select;
  logic [3:0] flag_count;

  logic [3:0][7:0] operand_registers;
  logic [7:0]      accumulator;
  logic [63:0]     second_word;
  logic [7:0]      operand_a;
  logic [7:0]      operand_b;
  logic [7:0]      result;
  logic            carry_out;
  logic            apply;
  logic [7:0]      result_lane;
  logic            occurrence;
  logic            fire;

  // ---------------------------------------------------------------------------
  // Context store and configuration register
  // ---------------------------------------------------------------------------

  drp_context_store #(
    .CONTEXTS (CONTEXTS),
    .WIDTH    (CONFIG_BITS)
  ) u_store (
    .clock        (clock),
    .test_enable  (test_enable),
    .write_select (store_write),
    .write_data   (record_data),
    .read_select  (fetch_select),
    .read_data    (fetched_config),
    /* verilator lint_off PINCONNECTEMPTY */
    .words        ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  drp_clock_gate u_config_gate (
    .clock       (clock),
    .enable      (fetch_load),
    .test_enable (test_enable),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    config_word <= fetched_config;
  end

  assign operation      = config_word[3:0];
  assign a_byte         = config_word[6:4];
  assign a_source       = config_word[7];
  assign b_source       = config_word[9:8];
  assign b_register     = config_word[11:10];
  assign b_byte         = config_word[14:12];
  assign d_byte         = config_word[17:15];
  assign alu_merge      = config_word[18];
  assign s_mask         = config_word[26:19];
  assign s_source       = config_word[27];
  assign edit_index     = config_word[31:28];
  assign edit_all       = config_word[32];
  assign register_write = config_word[33];
  assign write_register = config_word[35:34];
  assign flag_select    = config_word[37:36];
  assign flag_count     = config_word[41:38];

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------

  assign apply = word_valid & execute_enable & (edit_all | (edit_index == word_index));

  assign second_word = s_source ? {2{operand_registers}} : memory_word;

  assign operand_a = a_source ? accumulator : word_data[8*a_byte +: 8];

  always_comb begin
    case (b_source)
      2'd0:    operand_b = operand_registers[b_register];
      2'd1:    operand_b = second_word[8*b_byte +: 8];
      2'd2:    operand_b = word_data[8*b_byte +: 8];
      default: operand_b = 8'd0;
    endcase
  end

  drp_alu u_alu (
    .operation (operation),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .carry_in  (carry_in),
    .result    (result),
    .carry_out (carry_out)
  );

  // ---------------------------------------------------------------------------
  // Edited bytes and mask
  // ---------------------------------------------------------------------------

  // Lanes outside the mask carry the second word's byte and never reach
  // the row, which saves the input word's mux in every PE.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      result_lane[lane] = alu_merge & (d_byte == 3'(lane));
      edit_bytes[8*lane +: 8] = result_lane[lane] ? result : second_word[8*lane +: 8];
      edit_mask[lane] = apply & (s_mask[lane] | result_lane[lane]);
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulator and operand registers
  // ---------------------------------------------------------------------------

  logic accumulator_clock;

  drp_clock_gate u_accumulator_gate (
    .clock       (clock),
    .enable      (apply | ~rst_n),
    .test_enable (test_enable),
    .gated_clock (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    if (!rst_n) begin
      accumulator <= 8'd0;
    end else begin
      accumulator <= result;
    end
  end

  // operand registers without reset
  for (genvar number = 0; number < 4; number++) begin : g_operand
    logic       operand_clock;
    logic       load;
    logic [7:0] value;

    assign load = (operand_write & (operand_number == 2'(number)))
                | (apply & register_write & (write_register == 2'(number)));

    drp_clock_gate u_gate (
      .clock       (clock),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clock (operand_clock)
    );

    always_ff @(posedge operand_clock) begin
      value <= operand_write ? operand_value : result;
    end

    assign operand_registers[number] = value;
  end

  // ---------------------------------------------------------------------------
  // Carry and flag
  // ---------------------------------------------------------------------------

  always_comb begin
    case (flag_select)
      2'd0:    occurrence = apply & (result == 8'd0);
      2'd1:    occurrence = apply & carry_out;
      2'd2:    occurrence = apply;
      default: occurrence = apply & word_last;
    endcase
  end

  drp_clock_gate u_element_gate (
    .clock       (clock),
    .enable      (execute_enable | ~rst_n),
    .test_enable (test_enable),
    .gated_clock (element_clock)
  );

  drp_event_counter u_counter (
    .clock         (element_clock),
    .rst_n         (rst_n),
    .context_entry (context_entry),
    .occurrence    (occurrence),
    .target        (flag_count),
    .fire          (fire)
  );

  // Carry and flag run on the ungated clock, so that they clear in cycles
  // in which the element is masked or has no word.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      carry <= 1'b0;
      flag <= 1'b0;
    end else begin
      carry <= apply & carry_out;
      flag <= fire;
    end
  end

endmodule
