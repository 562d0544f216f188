// ============================================================================
// lane_gate_miter.sv : lane clock enable reset, design against mutant
// ============================================================================

module lane_gate_miter (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        pix_ready,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in
);

  // ------------------------------------------------------------------ design
  rlw_engine u_engine (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (),
    .pix_data      (),
    .pix_valid     (),
    .pix_row_start (),
    .pix_ready     (pix_ready),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (),
    .hreadyout     (),
    .hresp         (),
    .irq           (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  // ------------------------------------------------------------------ mutant
  // The mutant clock control sees the same wake signals as the design. Its
  // gated clocks are compared with the design's while the core is out of
  // reset. Every flop on lane_clk is cleared by the core reset, which the
  // proof script checks on the netlist, so a lane_clk edge during the reset
  // changes nothing.
  logic mutant_queue_clk;
  logic mutant_mesh_clk;
  logic mutant_lane_clk;
  logic mutant_raster_clk;
  logic mutant_queue_on;
  logic mutant_mesh_on;
  logic mutant_lane_on;
  logic mutant_raster_on;

  rlw_clock_control_mutant u_mutant (
    .core_clk        (core_clk),
    .core_rst_n      (u_engine.core_sync_rst_n),
    .scan_en         (scan_en),
    .queue_wake_b    (u_engine.queue_wake_b),
    .mesh_wake_b     (u_engine.mesh_wake_b),
    .mesh_wake_c     (u_engine.mesh_wake_c),
    .lane_wake_b     (u_engine.lane_wake_b),
    .lane_wake_a     (u_engine.lane_wake_a),
    .raster_wake_a   (u_engine.raster_wake_a),
    .queue_clk       (mutant_queue_clk),
    .mesh_clk        (mutant_mesh_clk),
    .lane_clk        (mutant_lane_clk),
    .raster_clk      (mutant_raster_clk),
    .queue_clock_on  (mutant_queue_on),
    .mesh_clock_on   (mutant_mesh_on),
    .lane_clock_on   (mutant_lane_on),
    .raster_clock_on (mutant_raster_on)
  );

  logic released;
  logic releasing;
  logic gold_gate;
  logic mutant_gate;

  assign released     = u_engine.core_sync_rst_n;
  assign releasing    = u_engine.u_reset_sync.u_core.stage1 && !released;
  assign gold_gate   = u_engine.u_clock_control.u_gate_lane.u_cell.enable_sampled;
  assign mutant_gate = u_mutant.u_gate_lane.u_cell.enable_sampled;

  // ------------------------------------------------------------------ start
  // The first step lasts until a free clock first rises. The solver may end
  // it at once, so every run from the start below is covered.
  logic start_clock;
  logic first_step = 1'b1;

  always_ff @(posedge start_clock) begin
    first_step <= 1'b0;
  end

  // Both copies power up alike, and the core reset is asserted at power-up.
  (* keep *) logic start_equal;

  assign start_equal = !first_step
                    || (!core_rst_n
                        && (mutant_lane_on == u_engine.lane_clock_on) && (mutant_gate == gold_gate)
                        && (mutant_queue_on == u_engine.queue_clock_on)
                        && (mutant_mesh_on == u_engine.mesh_clock_on)
                        && (mutant_raster_on == u_engine.raster_clock_on)
                        && (u_mutant.u_gate_queue.u_cell.enable_sampled
                            == u_engine.u_clock_control.u_gate_queue.u_cell.enable_sampled)
                        && (u_mutant.u_gate_mesh.u_cell.enable_sampled
                            == u_engine.u_clock_control.u_gate_mesh.u_cell.enable_sampled)
                        && (u_mutant.u_gate_raster.u_cell.enable_sampled
                            == u_engine.u_clock_control.u_gate_raster.u_cell.enable_sampled));

  // The synchronized resets hold only in functional mode.
  (* keep *) logic functional_mode;

  assign functional_mode = !test_mode && !scan_en;

  // ------------------------------------------------------------------ checks
  (* keep *) logic clocks_equal;
  (* keep *) logic enables_related;
  (* keep *) logic other_clocks_equal;
  (* keep *) logic state_equal;

  assign clocks_equal = !released || (mutant_lane_clk == u_engine.lane_clk);

  assign enables_related = (!released || u_engine.u_reset_sync.u_core.stage1)
                        && (!released || ((mutant_lane_on == u_engine.lane_clock_on)
                                          && (mutant_gate == gold_gate)))
                        && (!releasing || !mutant_lane_on);

  assign other_clocks_equal = (mutant_queue_clk == u_engine.queue_clk)
                           && (mutant_mesh_clk == u_engine.mesh_clk)
                           && (mutant_raster_clk == u_engine.raster_clk);

  assign state_equal = (mutant_queue_on == u_engine.queue_clock_on)
                    && (mutant_mesh_on == u_engine.mesh_clock_on)
                    && (mutant_raster_on == u_engine.raster_clock_on)
                    && (u_mutant.u_gate_queue.u_cell.enable_sampled
                        == u_engine.u_clock_control.u_gate_queue.u_cell.enable_sampled)
                    && (u_mutant.u_gate_mesh.u_cell.enable_sampled
                        == u_engine.u_clock_control.u_gate_mesh.u_cell.enable_sampled)
                    && (u_mutant.u_gate_raster.u_cell.enable_sampled
                        == u_engine.u_clock_control.u_gate_raster.u_cell.enable_sampled);

endmodule
