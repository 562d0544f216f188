// ============================================================================
// rlw_engine.sv : run-length warp engine top level
// ============================================================================

module rlw_engine
  import rlw_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // stream, core_clk
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // pixel port, pix_clk
  output logic [63:0] pix_data,
  output logic        pix_valid,
  output logic        pix_row_start,
  input  logic        pix_ready,

  // AHB-Lite, hclk
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // The chains are stitched after placement, which rewires these ports.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets and clocks
  // ==========================================================================
  logic core_sync_rst_n;
  logic pix_sync_rst_n;
  logic h_rst_n;
  logic core_pix_rst_n;
  logic core_h_rst_n;
  logic pix_core_rst_n;
  logic h_core_rst_n;
  logic h_pix_rst_n;

  rlw_reset_sync u_reset_sync (
    .core_clk        (core_clk),
    .pix_clk         (pix_clk),
    .hclk            (hclk),
    .core_rst_n      (core_rst_n),
    .pix_rst_n       (pix_rst_n),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .core_sync_rst_n (core_sync_rst_n),
    .pix_sync_rst_n  (pix_sync_rst_n),
    .h_rst_n         (h_rst_n),
    .core_pix_rst_n  (core_pix_rst_n),
    .core_h_rst_n    (core_h_rst_n),
    .pix_core_rst_n  (pix_core_rst_n),
    .h_core_rst_n    (h_core_rst_n),
    .h_pix_rst_n     (h_pix_rst_n)
  );

  logic queue_clk;
  logic mesh_clk;
  logic lane_clk;
  logic raster_clk;
  logic queue_clock_on;
  logic mesh_clock_on;
  logic lane_clock_on;
  logic raster_clock_on;
  logic queue_wake_b;
  logic mesh_wake_b;
  logic mesh_wake_c;
  logic lane_wake_b;
  logic lane_wake_a;
  logic raster_wake_a;

  rlw_clock_control u_clock_control (
    .core_clk        (core_clk),
    .core_rst_n      (core_sync_rst_n),
    .scan_en         (scan_en),
    .queue_wake_b    (queue_wake_b),
    .mesh_wake_b     (mesh_wake_b),
    .mesh_wake_c     (mesh_wake_c),
    .lane_wake_b     (lane_wake_b),
    .lane_wake_a     (lane_wake_a),
    .raster_wake_a   (raster_wake_a),
    .queue_clk       (queue_clk),
    .mesh_clk        (mesh_clk),
    .lane_clk        (lane_clk),
    .raster_clk      (raster_clk),
    .queue_clock_on  (queue_clock_on),
    .mesh_clock_on   (mesh_clock_on),
    .lane_clock_on   (lane_clock_on),
    .raster_clock_on (raster_clock_on)
  );

  // ==========================================================================
  // Stream input and row queues
  // ==========================================================================
  logic [1:0]             queue_drained;
  logic [1:0]             queue_filled;
  logic [1:0][8:0]        queue_last_address;
  logic [1:0]             queue_write_enable;
  logic [1:0][8:0]        queue_write_address;
  logic [63:0]            queue_write_data;
  logic                   stream_wake;

  rlw_stream_in u_stream_in (
    .core_clk           (core_clk),
    .queue_clk          (queue_clk),
    .rst_n              (core_sync_rst_n),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .queue_drained      (queue_drained),
    .queue_filled       (queue_filled),
    .queue_last_address (queue_last_address),
    .write_enable       (queue_write_enable),
    .write_address      (queue_write_address),
    .write_data         (queue_write_data),
    .queue_clock_on     (queue_clock_on),
    .stream_wake        (stream_wake)
  );

  logic [1:0]             table_count;
  logic [1:0]             copy_count;
  logic [CREDIT_BITS-1:0] credit_count_lane;
  logic [CREDIT_BITS-1:0] credit_count_raster;
  logic                   capture_valid;
  logic [1:0]             capture_row;
  logic                   capture_last;
  logic [63:0]            capture_word;
  logic [1:0]             capture_keep;
  logic                   table_copy;
  logic                   lane_feed_wake;

  rlw_row_queue u_row_queue (
    .core_clk            (core_clk),
    .queue_clk           (queue_clk),
    .rst_n               (core_sync_rst_n),
    .write_enable        (queue_write_enable),
    .write_address       (queue_write_address),
    .write_data          (queue_write_data),
    .queue_filled        (queue_filled),
    .queue_last_address  (queue_last_address),
    .queue_drained       (queue_drained),
    .table_count         (table_count),
    .credit_count_lane   (credit_count_lane),
    .credit_count_raster (credit_count_raster),
    .capture_valid       (capture_valid),
    .capture_row         (capture_row),
    .capture_last        (capture_last),
    .capture_word        (capture_word),
    .capture_keep        (capture_keep),
    .table_copy          (table_copy),
    .stream_wake         (stream_wake),
    .queue_clock_on      (queue_clock_on),
    .lane_clock_on       (lane_clock_on),
    .queue_wake_b        (queue_wake_b),
    .lane_feed_wake      (lane_feed_wake)
  );

  // ==========================================================================
  // AHB slave, mesh store and row tables
  // ==========================================================================
  logic        request_toggle;
  logic        request_mesh;
  logic        request_write;
  logic [8:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_lanes;
  logic [15:0] panel_rows_reg;
  logic [15:0] row_pitch_reg;
  logic [15:0] row_recip_reg;
  logic [10:0] col_pitch_reg;
  logic [15:0] col_recip_reg;
  logic [5:0]  mesh_rows_reg;
  logic        busy_echo;
  logic        ack_toggle;
  logic [31:0] ack_data;
  logic        panel_busy;
  logic [1:0]  order_error_gray;
  logic [15:0] underrun_gray;

  rlw_ahb_regs u_ahb_regs (
    .hclk             (hclk),
    .h_rst_n          (h_rst_n),
    .h_core_rst_n     (h_core_rst_n),
    .h_pix_rst_n      (h_pix_rst_n),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq),
    .request_toggle   (request_toggle),
    .request_mesh     (request_mesh),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_lanes    (request_lanes),
    .panel_rows_reg   (panel_rows_reg),
    .row_pitch_reg    (row_pitch_reg),
    .row_recip_reg    (row_recip_reg),
    .col_pitch_reg    (col_pitch_reg),
    .col_recip_reg    (col_recip_reg),
    .mesh_rows_reg    (mesh_rows_reg),
    .busy_echo        (busy_echo),
    .ack_toggle       (ack_toggle),
    .ack_data         (ack_data),
    .busy             (panel_busy),
    .order_error_gray (order_error_gray),
    .underrun_gray    (underrun_gray)
  );

  logic                     mesh_read_enable;
  logic                     mesh_read_next;
  logic [8:0]               mesh_read_address;
  logic [31:0]              mesh_read_data;
  logic                     mesh_read_valid;
  logic                     panel_toggle;
  logic [15:0]              panel_rows;
  logic [15:0]              row_pitch;
  logic [15:0]              row_recip;
  logic [10:0]              col_pitch;
  logic [15:0]              col_recip;
  logic [5:0]               mesh_rows;
  logic                     row_done_toggle;
  logic                     order_error_toggle;

  rlw_mesh_store u_mesh_store (
    .core_clk           (core_clk),
    .mesh_clk           (mesh_clk),
    .core_rst_n         (core_sync_rst_n),
    .core_h_rst_n       (core_h_rst_n),
    .request_toggle     (request_toggle),
    .request_mesh       (request_mesh),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_lanes      (request_lanes),
    .panel_rows_reg     (panel_rows_reg),
    .row_pitch_reg      (row_pitch_reg),
    .row_recip_reg      (row_recip_reg),
    .col_pitch_reg      (col_pitch_reg),
    .col_recip_reg      (col_recip_reg),
    .mesh_rows_reg      (mesh_rows_reg),
    .busy_echo          (busy_echo),
    .ack_toggle         (ack_toggle),
    .ack_data           (ack_data),
    .busy               (panel_busy),
    .order_error_gray   (order_error_gray),
    .mesh_read_enable   (mesh_read_enable),
    .mesh_read_next     (mesh_read_next),
    .mesh_read_address  (mesh_read_address),
    .mesh_read_data     (mesh_read_data),
    .mesh_read_valid    (mesh_read_valid),
    .panel_toggle       (panel_toggle),
    .panel_rows         (panel_rows),
    .row_pitch          (row_pitch),
    .row_recip          (row_recip),
    .col_pitch          (col_pitch),
    .col_recip          (col_recip),
    .mesh_rows          (mesh_rows),
    .row_done_toggle    (row_done_toggle),
    .order_error_toggle (order_error_toggle),
    .mesh_clock_on      (mesh_clock_on),
    .mesh_wake_c        (mesh_wake_c)
  );

  logic                     offset_push;
  logic [OFFSET_BITS-1:0]   offset_value;
  logic                     slope_push;
  logic [SLOPE_BITS-1:0]    slope_value;
  logic                     column_push;
  logic [COLUMN_X_BITS-1:0] column_value;

  rlw_row_interp u_row_interp (
    .core_clk          (core_clk),
    .mesh_clk          (mesh_clk),
    .rst_n             (core_sync_rst_n),
    .panel_toggle      (panel_toggle),
    .panel_rows        (panel_rows),
    .row_pitch         (row_pitch),
    .row_recip         (row_recip),
    .col_pitch         (col_pitch),
    .col_recip         (col_recip),
    .mesh_rows         (mesh_rows),
    .mesh_read_enable  (mesh_read_enable),
    .mesh_read_next    (mesh_read_next),
    .mesh_read_address (mesh_read_address),
    .mesh_read_data    (mesh_read_data),
    .mesh_read_valid   (mesh_read_valid),
    .copy_count        (copy_count),
    .table_count       (table_count),
    .offset_push       (offset_push),
    .offset_value      (offset_value),
    .slope_push        (slope_push),
    .slope_value       (slope_value),
    .column_push       (column_push),
    .column_value      (column_value),
    .mesh_clock_on     (mesh_clock_on),
    .mesh_wake_b       (mesh_wake_b)
  );

  logic [SEGMENTS-1:0][OFFSET_BITS-1:0]   segment_offset;
  logic [SEGMENTS-1:0][SLOPE_BITS-1:0]    segment_slope;
  logic [SEGMENTS-1:1][COLUMN_X_BITS-1:0] column_x;

  rlw_offset_table u_offset_table (
    .core_clk       (core_clk),
    .mesh_clk       (mesh_clk),
    .lane_clk       (lane_clk),
    .rst_n          (core_sync_rst_n),
    .offset_push    (offset_push),
    .offset_value   (offset_value),
    .slope_push     (slope_push),
    .slope_value    (slope_value),
    .column_push    (column_push),
    .column_value   (column_value),
    .table_count    (table_count),
    .table_copy     (table_copy),
    .copy_count     (copy_count),
    .capture_valid  (capture_valid),
    .capture_row    (capture_row),
    .segment_offset (segment_offset),
    .segment_slope  (segment_slope),
    .column_x       (column_x)
  );

  // ==========================================================================
  // Edge lanes
  // ==========================================================================
  logic [3:0][X_BITS-1:0] lane_edge_x;
  logic                   lane_word_valid;
  logic [1:0]             lane_word_row;
  logic                   lane_word_last;
  logic [1:0]             lane_run_keep;

  // Lane 0 carries the word control, so lanes 1 to 3 leave it open.
  rlw_edge_lane #(
    .WORD_CONTROL (1'b1)
  ) u_edge_lane0 (
    .core_clk        (core_clk),
    .lane_clk        (lane_clk),
    .rst_n           (core_sync_rst_n),
    .edge_in         (capture_word[15:0]),
    .column_x        (column_x),
    .segment_offset  (segment_offset),
    .segment_slope   (segment_slope),
    .col_pitch       (col_pitch),
    .edge_out        (lane_edge_x[0]),
    .word_valid      (capture_valid),
    .word_row        (capture_row),
    .word_last       (capture_last),
    .word_keep       (capture_keep),
    .lane_word_valid (lane_word_valid),
    .lane_word_row   (lane_word_row),
    .lane_word_last  (lane_word_last),
    .lane_run_keep   (lane_run_keep),
    .lane_feed_wake  (lane_feed_wake),
    .lane_clock_on   (lane_clock_on),
    .lane_wake_b     (lane_wake_b)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  rlw_edge_lane u_edge_lane1 (
    .core_clk        (core_clk),
    .lane_clk        (lane_clk),
    .rst_n           (core_sync_rst_n),
    .edge_in         (capture_word[31:16]),
    .column_x        (column_x),
    .segment_offset  (segment_offset),
    .segment_slope   (segment_slope),
    .col_pitch       (col_pitch),
    .edge_out        (lane_edge_x[1]),
    .word_valid      (capture_valid),
    .word_row        (capture_row),
    .word_last       (capture_last),
    .word_keep       (capture_keep),
    .lane_word_valid (),
    .lane_word_row   (),
    .lane_word_last  (),
    .lane_run_keep   (),
    .lane_feed_wake  (lane_feed_wake),
    .lane_clock_on   (lane_clock_on),
    .lane_wake_b     ()
  );

  rlw_edge_lane u_edge_lane2 (
    .core_clk        (core_clk),
    .lane_clk        (lane_clk),
    .rst_n           (core_sync_rst_n),
    .edge_in         (capture_word[47:32]),
    .column_x        (column_x),
    .segment_offset  (segment_offset),
    .segment_slope   (segment_slope),
    .col_pitch       (col_pitch),
    .edge_out        (lane_edge_x[2]),
    .word_valid      (capture_valid),
    .word_row        (capture_row),
    .word_last       (capture_last),
    .word_keep       (capture_keep),
    .lane_word_valid (),
    .lane_word_row   (),
    .lane_word_last  (),
    .lane_run_keep   (),
    .lane_feed_wake  (lane_feed_wake),
    .lane_clock_on   (lane_clock_on),
    .lane_wake_b     ()
  );

  rlw_edge_lane u_edge_lane3 (
    .core_clk        (core_clk),
    .lane_clk        (lane_clk),
    .rst_n           (core_sync_rst_n),
    .edge_in         (capture_word[63:48]),
    .column_x        (column_x),
    .segment_offset  (segment_offset),
    .segment_slope   (segment_slope),
    .col_pitch       (col_pitch),
    .edge_out        (lane_edge_x[3]),
    .word_valid      (capture_valid),
    .word_row        (capture_row),
    .word_last       (capture_last),
    .word_keep       (capture_keep),
    .lane_word_valid (),
    .lane_word_row   (),
    .lane_word_last  (),
    .lane_run_keep   (),
    .lane_feed_wake  (lane_feed_wake),
    .lane_clock_on   (lane_clock_on),
    .lane_wake_b     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Sort window, coverage merge and rasterizer
  // ==========================================================================
  logic                   retired_valid;
  logic                   retired_entry;
  logic                   retired_extra;
  logic                   retired_mark;
  logic [3:0]             retired_edge_valid;
  logic [3:0]             retired_edge_end;
  logic [3:0][X_BITS-1:0] retired_edge_x;
  logic                   window_wake;

  rlw_sort_window u_sort_window (
    .lane_clk           (lane_clk),
    .core_clk           (core_clk),
    .rst_n              (core_sync_rst_n),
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

  logic                   slot_write;
  logic                   slot_mark;
  logic [3:0]             slot_mask;
  logic [3:0][X_BITS-2:0] slot_x;
  logic                   buffer_word_valid;

  rlw_coverage_merge u_coverage_merge (
    .lane_clk           (lane_clk),
    .core_clk           (core_clk),
    .rst_n              (core_sync_rst_n),
    .lane_clock_on      (lane_clock_on),
    .retired_valid      (retired_valid),
    .retired_entry      (retired_entry),
    .retired_extra      (retired_extra),
    .retired_mark       (retired_mark),
    .retired_edge_valid (retired_edge_valid),
    .retired_edge_end   (retired_edge_end),
    .retired_edge_x     (retired_edge_x),
    .window_wake        (window_wake),
    .slot_write         (slot_write),
    .slot_mark          (slot_mark),
    .slot_mask          (slot_mask),
    .slot_x             (slot_x),
    .credit_count_lane  (credit_count_lane),
    .buffer_word_valid  (buffer_word_valid),
    .lane_wake_a        (lane_wake_a)
  );

  logic        fifo_room;
  logic        fifo_write_valid;
  logic        fifo_write_first;
  logic [63:0] fifo_write_data;

  rlw_rasterizer u_rasterizer (
    .lane_clk            (lane_clk),
    .raster_clk          (raster_clk),
    .core_clk            (core_clk),
    .rst_n               (core_sync_rst_n),
    .raster_clock_on     (raster_clock_on),
    .slot_write          (slot_write),
    .slot_mark           (slot_mark),
    .slot_mask           (slot_mask),
    .slot_x              (slot_x),
    .fifo_room           (fifo_room),
    .fifo_write_valid    (fifo_write_valid),
    .fifo_write_first    (fifo_write_first),
    .fifo_write_data     (fifo_write_data),
    .credit_count_raster (credit_count_raster),
    .row_done_toggle     (row_done_toggle),
    .raster_wake_a       (raster_wake_a)
  );

  // ==========================================================================
  // Pixel FIFO and pixel port
  // ==========================================================================
  rlw_pixel_fifo u_pixel_fifo (
    .raster_clk     (raster_clk),
    .core_clk       (core_clk),
    .pix_clk        (pix_clk),
    .core_rst_n     (core_sync_rst_n),
    .core_pix_rst_n (core_pix_rst_n),
    .pix_rst_n      (pix_sync_rst_n),
    .pix_core_rst_n (pix_core_rst_n),
    .write_valid    (fifo_write_valid),
    .write_first    (fifo_write_first),
    .write_data     (fifo_write_data),
    .fifo_room      (fifo_room),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_row_start  (pix_row_start),
    .pix_ready      (pix_ready),
    .underrun_gray  (underrun_gray)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // A word in the capture register reaches the transition buffer write stage
  // nine cycles later, unless a core reset came in between.
  assert property (@(posedge core_clk) disable iff (!core_sync_rst_n)
    $past(capture_valid, 9)
    && $past(core_sync_rst_n, 1) && $past(core_sync_rst_n, 2) && $past(core_sync_rst_n, 3)
    && $past(core_sync_rst_n, 4) && $past(core_sync_rst_n, 5) && $past(core_sync_rst_n, 6)
    && $past(core_sync_rst_n, 7) && $past(core_sync_rst_n, 8) && $past(core_sync_rst_n, 9)
    |-> buffer_word_valid)
    else $error("engine: captured word missing at the transition buffer nine cycles later");

  assert property (@(posedge core_clk) disable iff (!core_sync_rst_n)
    buffer_word_valid |-> $past(capture_valid, 9))
    else $error("engine: transition buffer word without a capture nine cycles earlier");

  // A one-cycle strobe held by a stopped region would be taken again when
  // the clock resumes, so the next edge must come while it is high.
  assert property (@(posedge core_clk) disable iff (!core_sync_rst_n)
    capture_valid |-> lane_clock_on)
    else $error("engine: captured word while the lane clock is off");

  assert property (@(posedge core_clk) disable iff (!core_sync_rst_n)
    lane_word_valid |-> lane_clock_on)
    else $error("engine: lane word while the lane clock is off");

  assert property (@(posedge core_clk) disable iff (!core_sync_rst_n)
    table_copy |-> lane_clock_on)
    else $error("engine: table copy while the lane clock is off");

  assert property (@(posedge core_clk) disable iff (!core_sync_rst_n)
    (offset_push || slope_push || column_push) |-> mesh_clock_on)
    else $error("engine: table write while the mesh clock is off");

endmodule
