// ============================================================================
// rlw_row_interp.sv : row blend and segment slopes from the mesh
// ============================================================================

module rlw_row_interp
  import rlw_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     mesh_clk,
  input  logic                     rst_n,

  input  logic                     panel_toggle,
  input  logic [15:0]              panel_rows,
  input  logic [15:0]              row_pitch,
  input  logic [15:0]              row_recip,
  input  logic [10:0]              col_pitch,
  input  logic [15:0]              col_recip,
  input  logic [5:0]               mesh_rows,

  output logic                     mesh_read_enable,
  output logic                     mesh_read_next,
  output logic [8:0]               mesh_read_address,
  input  logic [31:0]              mesh_read_data,
  input  logic                     mesh_read_valid,

  input  logic [1:0]               copy_count,
  output logic [1:0]               table_count,
  output logic                     offset_push,
  output logic [OFFSET_BITS-1:0]   offset_value,
  output logic                     slope_push,
  output logic [SLOPE_BITS-1:0]    slope_value,
  output logic                     column_push,
  output logic [COLUMN_X_BITS-1:0] column_value,

  input  logic                     mesh_clock_on,
  output logic                     mesh_wake_b
);

  localparam int STEP_BITS   = $clog2(2 * MESH_COLUMNS);
  localparam int COLUMN_BITS = $clog2(MESH_COLUMNS);

  // ---------------------------------------------------------------- panel start
  // Ungated, so that no flip of panel_toggle is missed while the mesh clock
  // stops. The setup waits for an edge that the mesh clock delivers. Two
  // starts close together give one setup with the later settings, which is
  // right since a panel with rows keeps the engine busy until it ends.
  logic panel_seen;
  logic panel_pending;
  logic panel_setup;
  logic busy;

  assign panel_setup = panel_pending & ~busy & mesh_clock_on;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      panel_seen    <= 1'b0;
      panel_pending <= 1'b0;
    end else begin
      panel_seen    <= panel_toggle;
      panel_pending <= (panel_pending & ~panel_setup) | (panel_toggle != panel_seen);
    end
  end

  // ---------------------------------------------------------------- panel and row state
  logic [15:0] rows_left;
  logic [15:0] row_step;
  logic [15:0] row_weight;
  logic [5:0]  mesh_row;
  logic [9:0]  base_node0;
  logic [9:0]  base_node1;
  logic        columns_pending;
  logic [5:0]  last_mesh_row;
  logic        start_table;
  logic        table_done;

  // MESH_ROWS of 0 acts as 1. ROW_PITCH of 0 acts as 65,536, which the
  // 16-bit compare with row_pitch - 1 gives by itself.
  assign last_mesh_row = (mesh_rows == 6'd0) ? 6'd0 : mesh_rows - 6'd1;
  assign start_table   = ~busy & ~panel_setup & (rows_left != 16'd0) & (table_count == copy_count);

  always_ff @(posedge mesh_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_left       <= '0;
      row_step        <= '0;
      row_weight      <= '0;
      mesh_row        <= '0;
      base_node0      <= '0;
      base_node1      <= '0;
      columns_pending <= 1'b0;
      busy            <= 1'b0;
      table_count     <= '0;
    end else begin
      if (panel_setup) begin
        rows_left       <= panel_rows;
        row_step        <= '0;
        row_weight      <= '0;
        mesh_row        <= '0;
        base_node0      <= '0;
        base_node1      <= (last_mesh_row == 6'd0) ? 10'd0 : 10'(MESH_COLUMNS);
        columns_pending <= 1'b1;
      end

      if (start_table) begin
        busy <= 1'b1;
      end

      // Step to the next panel row: k, w and the bracketing mesh rows.
      if (table_done) begin
        busy            <= 1'b0;
        table_count     <= table_count + 2'd1;
        rows_left       <= rows_left - 16'd1;
        columns_pending <= 1'b0;
        if (row_step == row_pitch - 16'd1) begin
          row_step   <= '0;
          row_weight <= '0;
          if (mesh_row != last_mesh_row) begin
            mesh_row   <= mesh_row + 6'd1;
            base_node0 <= base_node1;
            if (mesh_row + 6'd1 != last_mesh_row) begin
              base_node1 <= base_node1 + 10'(MESH_COLUMNS);
            end
          end
        end else begin
          row_step   <= row_step + 16'd1;
          row_weight <= row_weight + row_recip;
        end
      end
    end
  end

  // ---------------------------------------------------------------- mesh reads
  // Two reads a column, node (r0, c) then node (r1, c), one each cycle.
  logic                     read_active;
  logic [STEP_BITS-1:0]     read_step;
  logic [COLUMN_BITS-1:0]   read_column;
  logic                     read_second;
  logic [9:0]               read_node;
  logic [COLUMN_X_BITS-1:0] column_acc;

  assign read_column = read_step[STEP_BITS-1:1];
  assign read_second = read_step[0];
  assign read_node   = (read_second ? base_node1 : base_node0) + 10'(read_column);

  // Column positions X[1] to X[C-2] are pushed once a panel, during the
  // reads of its first table.
  assign column_push  = read_active & ~read_second & columns_pending
                      & (read_column != '0) & (read_column < COLUMN_BITS'(MESH_COLUMNS - 1));
  assign column_value = column_acc;

  assign mesh_read_next = read_active;

  // Return tags: second row, odd node, first column, last column.
  logic [2:0][3:0] tag;
  logic [2:0]      tag_valid;

  always_ff @(posedge mesh_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active       <= 1'b0;
      read_step         <= '0;
      column_acc        <= '0;
      mesh_read_enable  <= 1'b0;
      mesh_read_address <= '0;
      tag               <= '0;
      tag_valid         <= '0;
    end else begin
      if (start_table) begin
        read_active <= 1'b1;
        read_step   <= '0;
      end else if (read_active) begin
        read_step <= read_step + STEP_BITS'(1);
        if (read_step == STEP_BITS'(2 * MESH_COLUMNS - 1)) begin
          read_active <= 1'b0;
        end
      end

      if (panel_setup) begin
        column_acc <= '0;
      end else if (read_active & ~read_second & columns_pending) begin
        column_acc <= column_acc + COLUMN_X_BITS'(col_pitch);
      end

      mesh_read_enable  <= read_active;
      mesh_read_address <= read_node[9:1];
      tag[0]            <= {read_second, read_node[0], read_column == '0,
                            read_column == COLUMN_BITS'(MESH_COLUMNS - 1)};
      tag[2:1]          <= tag[1:0];
      tag_valid         <= {tag_valid[1:0], read_active};
    end
  end

  // ---------------------------------------------------------------- node pairs
  // The mesh store reads the SRAM at the edge after the read leaves here
  // and returns its data one edge later.
  logic        return_valid;
  logic        return_second;
  logic        return_odd;
  logic        return_first;
  logic        return_last;
  logic [15:0] return_node;
  logic [15:0] node0;
  logic [15:0] node1;
  logic        blend_ready;
  logic        blend_first;
  logic        blend_last;

  assign return_valid  = tag_valid[2];
  assign {return_second, return_odd, return_first, return_last} = tag[2];
  assign return_node   = return_odd ? mesh_read_data[31:16] : mesh_read_data[15:0];

  always_ff @(posedge mesh_clk or negedge rst_n) begin
    if (!rst_n) begin
      node0       <= '0;
      node1       <= '0;
      blend_ready <= 1'b0;
      blend_first <= 1'b0;
      blend_last  <= 1'b0;
    end else begin
      if (return_valid & ~return_second) begin
        node0 <= return_node;
      end
      if (return_valid & return_second) begin
        node1 <= return_node;
      end
      blend_ready <= return_valid & return_second;
      blend_first <= return_first;
      blend_last  <= return_last;
    end
  end

  // ---------------------------------------------------------------- multiply
  // One 17 x 16 product a cycle. Blends of column c and slopes of segment
  // c-1 alternate, since node pairs arrive every second cycle.
  //   blend: B[c] = N0 + floor((N1 - N0) * w / 2**16)
  //   slope: S[c] = floor((B[c+1] - B[c]) * COL_RECIP / 2**7)
  logic                   slope_ready;
  logic                   slope_last;
  logic [OFFSET_BITS-1:0] offset_current;
  logic [OFFSET_BITS-1:0] offset_previous;

  logic [16:0]            multiply_operand;
  logic [15:0]            multiply_factor;
  logic [15:0]            multiply_base;
  logic                   multiply_valid;
  logic                   multiply_blend;
  logic                   multiply_first;
  logic                   multiply_last;

  always_ff @(posedge mesh_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_operand <= '0;
      multiply_factor  <= '0;
      multiply_base    <= '0;
      multiply_valid   <= 1'b0;
      multiply_blend   <= 1'b0;
      multiply_first   <= 1'b0;
      multiply_last    <= 1'b0;
    end else begin
      multiply_valid <= blend_ready | slope_ready;
      multiply_blend <= blend_ready;
      multiply_first <= blend_first;
      if (blend_ready) begin
        multiply_operand <= {node1[15], node1} - {node0[15], node0};
        multiply_factor  <= row_weight;
        multiply_base    <= node0;
        multiply_last    <= blend_last;
      end else begin
        multiply_operand <= {offset_current[15], offset_current} - {offset_previous[15], offset_previous};
        multiply_factor  <= col_recip;
        multiply_base    <= '0;
        multiply_last    <= slope_last;
      end
    end
  end

  localparam int PRODUCT_ROWS = 16 / 2 + 3;

  logic [PRODUCT_ROWS-1:0][32:0] product_rows;
  logic [32:0]                   product_sum;

  rlw_booth_rows #(
    .MULTIPLICAND_BITS (17),
    .MULTIPLIER_BITS   (16),
    .PRODUCT_BITS      (33)
  ) u_product (
    .multiplicand (multiply_operand),
    .multiplier   (multiply_factor),
    .rows         (product_rows)
  );

  // The blend adds N0 * 2**16, so bits 31:16 are B and bits 32:7 are S.
  always_comb begin
    product_sum = {multiply_base[15], multiply_base, 16'd0};
    for (int row = 0; row < PRODUCT_ROWS; row++) begin
      product_sum = product_sum + product_rows[row];
    end
  end

  // ---------------------------------------------------------------- results
  logic [SLOPE_BITS-1:0]  result;
  logic                   result_valid;
  logic                   result_blend;
  logic                   result_first;
  logic                   result_last;

  always_ff @(posedge mesh_clk or negedge rst_n) begin
    if (!rst_n) begin
      result          <= '0;
      result_valid    <= 1'b0;
      result_blend    <= 1'b0;
      result_first    <= 1'b0;
      result_last     <= 1'b0;
      offset_current  <= '0;
      offset_previous <= '0;
      slope_ready     <= 1'b0;
      slope_last      <= 1'b0;
    end else begin
      result       <= product_sum[32:7];
      result_valid <= multiply_valid;
      result_blend <= multiply_blend;
      result_first <= multiply_first;
      result_last  <= multiply_last;

      if (result_valid & result_blend) begin
        offset_previous <= offset_current;
        offset_current  <= offset_value;
      end
      slope_ready <= result_valid & result_blend & ~result_first;
      slope_last  <= result_last;
    end
  end

  // B of the last column only feeds the last slope; it has no table entry.
  assign offset_value = result[24:9];
  assign offset_push  = result_valid & result_blend & ~result_last;
  assign slope_value  = result;
  assign slope_push   = result_valid & ~result_blend;
  assign table_done   = slope_push & result_last;

  // ---------------------------------------------------------------- wake
  logic fill_wake;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_wake <= 1'b0;
    end else begin
      fill_wake <= (rows_left != 16'd0) & (table_count == copy_count);
    end
  end

  assign mesh_wake_b = panel_pending | fill_wake | busy;

  // ---------------------------------------------------------------- checks
  assert property (@(posedge core_clk) disable iff (!rst_n)
                   mesh_read_valid == tag_valid[2])
    else $error("mesh read data does not return at the fixed latency");

  assert property (@(posedge core_clk) disable iff (!rst_n)
                   !(blend_ready && slope_ready))
    else $error("blend and slope meet at the multiplier");

  assert property (@(posedge core_clk) disable iff (!rst_n)
                   !(multiply_valid && multiply_blend) || product_sum[32] == product_sum[31])
    else $error("blended offset out of 16-bit range");

  assert property (@(posedge core_clk) disable iff (!rst_n)
                   !busy || mesh_clock_on || $past(start_table))
    else $error("mesh clock stops while a table is computed");

endmodule
