// ============================================================================
// sg13g2_slgcp_1.sv : clock gate model for RTL and gate simulation
// ============================================================================

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  // Latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  // The gated clock must rise in the same time step as CLK, so the AND is
  // continuous and flops behind the gate sample together with the others.
  assign GCLK = CLK & enable_latched;

endmodule
