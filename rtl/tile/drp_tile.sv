// ============================================================================
// drp_tile.sv : Eskilstuna-DRP tile with its links and controller
// ============================================================================

module drp_tile #(
  parameter int CONTEXTS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_en,
  output logic        busy,
  output logic        cfg_error,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  input  logic        in_cfg,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,
  output logic        out_error,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int OUT_DEPTH = 6;

  logic clock;

  // reset copies
  logic       control_reset_n;
  logic       input_reset_n;
  logic       output_reset_n;
  logic [2:0] row_reset_n;

  // input buffer head
  logic        head_valid;
  logic [63:0] head_data;
  logic [7:0]  head_keep;
  logic        head_last;
  logic        head_cfg;
  logic        feed;
  logic [3:0]  feed_index;
  /* verilator lint_off UNUSEDSIGNAL */
  // low bits for bank addresses
  logic [3:0]  feed_index_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        feed_ret;
  logic        error_push;
  logic        mid_packet;
  logic        error_pending;
  logic        error_pending_next;
  logic [3:0]  link_flags;
  logic        last_taken_next;
  logic        input_empty_next;

  // configuration loader
  logic                record_taken;
  logic [11:0]         element_write;
  logic [CONTEXTS-1:0] context_select;
  logic [CONTEXTS-1:0] control_write;
  logic [2:0]          bank_write;
  /* verilator lint_off UNUSEDSIGNAL */
  // ME bits stay clear
  logic [11:0]         operand_write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                start_command;
  logic                halt_command;
  logic [3:0]          start_entry;
  logic [CONTEXTS-1:0] start_set;
  logic                link_idle;

  // transition controller
  logic                running;
  logic [CONTEXTS-1:0] in_use;
  logic                transition_error;
  logic [CONTEXTS-1:0] fetch_select;
  logic [11:0]         fetch_mask;
  logic [11:0]         execute_mask;
  logic                execute_feed;
  logic                execute_loop;
  logic                execute_start;
  logic                context_entry;
  logic                context_entry_next;
  logic [1:0]          chosen_feeds_next;
  logic                traffic_idle_next;

  // array rows
  logic [3:0][63:0] row_data;
  logic [3:0][7:0]  row_keep;
  logic [3:0]       row_valid;
  logic [3:0]       row_last;
  logic [3:0][3:0]  row_index;
  logic [3:0]       row_ret;
  logic [2:0][2:0]  next_index;
  /* verilator lint_off UNUSEDSIGNAL */
  // row 2 carries unused
  logic [3:0][2:0]  row_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]      element_flags;

  // return register
  logic        return_valid;
  logic [63:0] return_data;
  logic [7:0]  return_keep;
  logic        return_last;
  logic [3:0]  return_index;
  logic        return_clock;
  logic        return_load;

  // output buffer
  logic [2:0] out_count;
  logic [2:0] out_count_next;
  logic       output_empty_next;

  // ---------------------------------------------------------------------------
  // Reset registers
  // ---------------------------------------------------------------------------

  // The reset is taken from these copies beside the rst_n pin, a cycle
  // after the pin. Each copy loads the pin itself, so the copies are equal
  // in every cycle, and each drives one part of the tile with a whole cycle
  // for its tree.
  always_ff @(posedge clk) begin
    control_reset_n <= rst_n;
    input_reset_n <= rst_n;
    output_reset_n <= rst_n;
    row_reset_n <= {3{rst_n}};
  end

  // ---------------------------------------------------------------------------
  // Root clock gate
  // ---------------------------------------------------------------------------

  // Reset opens every gate, so the synchronous reset reaches every register
  // whatever clk_en does.
  drp_clock_gate u_root_gate (
    .clock       (clk),
    .enable      (clk_en | ~control_reset_n),
    .test_enable (scan_en),
    .gated_clock (clock)
  );

  // ---------------------------------------------------------------------------
  // Input link
  // ---------------------------------------------------------------------------

  drp_link_in #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_link_in (
    .clock              (clock),
    .rst_n              (input_reset_n),
    .test_enable        (scan_en),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_keep            (in_keep),
    .in_last            (in_last),
    .in_cfg             (in_cfg),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_keep          (head_keep),
    .head_last          (head_last),
    .head_cfg           (head_cfg),
    .record_taken       (record_taken),
    .running            (running),
    .execute_feed       (execute_feed),
    .execute_loop       (execute_loop),
    .execute_start      (execute_start),
    .start_command      (start_command),
    .halt_command       (halt_command),
    .chosen_feeds_next  (chosen_feeds_next),
    .return_valid       (return_valid),
    .row_valid          (row_valid[3:1]),
    .row_ret            (row_ret[3:1]),
    .out_count          (out_count),
    .out_count_next     (out_count_next),
    .feed               (feed),
    .feed_index         (feed_index),
    .feed_index_next    (feed_index_next),
    .feed_ret           (feed_ret),
    .error_push         (error_push),
    .mid_packet         (mid_packet),
    .error_pending      (error_pending),
    .link_flags         (link_flags),
    .last_taken_next    (last_taken_next),
    .input_empty_next   (input_empty_next),
    .error_pending_next (error_pending_next)
  );

  // ---------------------------------------------------------------------------
  // Configuration loader
  // ---------------------------------------------------------------------------

  assign link_idle = ~|row_valid[3:1]
                   & ~return_valid
                   & (out_count == 3'd0)
                   & ~mid_packet
                   & ~error_pending;

  drp_cfg_loader #(
    .CONTEXTS (CONTEXTS)
  ) u_loader (
    .clock            (clock),
    .rst_n            (control_reset_n),
    .record_valid     (head_valid & head_cfg),
    .record           (head_data),
    .record_taken     (record_taken),
    .running          (running),
    .in_use           (in_use),
    .link_idle        (link_idle),
    .transition_error (transition_error),
    .element_write    (element_write),
    .context_select   (context_select),
    .control_write    (control_write),
    .bank_write       (bank_write),
    .operand_write    (operand_write),
    .start_command    (start_command),
    .halt_command     (halt_command),
    .start_entry      (start_entry),
    .start_set        (start_set),
    .cfg_error        (cfg_error)
  );

  // ---------------------------------------------------------------------------
  // State-transition controller
  // ---------------------------------------------------------------------------

  assign traffic_idle_next = input_empty_next
                           & output_empty_next
                           & ~row_valid[0]
                           & ~row_valid[1]
                           & ~row_valid[2]
                           & ~(row_valid[3] & row_ret[3])
                           & ~error_pending_next;

  drp_stc #(
    .CONTEXTS (CONTEXTS)
  ) u_stc (
    .clock              (clock),
    .rst_n              (control_reset_n),
    .test_enable        (scan_en),
    .record_data        (head_data[28:0]),
    .control_write      (control_write),
    .start_command      (start_command),
    .halt_command       (halt_command),
    .start_entry        (start_entry),
    .start_set          (start_set),
    .element_flags      (element_flags),
    .link_flags         (link_flags),
    .last_taken_next    (last_taken_next),
    .traffic_idle_next  (traffic_idle_next),
    .running            (running),
    .in_use             (in_use),
    .transition_error   (transition_error),
    .busy               (busy),
    .fetch_select       (fetch_select),
    .fetch_mask         (fetch_mask),
    .execute_mask       (execute_mask),
    .execute_feed       (execute_feed),
    .execute_loop       (execute_loop),
    .execute_start      (execute_start),
    .context_entry      (context_entry),
    .context_entry_next (context_entry_next),
    .chosen_feeds_next  (chosen_feeds_next)
  );

  // ---------------------------------------------------------------------------
  // Row 0 input
  // ---------------------------------------------------------------------------

  // return register before the link
  assign row_valid[0] = return_valid | feed;
  assign row_data[0] = return_valid ? return_data : head_data;
  assign row_keep[0] = return_valid ? return_keep : head_keep;
  assign row_last[0] = return_valid ? return_last : head_last;
  assign row_index[0] = return_valid ? return_index : feed_index;
  assign row_ret[0] = ~return_valid & feed_ret;
  assign row_carry[0] = 3'd0;

  // Each memory element decodes its bank address a cycle ahead, from the
  // index of the word that enters its row in the next cycle.
  assign next_index[0] = return_load ? row_index[3][2:0] : feed_index_next[2:0];
  assign next_index[1] = row_index[0][2:0];
  assign next_index[2] = row_index[1][2:0];

  // ---------------------------------------------------------------------------
  // Array rows
  // ---------------------------------------------------------------------------

  for (genvar row = 0; row < 3; row++) begin : g_row
    drp_row #(
      .CONTEXTS (CONTEXTS),
      .ROW      (row)
    ) u_row (
      .clock              (clock),
      .rst_n              (row_reset_n[row]),
      .test_enable        (scan_en),
      .record_data        (head_data[41:0]),
      .element_write      (element_write[4*row +: 4]),
      .context_select     (context_select),
      .fetch_select       (fetch_select),
      .fetch_mask         (fetch_mask[4*row +: 4]),
      .operand_write      (operand_write[4*row +: 3]),
      .operand_number     (head_data[49:48]),
      .operand_value      (head_data[7:0]),
      .bank_write         (bank_write[row]),
      .bank_address       (head_data[50:48]),
      .bank_half          (head_data[32]),
      .bank_data          (head_data[31:0]),
      .program_start      (start_command),
      .execute_mask       (execute_mask[4*row +: 4]),
      .context_entry      (context_entry),
      .context_entry_next (context_entry_next),
      .next_index         (next_index[row]),
      .carry_in           (row_carry[row]),
      .carry_out          (row_carry[row + 1]),
      .flags              (element_flags[4*row +: 4]),
      .in_valid           (row_valid[row]),
      .in_data            (row_data[row]),
      .in_keep            (row_keep[row]),
      .in_last            (row_last[row]),
      .in_index           (row_index[row]),
      .in_ret             (row_ret[row]),
      .out_valid          (row_valid[row + 1]),
      .out_data           (row_data[row + 1]),
      .out_keep           (row_keep[row + 1]),
      .out_last           (row_last[row + 1]),
      .out_index          (row_index[row + 1]),
      .out_ret            (row_ret[row + 1])
    );
  end

  // ---------------------------------------------------------------------------
  // Return register
  // ---------------------------------------------------------------------------

  assign return_load = row_valid[3] & row_ret[3];

  always_ff @(posedge clock) begin
    if (!output_reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= return_load;
    end
  end

  drp_clock_gate u_return_gate (
    .clock       (clock),
    .enable      (return_load | ~output_reset_n),
    .test_enable (scan_en),
    .gated_clock (return_clock)
  );

  always_ff @(posedge return_clock) begin
    if (!output_reset_n) begin
      return_data <= 64'd0;
      return_keep <= 8'd0;
      return_last <= 1'b0;
      return_index <= 4'd0;
    end else begin
      return_data <= row_data[3];
      return_keep <= row_keep[3];
      return_last <= row_last[3];
      return_index <= row_index[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Output link
  // ---------------------------------------------------------------------------

  drp_link_out #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_link_out (
    .clock             (clock),
    .rst_n             (output_reset_n),
    .test_enable       (scan_en),
    .row_valid         (row_valid[3] & ~row_ret[3]),
    .row_data          (row_data[3]),
    .row_keep          (row_keep[3]),
    .row_last          (row_last[3]),
    .error_push        (error_push),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_keep          (out_keep),
    .out_last          (out_last),
    .out_error         (out_error),
    .out_count         (out_count),
    .out_count_next    (out_count_next),
    .output_empty_next (output_empty_next)
  );

  // ---------------------------------------------------------------------------
  // Scan ports
  // ---------------------------------------------------------------------------

  // Chains are stitched in the layout, which rewires these ports.
  assign scan_out = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
