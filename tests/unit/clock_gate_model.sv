// ============================================================================
// clock_gate_model.sv : behavioural clock gate for unit tests
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) enable_latched = enable | test_en;
  end

  assign gclk = clk & enable_latched;

endmodule
