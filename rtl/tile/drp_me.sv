// ============================================================================
// drp_me.sv : memory element with its bank and address generator
// ============================================================================

module drp_me #(
  parameter int CONTEXTS = 8,
  parameter int ELEMENT  = 3
) (
  input  logic                clock,
  input  logic                rst_n,
  input  logic                test_enable,

  // configuration records
  input  logic [20:0]         record_data,
  input  logic [CONTEXTS-1:0] store_write,
  input  logic [CONTEXTS-1:0] fetch_select,
  input  logic                fetch_load,
  input  logic                bank_write,
  input  logic [2:0]          bank_address,
  input  logic                bank_half,
  input  logic [31:0]         bank_data,
  input  logic                program_start,

  // execution control and word
  input  logic                execute_enable,
  input  logic                context_entry,
  input  logic                entry_next,
  input  logic [2:0]          next_index,
  input  logic                word_valid,
  input  logic [63:0]         word_data,
  input  logic [7:0]          word_keep,
  input  logic                word_last,
  input  logic [3:0]          word_index,

  output logic [63:0]         read_word,
  output logic                flag
);

  localparam int CONFIG_BITS = 21;

  localparam logic [2:0] MODE_INDEX  = 3'd1;
  localparam logic [2:0] MODE_STRIDE = 3'd2;
  localparam logic [2:0] MODE_FIFO   = 3'd3;
  localparam logic [2:0] MODE_LIFO   = 3'd4;
  localparam logic [2:0] MODE_RANDOM = 3'd5;

  localparam logic [15:0] LFSR_SEED = 16'hACE1 ^ 16'(ELEMENT);

  logic [CONFIG_BITS-1:0] fetched_config;
  logic [CONFIG_BITS-1:0] config_word;
  logic                   config_clock;
  logic                   element_clock;

  logic [2:0] mode;
  logic [2:0] base;
  logic [2:0] stride;
  logic       write;
  logic       access_all;
  logic [3:0] access_index;
  logic [1:0] flag_select;
  logic [3:0] flag_count;

  logic        access;
  logic        fifo_mode;
  logic        lifo_mode;
  logic        stride_mode;
  logic        element_enable;
  logic [2:0]  stride_pointer;
  logic [2:0]  stride_pointer_next;
  logic [2:0]  effective_pointer;
  logic [3:0]  stride_sum;
  logic [2:0]  fifo_head;
  logic [2:0]  fifo_head_next;
  logic [3:0]  fifo_count;
  logic [3:0]  fifo_count_next;
  logic [3:0]  lifo_count;
  logic [3:0]  lifo_count_next;
  logic [15:0] lfsr;
  logic [15:0] lfsr_next;
  logic        push_allowed;
  logic        memory_write;

  logic [2:0]  fetched_mode;
  logic [2:0]  fetched_base;
  logic [2:0]  pointer_after;
  logic [2:0]  fifo_head_after;
  logic [2:0]  fifo_count_after;
  logic [2:0]  lifo_count_after;
  logic [2:0]  lfsr_after;
  logic [2:0]  read_address_next;
  logic [2:0]  push_address_next;
  logic [7:0]  read_select;
  logic [7:0]  push_select;
  logic [7:0]  memory_select;

  logic        write_enable;
  logic [7:0]  write_select;
  logic [7:0]  byte_enable;
  logic [63:0] write_data;
  logic        occurrence;
  logic        fire;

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

  assign mode         = config_word[2:0];
  assign base         = config_word[5:3];
  assign stride       = config_word[8:6];
  assign write        = config_word[9];
  assign access_all   = config_word[10];
  assign access_index = config_word[14:11];
  assign flag_select  = config_word[16:15];
  assign flag_count   = config_word[20:17];

  // ---------------------------------------------------------------------------
  // Access decision
  // ---------------------------------------------------------------------------

  assign access = word_valid & execute_enable & (access_all | (access_index == word_index));

  assign fifo_mode = (mode == MODE_FIFO);
  assign lifo_mode = (mode == MODE_LIFO);
  assign stride_mode = (mode == MODE_STRIDE);

  // no push to full bank
  always_comb begin
    case (mode)
      MODE_FIFO: push_allowed = ~fifo_count[3];
      MODE_LIFO: push_allowed = ~lifo_count[3];
      default:   push_allowed = 1'b1;
    endcase
  end

  assign memory_write = access & write & push_allowed;

  // ---------------------------------------------------------------------------
  // Address pointers
  // ---------------------------------------------------------------------------

  assign effective_pointer = context_entry ? base : stride_pointer;
  assign stride_sum = {1'b0, effective_pointer} + {1'b0, stride};

  always_comb begin
    stride_pointer_next = (access & stride_mode) ? stride_sum[2:0] : effective_pointer;
    fifo_head_next = fifo_head;
    fifo_count_next = fifo_count;
    lifo_count_next = lifo_count;
    lfsr_next = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (access & fifo_mode) begin
      if (write) begin
        if (!fifo_count[3]) begin
          fifo_count_next = fifo_count + 4'd1;
        end
      end else if (fifo_count != 4'd0) begin
        fifo_head_next = fifo_head + 3'd1;
        fifo_count_next = fifo_count - 4'd1;
      end
    end
    if (access & lifo_mode) begin
      if (write) begin
        if (!lifo_count[3]) begin
          lifo_count_next = lifo_count + 4'd1;
        end
      end else if (lifo_count != 4'd0) begin
        lifo_count_next = lifo_count - 4'd1;
      end
    end
    if (program_start) begin
      fifo_head_next = 3'd0;
      fifo_count_next = 4'd0;
      lifo_count_next = 4'd0;
      lfsr_next = LFSR_SEED;
    end
  end

  assign element_enable = execute_enable | program_start;

  drp_clock_gate u_element_gate (
    .clock       (clock),
    .enable      (element_enable | ~rst_n),
    .test_enable (test_enable),
    .gated_clock (element_clock)
  );

  always_ff @(posedge element_clock) begin
    if (!rst_n) begin
      stride_pointer <= 3'd0;
      fifo_head <= 3'd0;
      fifo_count <= 4'd0;
      lifo_count <= 4'd0;
      lfsr <= LFSR_SEED;
    end else begin
      stride_pointer <= stride_pointer_next;
      fifo_head <= fifo_head_next;
      fifo_count <= fifo_count_next;
      lifo_count <= lifo_count_next;
      lfsr <= lfsr_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Addresses of the next cycle
  // ---------------------------------------------------------------------------

  // The bank selects are decoded while the context is fetched and held
  // beside the configuration word. INDEX mode takes the index of the word
  // that enters the row in the next cycle, which keeps the read mux behind
  // a register in every mode.
  assign pointer_after = element_enable ? stride_pointer_next : stride_pointer;
  assign fifo_head_after = element_enable ? fifo_head_next : fifo_head;
  assign fifo_count_after = element_enable ? fifo_count_next[2:0] : fifo_count[2:0];
  assign lifo_count_after = element_enable ? lifo_count_next[2:0] : lifo_count[2:0];
  assign lfsr_after = element_enable ? lfsr_next[2:0] : lfsr[2:0];

  assign fetched_mode = fetched_config[2:0];
  assign fetched_base = fetched_config[5:3];

  always_comb begin
    case (fetched_mode)
      MODE_INDEX:  read_address_next = fetched_base + next_index;
      MODE_STRIDE: read_address_next = entry_next ? fetched_base : pointer_after;
      MODE_FIFO:   read_address_next = fifo_head_after;
      MODE_LIFO:   read_address_next = lifo_count_after - 3'd1;
      MODE_RANDOM: read_address_next = lfsr_after;
      default:     read_address_next = fetched_base;
    endcase
  end

  assign push_address_next = (fetched_mode == MODE_FIFO)
                           ? fifo_head_after + fifo_count_after
                           : lifo_count_after;

  always_ff @(posedge config_clock) begin
    read_select <= 8'd1 << read_address_next;
    push_select <= 8'd1 << push_address_next;
  end

  assign memory_select = (fifo_mode | lifo_mode) ? push_select : read_select;

  // ---------------------------------------------------------------------------
  // Bank write port
  // ---------------------------------------------------------------------------

  // BANK records arrive only while the tile is halted, when no access can
  // take the write port.
  assign write_enable = bank_write | memory_write;
  assign write_select = bank_write ? (8'd1 << bank_address) : memory_select;
  assign byte_enable = bank_write ? (bank_half ? 8'hF0 : 8'h0F) : word_keep;
  assign write_data = bank_write ? {bank_data, bank_data} : word_data;

  drp_bank u_bank (
    .clock         (clock),
    .test_enable   (test_enable),
    .write_enable  (write_enable),
    .write_select  (write_select),
    .byte_enable   (byte_enable),
    .write_data    (write_data),
    .read_select   (read_select),
    .read_data     (read_word)
  );

  // ---------------------------------------------------------------------------
  // Flag event
  // ---------------------------------------------------------------------------

  always_comb begin
    case (flag_select)
      2'd0:    occurrence = access & stride_mode & stride_sum[3];
      2'd1:    occurrence = access & ((fifo_mode & (fifo_count_next == 4'd0))
                                    | (lifo_mode & (lifo_count_next == 4'd0)));
      2'd2:    occurrence = memory_write;
      default: occurrence = access & word_last;
    endcase
  end

  drp_event_counter u_counter (
    .clock         (element_clock),
    .rst_n         (rst_n),
    .context_entry (context_entry),
    .occurrence    (occurrence),
    .target        (flag_count),
    .fire          (fire)
  );

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      flag <= 1'b0;
    end else begin
      flag <= fire;
    end
  end

endmodule
