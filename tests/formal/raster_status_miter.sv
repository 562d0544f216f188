// ============================================================================
// raster_status_miter.sv : row-done toggle reset, design against mutant
// ============================================================================

module raster_status_miter
  import rlw_pkg::*;
(
  input  logic                   lane_clk,
  input  logic                   raster_clk,
  input  logic                   core_clk,
  input  logic                   mesh_clk,
  input  logic                   core_rst_n,
  input  logic                   core_h_rst_n,
  input  logic                   raster_clock_on,
  input  logic                   mesh_clock_on,

  input  logic                   slot_write,
  input  logic                   slot_mark,
  input  logic [3:0]             slot_mask,
  input  logic [3:0][X_BITS-2:0] slot_x,
  input  logic                   fifo_room,

  input  logic                   request_toggle,
  input  logic                   request_mesh,
  input  logic                   request_write,
  input  logic [8:0]             request_address,
  input  logic [31:0]            request_data,
  input  logic [3:0]             request_lanes,
  input  logic [15:0]            panel_rows_reg,
  input  logic [15:0]            row_pitch_reg,
  input  logic [15:0]            row_recip_reg,
  input  logic [10:0]            col_pitch_reg,
  input  logic [15:0]            col_recip_reg,
  input  logic [5:0]             mesh_rows_reg,
  input  logic                   busy_echo,
  input  logic                   mesh_read_enable,
  input  logic                   mesh_read_next,
  input  logic [8:0]             mesh_read_address,
  input  logic                   order_error_toggle
);

  // ------------------------------------------------------------------ copies
  // Output bundles, one per copy, compared as a whole
  typedef struct packed {
    logic                     fifo_write_valid;
    logic                     fifo_write_first;
    logic [63:0]              fifo_write_data;
    logic [CREDIT_BITS-1:0]   credit_count_raster;
    logic                     raster_wake_a;
    logic                     ack_toggle;
    logic [31:0]              ack_data;
    logic                     busy;
    logic [1:0]               order_error_gray;
    logic [31:0]              mesh_read_data;
    logic                     mesh_read_valid;
    logic                     panel_toggle;
    logic [15:0]              panel_rows;
    logic [15:0]              row_pitch;
    logic [15:0]              row_recip;
    logic [10:0]              col_pitch;
    logic [15:0]              col_recip;
    logic [5:0]               mesh_rows;
    logic                     mesh_wake_c;
  } outputs_t;

  outputs_t gold;
  outputs_t mutant;
  logic     gold_toggle;
  logic     mutant_toggle;

  rlw_rasterizer u_gold_raster (
    .lane_clk            (lane_clk),
    .raster_clk          (raster_clk),
    .core_clk            (core_clk),
    .rst_n               (core_rst_n),
    .raster_clock_on     (raster_clock_on),
    .slot_write          (slot_write),
    .slot_mark           (slot_mark),
    .slot_mask           (slot_mask),
    .slot_x              (slot_x),
    .fifo_room           (fifo_room),
    .fifo_write_valid    (gold.fifo_write_valid),
    .fifo_write_first    (gold.fifo_write_first),
    .fifo_write_data     (gold.fifo_write_data),
    .credit_count_raster (gold.credit_count_raster),
    .row_done_toggle     (gold_toggle),
    .raster_wake_a       (gold.raster_wake_a)
  );

  rlw_mesh_store u_gold_mesh (
    .core_clk           (core_clk),
    .mesh_clk           (mesh_clk),
    .core_rst_n         (core_rst_n),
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
    .ack_toggle         (gold.ack_toggle),
    .ack_data           (gold.ack_data),
    .busy               (gold.busy),
    .order_error_gray   (gold.order_error_gray),
    .mesh_read_enable   (mesh_read_enable),
    .mesh_read_next     (mesh_read_next),
    .mesh_read_address  (mesh_read_address),
    .mesh_read_data     (gold.mesh_read_data),
    .mesh_read_valid    (gold.mesh_read_valid),
    .panel_toggle       (gold.panel_toggle),
    .panel_rows         (gold.panel_rows),
    .row_pitch          (gold.row_pitch),
    .row_recip          (gold.row_recip),
    .col_pitch          (gold.col_pitch),
    .col_recip          (gold.col_recip),
    .mesh_rows          (gold.mesh_rows),
    .row_done_toggle    (gold_toggle),
    .order_error_toggle (order_error_toggle),
    .mesh_clock_on      (mesh_clock_on),
    .mesh_wake_c        (gold.mesh_wake_c)
  );

  rlw_rasterizer_mutant u_mutant_raster (
    .lane_clk            (lane_clk),
    .raster_clk          (raster_clk),
    .core_clk            (core_clk),
    .rst_n               (core_rst_n),
    .raster_clock_on     (raster_clock_on),
    .slot_write          (slot_write),
    .slot_mark           (slot_mark),
    .slot_mask           (slot_mask),
    .slot_x              (slot_x),
    .fifo_room           (fifo_room),
    .fifo_write_valid    (mutant.fifo_write_valid),
    .fifo_write_first    (mutant.fifo_write_first),
    .fifo_write_data     (mutant.fifo_write_data),
    .credit_count_raster (mutant.credit_count_raster),
    .row_done_toggle     (mutant_toggle),
    .raster_wake_a       (mutant.raster_wake_a)
  );

  rlw_mesh_store u_mutant_mesh (
    .core_clk           (core_clk),
    .mesh_clk           (mesh_clk),
    .core_rst_n         (core_rst_n),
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
    .ack_toggle         (mutant.ack_toggle),
    .ack_data           (mutant.ack_data),
    .busy               (mutant.busy),
    .order_error_gray   (mutant.order_error_gray),
    .mesh_read_enable   (mesh_read_enable),
    .mesh_read_next     (mesh_read_next),
    .mesh_read_address  (mesh_read_address),
    .mesh_read_data     (mutant.mesh_read_data),
    .mesh_read_valid    (mutant.mesh_read_valid),
    .panel_toggle       (mutant.panel_toggle),
    .panel_rows         (mutant.panel_rows),
    .row_pitch          (mutant.row_pitch),
    .row_recip          (mutant.row_recip),
    .col_pitch          (mutant.col_pitch),
    .col_recip          (mutant.col_recip),
    .mesh_rows          (mutant.mesh_rows),
    .row_done_toggle    (mutant_toggle),
    .order_error_toggle (order_error_toggle),
    .mesh_clock_on      (mesh_clock_on),
    .mesh_wake_c        (mutant.mesh_wake_c)
  );

  // ------------------------------------------------------------------ state
  // Every register but the toggle, its last-seen copy and the row count
  typedef struct packed {
    logic [TRANSITION_SLOTS-1:0][4+4*(X_BITS-1):0] slot_store;
    logic [3:0]               write_index;
    logic                     write_wrap;
    logic [3:0]               read_index;
    logic                     read_wrap;
    logic [4+4*(X_BITS-1):0]  head;
    logic                     head_valid;
    logic [CREDIT_BITS-1:0]   credit_count_raster;
    logic [8:0]               word_index;
    logic [63:0]              accum;
    logic                     closing;
    logic                     fifo_write_valid;
    logic                     fifo_write_first;
    logic [63:0]              fifo_write_data;
    logic                     write_last;
    logic                     buffer_pending;
    logic [1:0]               request_sync;
    logic                     request_seen;
    logic                     access_write;
    logic [8:0]               access_address;
    logic [31:0]              access_data;
    logic [3:0]               access_lanes;
    logic                     access_pending;
    logic                     write_armed;
    logic                     write_go;
    logic                     read_stage1;
    logic                     read_stage2;
    logic [31:0]              ack_data;
    logic [31:0]              mesh_read_data;
    logic                     read_valid1;
    logic                     mesh_read_valid;
    logic [1:0]               echo_sync;
    logic                     start_pending;
    logic                     accept_taken;
    logic                     panel_commit;
    logic                     ack_toggle;
    logic                     panel_toggle;
    logic [15:0]              panel_rows;
    logic [15:0]              row_pitch;
    logic [15:0]              row_recip;
    logic [10:0]              col_pitch;
    logic [15:0]              col_recip;
    logic [5:0]               mesh_rows;
    logic                     busy;
    logic                     order_error_seen;
    logic [1:0]               order_error_gray;
  } state_t;

  state_t gold_state;
  state_t mutant_state;

  `define RLW_STATE(side, raster, mesh) \
    assign side.slot_store          = raster.slot_store; \
    assign side.write_index         = raster.write_index; \
    assign side.write_wrap          = raster.write_wrap; \
    assign side.read_index          = raster.read_index; \
    assign side.read_wrap           = raster.read_wrap; \
    assign side.head                = raster.head; \
    assign side.head_valid          = raster.head_valid; \
    assign side.credit_count_raster = raster.credit_count_raster; \
    assign side.word_index          = raster.word_index; \
    assign side.accum               = raster.accum; \
    assign side.closing             = raster.closing; \
    assign side.fifo_write_valid    = raster.fifo_write_valid; \
    assign side.fifo_write_first    = raster.fifo_write_first; \
    assign side.fifo_write_data     = raster.fifo_write_data; \
    assign side.write_last          = raster.write_last; \
    assign side.buffer_pending      = raster.buffer_pending; \
    assign side.request_sync        = {mesh.u_request_sync.stage1, mesh.u_request_sync.stage2}; \
    assign side.request_seen        = mesh.request_seen; \
    assign side.access_write        = mesh.access_write; \
    assign side.access_address      = mesh.access_address; \
    assign side.access_data         = mesh.access_data; \
    assign side.access_lanes        = mesh.access_lanes; \
    assign side.access_pending      = mesh.access_pending; \
    assign side.write_armed         = mesh.write_armed; \
    assign side.write_go            = mesh.write_go; \
    assign side.read_stage1         = mesh.read_stage1; \
    assign side.read_stage2         = mesh.read_stage2; \
    assign side.ack_data            = mesh.ack_data; \
    assign side.mesh_read_data      = mesh.mesh_read_data; \
    assign side.read_valid1         = mesh.read_valid1; \
    assign side.mesh_read_valid     = mesh.mesh_read_valid; \
    assign side.echo_sync           = {mesh.u_echo_sync.stage1, mesh.u_echo_sync.stage2}; \
    assign side.start_pending       = mesh.start_pending; \
    assign side.accept_taken        = mesh.accept_taken; \
    assign side.panel_commit        = mesh.panel_commit; \
    assign side.ack_toggle          = mesh.ack_toggle; \
    assign side.panel_toggle        = mesh.panel_toggle; \
    assign side.panel_rows          = mesh.panel_rows; \
    assign side.row_pitch           = mesh.row_pitch; \
    assign side.row_recip           = mesh.row_recip; \
    assign side.col_pitch           = mesh.col_pitch; \
    assign side.col_recip           = mesh.col_recip; \
    assign side.mesh_rows           = mesh.mesh_rows; \
    assign side.busy                = mesh.busy; \
    assign side.order_error_seen    = mesh.order_error_seen; \
    assign side.order_error_gray    = mesh.order_error_gray;

  `RLW_STATE(gold_state, u_gold_raster, u_gold_mesh)
  `RLW_STATE(mutant_state, u_mutant_raster, u_mutant_mesh)

  logic [15:0] gold_rows_left;
  logic [15:0] mutant_rows_left;
  logic        gold_seen;
  logic        mutant_seen;

  assign gold_rows_left   = u_gold_mesh.rows_left;
  assign mutant_rows_left = u_mutant_mesh.rows_left;
  assign gold_seen        = u_gold_mesh.row_done_seen;
  assign mutant_seen      = u_mutant_mesh.row_done_seen;

  // ------------------------------------------------------------------ start
  // The first step lasts until a free clock first rises. The solver may end
  // it at once, so every run from the start below is covered.
  logic start_clock;
  logic first_step = 1'b1;

  always_ff @(posedge start_clock) begin
    first_step <= 1'b0;
  end

  // Both copies power up in the same state, whatever that state is.
  (* keep *) logic start_equal;

  assign start_equal = !first_step
                     || ((gold_state == mutant_state)
                         && (gold_toggle == mutant_toggle)
                         && (gold_seen == mutant_seen)
                         && (gold_rows_left == mutant_rows_left));

  // ------------------------------------------------------------------ memory
  (* keep *) logic memory_equal;
  (* keep *) logic memory_pins_equal;

  assign memory_equal      = u_gold_mesh.u_sram.read_data == u_mutant_mesh.u_sram.read_data;
  assign memory_pins_equal = {u_gold_mesh.u_sram.enable, u_gold_mesh.u_sram.write,
                              u_gold_mesh.u_sram.address, u_gold_mesh.u_sram.write_data,
                              u_gold_mesh.u_sram.write_mask}
                          == {u_mutant_mesh.u_sram.enable, u_mutant_mesh.u_sram.write,
                              u_mutant_mesh.u_sram.address, u_mutant_mesh.u_sram.write_data,
                              u_mutant_mesh.u_sram.write_mask};

  // ------------------------------------------------------------------ checks
  (* keep *) logic outputs_equal;
  (* keep *) logic state_equal;
  (* keep *) logic count_related;

  assign outputs_equal = gold == mutant;
  assign state_equal   = gold_state == mutant_state;

  // The toggles can differ only by what a core reset left in the mutant,
  // and the panel row count is used only while BUSY is high.
  assign count_related = !gold_state.busy
                      || ((gold_rows_left == mutant_rows_left)
                          && ((gold_toggle ^ mutant_toggle) == (gold_seen ^ mutant_seen)));

endmodule
