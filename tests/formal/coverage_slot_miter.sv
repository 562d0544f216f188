// ============================================================================
// coverage_slot_miter.sv : slot 0 transition of the coverage merge
// ============================================================================

module coverage_slot_miter
  import rlw_pkg::*;
(
  input  logic                   lane_clk,
  input  logic                   rst_n,
  input  logic                   lane_clock_on,
  input  logic                   lane_word_valid,
  input  logic [ROW_ID_BITS-1:0] lane_word_row,
  input  logic                   lane_word_last,
  input  logic [3:0][X_BITS-1:0] lane_edge_x,
  input  logic [1:0]             lane_run_keep
);

  localparam int KEY_BITS   = X_BITS + 2;
  localparam int COUNT_BITS = 11;

  typedef logic [KEY_BITS-1:0] key_t;

  // ------------------------------------------------------------------ window
  // One order window feeds both merges, so only the merge differs.
  logic                   retired_valid;
  logic                   retired_entry;
  logic                   retired_extra;
  logic                   retired_mark;
  logic [3:0]             retired_edge_valid;
  logic [3:0]             retired_edge_end;
  logic [3:0][X_BITS-1:0] retired_edge_x;
  logic                   order_error_toggle;
  logic                   window_wake;

  rlw_sort_window u_window (
    .lane_clk           (lane_clk),
    .core_clk           (lane_clk),
    .rst_n              (rst_n),
    .lane_clock_on      (lane_clock_on),
    .lane_word_valid    (lane_word_valid),
    .lane_word_row      (lane_word_row),
    .lane_word_last     (lane_word_last),
    .lane_edge_x        (lane_edge_x),
    .lane_run_keep      (lane_run_keep),
    .retired_valid      (retired_valid),
    .retired_entry      (retired_entry),
    .retired_extra      (retired_extra),
    .retired_mark       (retired_mark),
    .retired_edge_valid (retired_edge_valid),
    .retired_edge_end   (retired_edge_end),
    .retired_edge_x     (retired_edge_x),
    .order_error_toggle (order_error_toggle),
    .window_wake        (window_wake)
  );

  // ------------------------------------------------------------------ copies
  typedef struct packed {
    logic                     slot_write;
    logic                     slot_mark;
    logic [3:0]               slot_mask;
    logic [3:0][X_BITS-2:0]   slot_x;
    logic [CREDIT_BITS-1:0]   credit_count_lane;
    logic                     buffer_word_valid;
    logic                     lane_wake_a;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;

  rlw_coverage_merge u_gold (
    .lane_clk           (lane_clk),
    .core_clk           (lane_clk),
    .rst_n              (rst_n),
    .lane_clock_on      (lane_clock_on),
    .retired_valid      (retired_valid),
    .retired_entry      (retired_entry),
    .retired_extra      (retired_extra),
    .retired_mark       (retired_mark),
    .retired_edge_valid (retired_edge_valid),
    .retired_edge_end   (retired_edge_end),
    .retired_edge_x     (retired_edge_x),
    .window_wake        (window_wake),
    .slot_write         (gold.slot_write),
    .slot_mark          (gold.slot_mark),
    .slot_mask          (gold.slot_mask),
    .slot_x             (gold.slot_x),
    .credit_count_lane  (gold.credit_count_lane),
    .buffer_word_valid  (gold.buffer_word_valid),
    .lane_wake_a        (gold.lane_wake_a)
  );

  rlw_coverage_merge_mutant u_mutant (
    .lane_clk           (lane_clk),
    .core_clk           (lane_clk),
    .rst_n              (rst_n),
    .lane_clock_on      (lane_clock_on),
    .retired_valid      (retired_valid),
    .retired_entry      (retired_entry),
    .retired_extra      (retired_extra),
    .retired_mark       (retired_mark),
    .retired_edge_valid (retired_edge_valid),
    .retired_edge_end   (retired_edge_end),
    .retired_edge_x     (retired_edge_x),
    .window_wake        (window_wake),
    .slot_write         (mutant.slot_write),
    .slot_mark          (mutant.slot_mark),
    .slot_mask          (mutant.slot_mask),
    .slot_x             (mutant.slot_x),
    .credit_count_lane  (mutant.credit_count_lane),
    .buffer_word_valid  (mutant.buffer_word_valid),
    .lane_wake_a        (mutant.lane_wake_a)
  );

  typedef struct packed {
    logic [COUNT_BITS-1:0]    coverage;
    logic                     count_valid;
    logic                     count_entry;
    logic                     count_extra;
    logic                     count_mark;
    logic [3:0]               count_edge_valid;
    logic [3:0]               count_edge_end;
    logic [3:0][X_BITS-1:0]   count_edge_x;
    logic [COUNT_BITS-1:0]    count_before;
    logic                     slot_entry;
  } state_t;

  state_t gold_state;
  state_t mutant_state;

  `define RLW_STATE(side, merge) \
    assign side.coverage         = merge.coverage; \
    assign side.count_valid      = merge.count_valid; \
    assign side.count_entry      = merge.count_entry; \
    assign side.count_extra      = merge.count_extra; \
    assign side.count_mark       = merge.count_mark; \
    assign side.count_edge_valid = merge.count_edge_valid; \
    assign side.count_edge_end   = merge.count_edge_end; \
    assign side.count_edge_x     = merge.count_edge_x; \
    assign side.count_before     = merge.count_before; \
    assign side.slot_entry       = merge.slot_entry;

  `RLW_STATE(gold_state, u_gold)
  `RLW_STATE(mutant_state, u_mutant)

  // ------------------------------------------------------------------ key sums
  function automatic int starts(key_t [3:0] keys);
    int count;
    count = 0;
    for (int slot = 0; slot < 4; slot++) begin
      count += int'(keys[slot][KEY_BITS-1] & ~keys[slot][0]);
    end
    return count;
  endfunction

  function automatic int ends(key_t [3:0] keys);
    int count;
    count = 0;
    for (int slot = 0; slot < 4; slot++) begin
      count += int'(keys[slot][KEY_BITS-1] & keys[slot][0]);
    end
    return count;
  endfunction

  function automatic bit ascending(key_t [3:0] keys);
    return (keys[0] <= keys[1]) && (keys[1] <= keys[2]) && (keys[2] <= keys[3]);
  endfunction

  // The count never drops below zero when the keys are taken in slot order
  // from the given level.
  function automatic bit balanced(int level, key_t [3:0] keys);
    bit ok;
    ok = level >= 0;
    for (int slot = 0; slot < 4; slot++) begin
      if (keys[slot][KEY_BITS-1]) begin
        level += keys[slot][0] ? -1 : 1;
      end
      ok &= level >= 0;
    end
    return ok;
  endfunction

  function automatic key_t [3:0] group_keys(logic [3:0] valid, logic [3:0] edge_end);
    key_t [3:0] keys;
    for (int slot = 0; slot < 4; slot++) begin
      keys[slot] = {valid[slot], X_BITS'(0), edge_end[slot]};
    end
    return keys;
  endfunction

  key_t [3:0] presort_keys;
  key_t [3:0] window_keys;
  key_t [3:0] retired_keys;
  key_t [3:0] counted_keys;
  int         coverage;
  int         count_before;
  int         retired_level;
  int         window_level;

  assign presort_keys  = u_window.presort_key;
  assign window_keys   = u_window.window_key;
  assign retired_keys  = u_window.retired_key;
  assign counted_keys  = group_keys(u_gold.count_edge_valid, u_gold.count_edge_end);
  assign coverage      = int'(u_gold.coverage);
  assign count_before  = int'(u_gold.count_before);
  assign retired_level = coverage + (retired_valid ? starts(retired_keys) - ends(retired_keys) : 0);
  assign window_level  = (retired_valid && retired_mark) ? 0 : retired_level;

  // ------------------------------------------------------------------ row length
  // Words of the row held in the window, and of the row being flushed.
  logic [9:0] window_words;
  logic [9:0] flushed_words;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_words  <= '0;
      flushed_words <= '0;
    end else if (u_window.flush_pending) begin
      window_words  <= 10'(u_window.presort_valid);
      flushed_words <= window_words;
    end else if (u_window.presort_valid) begin
      window_words  <= window_words + 10'd1;
    end
  end

  // A row has at most 512 beats (interface, section 3.2), and every beat
  // reaches the window as one word.
  (* keep *) logic row_length;

  assign row_length = window_words <= 10'd512;

  // ------------------------------------------------------------------ start
  // The first step lasts until a free clock first rises. The solver may end
  // it at once, so every run from the start below is covered.
  logic start_clock;
  logic first_step = 1'b1;

  always_ff @(posedge start_clock) begin
    first_step <= 1'b0;
  end

  (* keep *) logic start_in_reset;

  assign start_in_reset = !first_step || !rst_n;

  // ------------------------------------------------------------------ checks
  (* keep *) logic outputs_equal;
  (* keep *) logic state_equal;
  (* keep *) logic window_order;
  (* keep *) logic window_even;
  (* keep *) logic count_balanced;
  (* keep *) logic count_bounded;

  assign outputs_equal = gold == mutant;
  assign state_equal   = gold_state == mutant_state;

  assign window_order = ascending(presort_keys) && ascending(window_keys) && ascending(retired_keys)
                     && (starts(presort_keys) == ends(presort_keys))
                     && balanced(0, presort_keys);

  assign window_even = !u_gold.coverage[0] && !u_gold.count_before[0]
                    && (((starts(window_keys) + ends(window_keys)) % 2) == 0)
                    && (((starts(retired_keys) + ends(retired_keys)) % 2) == 0)
                    && (((starts(counted_keys) + ends(counted_keys)) % 2) == 0);

  assign count_balanced = balanced(count_before, counted_keys)
                       && (!retired_valid || balanced(coverage, retired_keys))
                       && balanced(window_level, window_keys)
                       && (u_gold.coverage == (u_gold.count_mark ? COUNT_BITS'(0)
                                               : COUNT_BITS'(count_before + starts(counted_keys)
                                                             - ends(counted_keys))));

  assign count_bounded = ((retired_valid && retired_mark)
                          ? ((coverage + starts(retired_keys) <= 2 * int'(flushed_words))
                             && (starts(window_keys) <= 2 * int'(window_words)))
                          : (coverage + (retired_valid ? starts(retired_keys) : 0) + starts(window_keys)
                             <= 2 * int'(window_words)))
                      && (count_before + starts(counted_keys) <= 1024)
                      && (flushed_words <= 10'd512);

endmodule
