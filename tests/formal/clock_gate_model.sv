// ============================================================================
// clock_gate_model.sv : clock gate cell model for the proofs
// ============================================================================

// The kit cell latches its enable while CLK is low. Sampling the enable on
// the rising edge gives the same GCLK for any enable, and it is the form
// that Yosys gives such a gate anyway, so the model states it directly.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_sampled;

  always_ff @(posedge CLK) begin
    enable_sampled <= GATE | SCE;
  end

  assign GCLK = CLK & enable_sampled;

endmodule
