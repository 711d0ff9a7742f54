// ============================================================================
// drp_cfg_loader.sv : configuration record decoder and command gate
// ============================================================================

module drp_cfg_loader #(
  parameter int CONTEXTS = 8
) (
  input  logic                clock,
  input  logic                rst_n,

  // record at buffer head
  input  logic                record_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // payload goes to stores
  input  logic [63:0]         record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                record_taken,

  // tile state
  input  logic                running,
  input  logic [CONTEXTS-1:0] in_use,
  input  logic                link_idle,
  input  logic                transition_error,

  // store writes
  output logic [11:0]         element_write,
  output logic [CONTEXTS-1:0] context_select,
  output logic [CONTEXTS-1:0] control_write,
  output logic [2:0]          bank_write,
  output logic [11:0]         operand_write,

  // program commands
  output logic                start_command,
  output logic                halt_command,
  output logic [3:0]          start_entry,
  output logic [CONTEXTS-1:0] start_set,

  output logic                cfg_error
);

  localparam logic [3:0] RECORD_NOP     = 4'h0;
  localparam logic [3:0] RECORD_ELEMENT = 4'h1;
  localparam logic [3:0] RECORD_CONTROL = 4'h2;
  localparam logic [3:0] RECORD_BANK    = 4'h3;
  localparam logic [3:0] RECORD_OPREG   = 4'h4;
  localparam logic [3:0] RECORD_START   = 4'h8;
  localparam logic [3:0] RECORD_HALT    = 4'h9;

  logic [3:0]  kind;
  logic [3:0]  record_context;
  logic [3:0]  record_element;
  logic [15:0] in_use_wide;
  logic [11:0] element_select;
  logic        context_free;
  logic        element_exists;
  logic        memory_element;
  logic        processing_element;
  logic        command;
  logic        accepted;
  logic        rejected;
  logic        command_acts;
  logic        start_valid;
  logic [15:0] entry_wide;

  // ---------------------------------------------------------------------------
  // Record fields
  // ---------------------------------------------------------------------------

  assign kind = record[63:60];
  assign record_context = record[59:56];
  assign record_element = record[55:52];

  always_comb begin
    in_use_wide = 16'd0;
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      in_use_wide[slot] = in_use[slot];
      context_select[slot] = (record_context == 4'(slot));
    end
    for (int number = 0; number < 12; number++) begin
      element_select[number] = (record_element == 4'(number));
    end
  end

  // ---------------------------------------------------------------------------
  // Record guard
  // ---------------------------------------------------------------------------

  // registered in-use set only
  assign context_free = (record_context < 4'(CONTEXTS)) & ~in_use_wide[record_context];
  assign element_exists = (record_element < 4'd12);
  assign memory_element = element_exists & (record_element[1:0] == 2'd3);
  assign processing_element = element_exists & (record_element[1:0] != 2'd3);

  always_comb begin
    case (kind)
      RECORD_NOP:     accepted = 1'b1;
      RECORD_ELEMENT: accepted = context_free & element_exists;
      RECORD_CONTROL: accepted = context_free;
      RECORD_BANK:    accepted = memory_element & ~running;
      RECORD_OPREG:   accepted = processing_element & ~running;
      default:        accepted = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Command gate
  // ---------------------------------------------------------------------------

  // commands wait for idle link
  assign command = (kind == RECORD_START) | (kind == RECORD_HALT);
  assign command_acts = record_valid & command & link_idle;
  assign record_taken = record_valid & (~command | link_idle);
  assign rejected = record_valid & ~command & ~accepted;

  assign start_entry = record[59:56];
  assign start_set = record[CONTEXTS-1:0];
  assign entry_wide = 16'd1 << start_entry;
  assign start_valid = ((record[15:0] & entry_wide) != 16'd0)
                     & ((record[15:0] >> CONTEXTS) == 16'd0);

  assign start_command = command_acts & (kind == RECORD_START) & start_valid;
  assign halt_command = command_acts & ~((kind == RECORD_START) & start_valid);

  // ---------------------------------------------------------------------------
  // Store writes
  // ---------------------------------------------------------------------------

  assign element_write = element_select
                       & {12{record_valid & accepted & (kind == RECORD_ELEMENT)}};
  assign control_write = context_select
                       & {CONTEXTS{record_valid & accepted & (kind == RECORD_CONTROL)}};
  assign operand_write = element_select
                       & {12{record_valid & accepted & (kind == RECORD_OPREG)}};

  for (genvar row = 0; row < 3; row++) begin : g_bank
    assign bank_write[row] = element_select[4*row + 3]
                           & record_valid & accepted & (kind == RECORD_BANK);
  end

  // ---------------------------------------------------------------------------
  // Error flag
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      cfg_error <= 1'b0;
    end else if (command_acts) begin
      cfg_error <= (kind == RECORD_START) & ~start_valid;
    end else if (rejected | transition_error) begin
      cfg_error <= 1'b1;
    end
  end

endmodule
