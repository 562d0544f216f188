// ============================================================================
// rlw_edge_lane.sv : segment search, offset interpolation, edge move
// ============================================================================

module rlw_edge_lane
  import rlw_pkg::*;
#(
  // Lane 0 also carries the word control: valid, row, row-end mark and run
  // keep bits, its lane wake and the pipeline checks.
  parameter bit WORD_CONTROL = 1'b0
) (
  input  logic                                   core_clk,
  input  logic                                   lane_clk,
  input  logic                                   rst_n,

  input  logic [X_BITS-1:0]                      edge_in,
  input  logic [SEGMENTS-1:1][COLUMN_X_BITS-1:0] column_x,
  input  logic [SEGMENTS-1:0][OFFSET_BITS-1:0]   segment_offset,
  input  logic [SEGMENTS-1:0][SLOPE_BITS-1:0]    segment_slope,
  input  logic [10:0]                            col_pitch,
  output logic [X_BITS-1:0]                      edge_out,

  input  logic                                   word_valid,
  input  logic [1:0]                             word_row,
  input  logic                                   word_last,
  input  logic [1:0]                             word_keep,
  output logic                                   lane_word_valid,
  output logic [1:0]                             lane_word_row,
  output logic                                   lane_word_last,
  output logic [1:0]                             lane_run_keep,

  input  logic                                   lane_feed_wake,
  input  logic                                   lane_clock_on,
  output logic                                   lane_wake_b
);

  localparam int SEGMENT_BITS = $clog2(SEGMENTS);
  localparam int SUM_BITS     = 43;
  localparam int PRODUCT_ROWS = X_BITS / 2 + 3;

  // ---------------------------------------------------------------- E1 segment search
  // X[c] = c * COL_PITCH rises with c, so the compares form a thermometer
  // and exactly one segment is hit: the last c with X[c] <= x. The stage
  // holds only the wire from the capture register and the compares.
  logic [SEGMENTS-1:0] above;
  logic [SEGMENTS-1:0] hit;

  always_comb begin
    above[0] = 1'b1;
    for (int column = 1; column < SEGMENTS; column++) begin
      above[column] = COLUMN_X_BITS'(edge_in) >= column_x[column];
    end
    hit = above & ~{1'b0, above[SEGMENTS-1:1]};
  end

  logic [X_BITS-1:0]   edge_e1;
  logic [SEGMENTS-1:0] hit_e1;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_e1 <= '0;
      hit_e1  <= '0;
    end else begin
      edge_e1 <= edge_in;
      hit_e1  <= hit;
    end
  end

  // ---------------------------------------------------------------- E2 select and distance
  // X[s] is formed again from s and the pitch, which is cheaper than a
  // third select. It never exceeds x, so 16 bits hold it.
  logic [SEGMENT_BITS-1:0] segment;
  logic [OFFSET_BITS-1:0]  offset_select;
  logic [SLOPE_BITS-1:0]   slope_select;
  logic [X_BITS-1:0]       column_e1;

  always_comb begin
    segment       = '0;
    offset_select = '0;
    slope_select  = '0;
    for (int column = 0; column < SEGMENTS; column++) begin
      segment       = segment | ({SEGMENT_BITS{hit_e1[column]}} & SEGMENT_BITS'(column));
      offset_select = offset_select | ({OFFSET_BITS{hit_e1[column]}} & segment_offset[column]);
      slope_select  = slope_select | ({SLOPE_BITS{hit_e1[column]}} & segment_slope[column]);
    end
  end

  assign column_e1 = X_BITS'(segment * col_pitch);

  logic [X_BITS-1:0]      edge_e2;
  logic [X_BITS-1:0]      distance_e2;
  logic [OFFSET_BITS-1:0] offset_e2;
  logic [SLOPE_BITS-1:0]  slope_e2;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_e2     <= '0;
      distance_e2 <= '0;
      offset_e2   <= '0;
      slope_e2    <= '0;
    end else begin
      edge_e2     <= edge_e1;
      distance_e2 <= edge_e1 - column_e1;
      offset_e2   <= offset_select;
      slope_e2    <= slope_select;
    end
  end

  // ---------------------------------------------------------------- E3 slope multiply
  // x' = x + floor((O + 4) / 8) with O = B + floor(S * d / 512) equals
  // floor((S * d + 512 * (B + 4) + 4096 * x) / 4096), so one sum of the
  // Booth rows and three addends gives the moved edge in bits 42:12.
  localparam logic [SUM_BITS-1:0] ROUNDING = SUM_BITS'(4 * 512) - SUM_BITS'(32768 * 512);

  logic [PRODUCT_ROWS-1:0][SUM_BITS-1:0] product_rows;
  logic [SUM_BITS-1:0]                   moved_sum;
  logic [SUM_BITS-13:0]                  moved_e3;

  rlw_booth_rows #(
    .MULTIPLICAND_BITS (SLOPE_BITS),
    .MULTIPLIER_BITS   (X_BITS),
    .PRODUCT_BITS      (SUM_BITS)
  ) u_product (
    .multiplicand (slope_e2),
    .multiplier   (distance_e2),
    .rows         (product_rows)
  );

  // The offset enters with its sign bit inverted, 2**15 too high, and
  // ROUNDING takes that back out with the +4.
  always_comb begin
    moved_sum = ROUNDING
              + (SUM_BITS'({~offset_e2[OFFSET_BITS-1], offset_e2[OFFSET_BITS-2:0]}) << 9)
              + (SUM_BITS'(edge_e2) << 12);
    for (int row = 0; row < PRODUCT_ROWS; row++) begin
      moved_sum = moved_sum + product_rows[row];
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      moved_e3 <= '0;
    end else begin
      moved_e3 <= moved_sum[SUM_BITS-1:12];
    end
  end

  // ---------------------------------------------------------------- E4 clamp
  logic too_low;
  logic too_high;

  assign too_low  = moved_e3[SUM_BITS-13];
  assign too_high = moved_e3[SUM_BITS-14:0] > (SUM_BITS-13)'(ROW_PIXELS);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_out <= '0;
    end else if (too_low) begin
      edge_out <= '0;
    end else if (too_high) begin
      edge_out <= X_BITS'(ROW_PIXELS);
    end else begin
      edge_out <= moved_e3[X_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------- word control
  if (WORD_CONTROL) begin : g_control
    logic [4:1]      valid_stage;
    logic [4:1][1:0] row_stage;
    logic [4:1]      last_stage;
    logic [4:1][1:0] keep_stage;

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_stage <= '0;
        row_stage   <= '0;
        last_stage  <= '0;
        keep_stage  <= '0;
      end else begin
        valid_stage <= {valid_stage[3:1], word_valid};
        row_stage   <= {row_stage[3:1], word_row};
        last_stage  <= {last_stage[3:1], word_last};
        keep_stage  <= {keep_stage[3:1], word_keep};
      end
    end

    assign lane_word_valid = valid_stage[4];
    assign lane_word_row   = row_stage[4];
    assign lane_word_last  = last_stage[4];
    assign lane_run_keep   = keep_stage[4];

    // The lane clock must deliver every edge while a word is on its way,
    // including the edge after E4 that moves it into the presort.
    assign lane_wake_b = lane_feed_wake | (|valid_stage);

    assert property (@(posedge core_clk) disable iff (!rst_n)
                     !(word_valid || (|valid_stage)) || lane_clock_on)
      else $error("valid word reaches the lanes while their clock stops");

    // A reset inside the last four cycles clears the word on its way.
    assert property (@(posedge core_clk) disable iff (!rst_n)
                     !($past(word_valid, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1))
                     || lane_word_valid)
      else $error("captured word does not leave the lanes four cycles later");

    assert property (@(posedge core_clk) disable iff (!rst_n)
                     !lane_word_valid || $past(word_valid, 4))
      else $error("lane output is not four cycles after the capture register");

    assert property (@(posedge core_clk) disable iff (!rst_n)
                     !lane_word_valid || (lane_word_row == $past(word_row, 4)
                                          && lane_word_last == $past(word_last, 4)))
      else $error("lane word control does not follow its word");

    assert property (@(posedge core_clk) disable iff (!rst_n)
                     !word_valid || (hit != '0 && (hit & (hit - 1'b1)) == '0))
      else $error("segment search does not hit exactly one segment");
  end else begin : g_no_control
    assign lane_word_valid = 1'b0;
    assign lane_word_row   = '0;
    assign lane_word_last  = 1'b0;
    assign lane_run_keep   = '0;
    assign lane_wake_b     = 1'b0;
  end

endmodule
