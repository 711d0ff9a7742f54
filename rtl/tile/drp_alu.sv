// ============================================================================
// drp_alu.sv : byte arithmetic and logic unit
// ============================================================================

module drp_alu (
  input  logic [3:0] operation,
  input  logic [7:0] operand_a,
  input  logic [7:0] operand_b,
  input  logic       carry_in,
  output logic [7:0] result,
  output logic       carry_out
);

  localparam logic [3:0] OP_ADD   = 4'd1;
  localparam logic [3:0] OP_ADC   = 4'd2;
  localparam logic [3:0] OP_SUB   = 4'd3;
  localparam logic [3:0] OP_AND   = 4'd4;
  localparam logic [3:0] OP_OR    = 4'd5;
  localparam logic [3:0] OP_XOR   = 4'd6;
  localparam logic [3:0] OP_NOTA  = 4'd7;
  localparam logic [3:0] OP_SHL   = 4'd8;
  localparam logic [3:0] OP_SHR   = 4'd9;
  localparam logic [3:0] OP_MIN   = 4'd10;
  localparam logic [3:0] OP_MAX   = 4'd11;
  localparam logic [3:0] OP_PASSB = 4'd12;

  logic       subtract;
  logic [7:0] addend;
  logic       adder_carry;
  logic [8:0] sum;
  logic       a_below_b;

  // ---------------------------------------------------------------------------
  // Adder for all sums
  // ---------------------------------------------------------------------------

  // SUB, MIN and MAX add the complement of B plus one, and bit 8 of the
  // sum is then set when A is not below B.
  assign subtract = (operation == OP_SUB) | (operation == OP_MIN) | (operation == OP_MAX);
  assign addend = subtract ? ~operand_b : operand_b;
  assign adder_carry = subtract | ((operation == OP_ADC) & carry_in);
  assign sum = {1'b0, operand_a} + {1'b0, addend} + {8'd0, adder_carry};
  assign a_below_b = ~sum[8];

  // ---------------------------------------------------------------------------
  // Result select
  // ---------------------------------------------------------------------------

  always_comb begin
    case (operation)
      OP_ADD:   result = sum[7:0];
      OP_ADC:   result = sum[7:0];
      OP_SUB:   result = sum[7:0];
      OP_AND:   result = operand_a & operand_b;
      OP_OR:    result = operand_a | operand_b;
      OP_XOR:   result = operand_a ^ operand_b;
      OP_NOTA:  result = ~operand_a;
      OP_SHL:   result = operand_a << operand_b[2:0];
      OP_SHR:   result = operand_a >> operand_b[2:0];
      OP_MIN:   result = a_below_b ? operand_a : operand_b;
      OP_MAX:   result = a_below_b ? operand_b : operand_a;
      OP_PASSB: result = operand_b;
      default:  result = operand_a;
    endcase
  end

  // carry out select
  always_comb begin
    case (operation)
      OP_ADD:  carry_out = sum[8];
      OP_ADC:  carry_out = sum[8];
      OP_SUB:  carry_out = a_below_b;
      default: carry_out = 1'b0;
    endcase
  end

endmodule
