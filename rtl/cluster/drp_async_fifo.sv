// ============================================================================
// drp_async_fifo.sv : eight-beat asynchronous FIFO with Gray pointers
// ============================================================================

module drp_async_fifo #(
  parameter int WIDTH = 256
) (
  input  logic             scan_en,

  // Write side
  input  logic             write_clk,
  input  logic             write_hold,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_level,
  output logic             write_full,

  // Read side
  input  logic             read_clk,
  input  logic             read_hold,
  input  logic             read_clear,
  input  logic             read_enable,
  input  logic             read_gate,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_synced;
  logic [3:0] read_pointer_synced;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_synced;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign write_pointer_next = write_pointer + {3'd0, write_enable};

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= to_gray(write_pointer_next);
    end
  end

  drp_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (!write_hold),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign read_pointer_synced = from_gray(read_gray_synced);
  assign write_level         = write_pointer - read_pointer_synced;
  assign write_full          = write_level[3];

  // Slots, each behind its own write gate
  logic [WIDTH-1:0] slot [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] data;

    drp_clock_gate u_gate (
      .clock       (write_clk),
      .enable      (write_enable && (write_pointer[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clock (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= write_data;
    end

    assign slot[i] = data;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign read_pointer_next = read_pointer + {3'd0, read_enable};

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
    end
  end

  drp_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (!read_hold),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_empty = (read_gray == write_gray_synced);

  // One-hot read select, so a closed gate reads as zero
  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_gate && (read_pointer[2:0] == 3'(i))) begin
        read_data = read_data | slot[i];
      end
    end
  end

endmodule
