// ============================================================================
// rlw_clock_control.sv : regional clock gates and their enable flops
// ============================================================================

module rlw_clock_control
  import rlw_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  input  logic queue_wake_b,
  input  logic mesh_wake_b,
  input  logic mesh_wake_c,
  input  logic lane_wake_b,
  input  logic lane_wake_a,
  input  logic raster_wake_a,

  output logic queue_clk,
  output logic mesh_clk,
  output logic lane_clk,
  output logic raster_clk,

  output logic queue_clock_on,
  output logic mesh_clock_on,
  output logic lane_clock_on,
  output logic raster_clock_on
);

  // ------------------------------------------------------------ enable flops
  // The gates latch their enables about 1.4 ns before these flops launch, so
  // each enable flop drives its gate by wire only. The wake inputs are one
  // cycle early to make up for the flop.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_clock_on  <= 1'b0;
      lane_clock_on   <= 1'b0;
      raster_clock_on <= 1'b0;
    end else begin
      queue_clock_on  <= queue_wake_b;
      lane_clock_on   <= lane_wake_b | lane_wake_a;
      raster_clock_on <= raster_wake_a;
    end
  end

  // The mesh SRAM keeps its contents through a core reset, so its gate
  // enable has no reset. A clear at once could clip the edge that the gate
  // has already passed. The enable falls at the first edge in reset instead.
  always_ff @(posedge core_clk) begin
    mesh_clock_on <= mesh_wake_b | mesh_wake_c;
  end

  // ------------------------------------------------------------ gates
  rlw_clock_gate u_gate_queue (
    .clk         (core_clk),
    .enable      (queue_clock_on),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  rlw_clock_gate u_gate_mesh (
    .clk         (core_clk),
    .enable      (mesh_clock_on),
    .test_enable (scan_en),
    .gated_clk   (mesh_clk)
  );

  rlw_clock_gate u_gate_lane (
    .clk         (core_clk),
    .enable      (lane_clock_on),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  rlw_clock_gate u_gate_raster (
    .clk         (core_clk),
    .enable      (raster_clock_on),
    .test_enable (scan_en),
    .gated_clk   (raster_clk)
  );

endmodule
