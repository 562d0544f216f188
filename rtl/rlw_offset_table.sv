// ============================================================================
// rlw_offset_table.sv : double-buffered row offset table
// ============================================================================

module rlw_offset_table
  import rlw_pkg::*;
(
  input  logic                                       core_clk,
  input  logic                                       mesh_clk,
  input  logic                                       lane_clk,
  input  logic                                       rst_n,

  input  logic                                       offset_push,
  input  logic [OFFSET_BITS-1:0]                     offset_value,
  input  logic                                       slope_push,
  input  logic [SLOPE_BITS-1:0]                      slope_value,
  input  logic                                       column_push,
  input  logic [COLUMN_X_BITS-1:0]                   column_value,
  input  logic [1:0]                                 table_count,

  input  logic                                       table_copy,
  output logic [1:0]                                 copy_count,

  input  logic                                       capture_valid,
  input  logic [1:0]                                 capture_row,

  output logic [SEGMENTS-1:0][OFFSET_BITS-1:0]       segment_offset,
  output logic [SEGMENTS-1:0][SLOPE_BITS-1:0]        segment_slope,
  output logic [SEGMENTS-1:1][COLUMN_X_BITS-1:0]     column_x
);

  // ---------------------------------------------------------------- next table
  // Filled by the interpolator in column order, shifting in at the top, so
  // entry 0 ends up holding column 0.
  logic [SEGMENTS-1:0][OFFSET_BITS-1:0] next_offset;
  logic [SEGMENTS-1:0][SLOPE_BITS-1:0]  next_slope;

  always_ff @(posedge mesh_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_offset <= '0;
      next_slope  <= '0;
    end else begin
      if (offset_push) begin
        next_offset <= {offset_value, next_offset[SEGMENTS-1:1]};
      end
      if (slope_push) begin
        next_slope <= {slope_value, next_slope[SEGMENTS-1:1]};
      end
    end
  end

  // ---------------------------------------------------------------- column positions
  // X[0] is always 0 and is not stored.
  always_ff @(posedge mesh_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_x <= '0;
    end else if (column_push) begin
      column_x <= {column_value, column_x[SEGMENTS-1:2]};
    end
  end

  // ---------------------------------------------------------------- active table
  // Copied from the next table in the lane region as the first word of a
  // row leaves the capture register. The word before it leaves the search
  // stage at the same edge, so each word selects from the table of its own
  // row.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_offset <= '0;
      segment_slope  <= '0;
      copy_count     <= '0;
    end else if (table_copy) begin
      segment_offset <= next_offset;
      segment_slope  <= next_slope;
      copy_count     <= copy_count + 2'd1;
    end
  end

  // ---------------------------------------------------------------- checks
  assert property (@(posedge core_clk) disable iff (!rst_n)
                   !table_copy || table_count == copy_count + 2'd1)
    else $error("table copied before the interpolator finished it");

  assert property (@(posedge core_clk) disable iff (!rst_n)
                   !$past(capture_valid) || $past(capture_row) == copy_count - 2'd1)
    else $error("word selects a table that is not the table of its row");

  assert property (@(posedge core_clk) disable iff (!rst_n)
                   !(offset_push || slope_push) || table_count == copy_count)
    else $error("interpolator writes the next table before it was copied");

endmodule
