// ============================================================================
// drp_stc.sv : state-transition controller of the tile
// ============================================================================

module drp_stc #(
  parameter int CONTEXTS = 8
) (
  input  logic                clock,
  input  logic                rst_n,
  input  logic                test_enable,

  // configuration records
  input  logic [28:0]         record_data,
  input  logic [CONTEXTS-1:0] control_write,
  input  logic                start_command,
  input  logic                halt_command,
  input  logic [3:0]          start_entry,
  input  logic [CONTEXTS-1:0] start_set,

  // flags and traffic
  input  logic [11:0]         element_flags,
  input  logic [3:0]          link_flags,
  input  logic                last_taken_next,
  input  logic                traffic_idle_next,

  // program state
  output logic                running,
  output logic [CONTEXTS-1:0] in_use,
  output logic                transition_error,
  output logic                busy,

  // fetched context
  output logic [CONTEXTS-1:0] fetch_select,
  output logic [11:0]         fetch_mask,

  // executing context
  output logic [11:0]         execute_mask,
  output logic                execute_feed,
  output logic                execute_loop,
  output logic                execute_start,
  output logic                context_entry,
  output logic                context_entry_next,
  output logic [1:0]          chosen_feeds_next
);

  localparam logic [4:0] FLAG_OUT_FREE   = 5'd13;
  localparam logic [4:0] FLAG_LAST_TAKEN = 5'd15;
  localparam logic [4:0] FLAG_ALWAYS     = 5'd16;

  logic [CONTEXTS-1:0][28:0] control_words;
  logic [28:0]               control;
  logic [3:0]                fetch_context;
  logic                      execute_valid;
  logic [3:0]                execute_context;

  logic [4:0]  flag_select;
  logic [3:0]  next_set;
  logic [3:0]  next_clear;
  logic [11:0] mask;
  logic        feed;
  logic        loop;
  logic        wait_context;
  logic        start;

  logic [31:0]         flag_vector;
  logic                flag_value;
  logic [3:0]          next_context;
  logic [CONTEXTS-1:0] next_set_select;
  logic [CONTEXTS-1:0] next_clear_select;
  logic [CONTEXTS-1:0] next_select;
  logic [CONTEXTS-1:0] entry_select;
  logic [15:0]         in_use_wide;
  logic [15:0]         feed_wide;
  logic                next_legal;
  logic                program_change;
  logic                execute_feed_next;
  logic                fetch_feed_next;
  logic                running_next;
  logic                idle_flag;
  logic [3:0]          idle_choice;
  logic                wait_idle_next;

  // ---------------------------------------------------------------------------
  // Control words
  // ---------------------------------------------------------------------------

  drp_context_store #(
    .CONTEXTS (CONTEXTS),
    .WIDTH    (29)
  ) u_store (
    .clock        (clock),
    .test_enable  (test_enable),
    .write_select (control_write),
    .write_data   (record_data),
    .read_select  (fetch_select),
    .read_data    (control),
    .words        (control_words)
  );

  assign flag_select  = control[4:0];
  assign next_set     = control[8:5];
  assign next_clear   = control[12:9];
  assign mask         = control[24:13];
  assign feed         = control[25];
  assign loop         = control[26];
  assign wait_context = control[27];
  assign start        = control[28];

  always_comb begin
    in_use_wide = 16'd0;
    feed_wide = 16'd0;
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      in_use_wide[slot] = in_use[slot];
      feed_wide[slot] = control_words[slot][25];
      next_set_select[slot] = (next_set == 4'(slot));
      next_clear_select[slot] = (next_clear == 4'(slot));
      entry_select[slot] = (start_entry == 4'(slot));
    end
  end

  // ---------------------------------------------------------------------------
  // Next context decision
  // ---------------------------------------------------------------------------

  // The late flags pass one mux and one select to the pointer, as every
  // other field comes early from the fetched control word.
  assign flag_vector = {15'd0, 1'b1, link_flags, element_flags};
  assign flag_value = flag_vector[flag_select];

  assign next_context = flag_value ? next_set : next_clear;
  assign next_select = flag_value ? next_set_select : next_clear_select;
  assign next_legal = flag_value ? in_use_wide[next_set] : in_use_wide[next_clear];

  assign program_change = start_command | halt_command;
  assign transition_error = running & ~next_legal & ~program_change;

  // ---------------------------------------------------------------------------
  // Fetch and execute registers
  // ---------------------------------------------------------------------------

  // commands drop chosen contexts
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      running <= 1'b0;
      in_use <= '0;
      fetch_context <= 4'd0;
      fetch_select <= '0;
    end else if (start_command) begin
      running <= 1'b1;
      in_use <= start_set;
      fetch_context <= start_entry;
      fetch_select <= entry_select;
    end else if (halt_command | transition_error) begin
      running <= 1'b0;
      in_use <= '0;
      fetch_select <= '0;
    end else if (running) begin
      fetch_context <= next_context;
      fetch_select <= next_select;
    end
  end

  // halted fetch reads zero
  assign fetch_mask = mask;

  // A halt on an illegal transition clears the execute registers too, so
  // the context already fetched never executes. The decision then sits on
  // their inputs, as on the pointer's.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      execute_valid <= 1'b0;
      execute_context <= 4'd0;
      execute_mask <= 12'd0;
      execute_feed <= 1'b0;
      execute_loop <= 1'b0;
      execute_start <= 1'b0;
      context_entry <= 1'b0;
    end else if (program_change | transition_error) begin
      execute_valid <= 1'b0;
      execute_mask <= 12'd0;
      execute_feed <= 1'b0;
      execute_loop <= 1'b0;
      execute_start <= 1'b0;
      context_entry <= context_entry_next;
    end else begin
      execute_valid <= running;
      execute_context <= fetch_context;
      execute_mask <= mask;
      execute_feed <= feed;
      execute_loop <= loop;
      execute_start <= start;
      context_entry <= context_entry_next;
    end
  end

  // Entry is also needed a cycle ahead, by the address registers of the
  // memory elements. It ignores commands and halts, after which the next
  // cycle executes nothing.
  assign context_entry_next = running & (~execute_valid | (fetch_context != execute_context));

  // ---------------------------------------------------------------------------
  // Feeds of the chosen contexts
  // ---------------------------------------------------------------------------

  // feeds of next two cycles
  always_comb begin
    if (start_command) begin
      execute_feed_next = 1'b0;
      fetch_feed_next = feed_wide[start_entry];
    end else if (halt_command | transition_error) begin
      execute_feed_next = 1'b0;
      fetch_feed_next = 1'b0;
    end else begin
      execute_feed_next = feed;
      fetch_feed_next = running & (flag_value ? feed_wide[next_set] : feed_wide[next_clear]);
    end
  end

  assign chosen_feeds_next = {1'b0, execute_feed_next} + {1'b0, fetch_feed_next};

  // ---------------------------------------------------------------------------
  // Busy status
  // ---------------------------------------------------------------------------

  // With no word anywhere, the next flags are out_free set, in_last_taken
  // from the link and every other flag clear.
  assign idle_flag = (flag_select == FLAG_OUT_FREE)
                   | (flag_select == FLAG_ALWAYS)
                   | ((flag_select == FLAG_LAST_TAKEN) & last_taken_next);
  assign idle_choice = idle_flag ? next_set : next_clear;

  assign running_next = start_command | (running & ~halt_command & ~transition_error);

  assign wait_idle_next = running
                        & ~program_change
                        & ~transition_error
                        & wait_context
                        & (next_context == fetch_context)
                        & (idle_choice == fetch_context);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= ~(traffic_idle_next & (~running_next | wait_idle_next));
    end
  end

endmodule
