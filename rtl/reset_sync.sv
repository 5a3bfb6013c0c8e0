// ============================================================================
// reset_sync.sv : reset synchronizer with port close stage
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic close_n,
  output logic rst_n
);

  logic sync1;
  logic sync2;
  logic sync2_delayed;

  // Assertion is synchronized as well as release. The ports close on sync2,
  // and the logic follows one cycle later, so no handshake completes into
  // logic that is already in reset.
  always_ff @(posedge clk) begin
    sync1         <= rst_in_n;
    sync2         <= sync1;
    sync2_delayed <= sync2;
  end

  assign close_n = sync2;
  assign rst_n   = sync2_delayed | test_mode;

endmodule
