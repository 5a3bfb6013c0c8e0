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
  logic hold1;
  logic hold2;

  // Assertion is synchronized as well as release. The ports close on sync2
  // and the logic enters reset two edges later, so the last beat that a port
  // accepts lands in logic that is not yet in reset. On release the ports
  // stay closed until the logic is out of reset. A pulse seen by one sample
  // is stretched to two cycles in hold1, so the ports stay closed for four
  // cycles without a gap and the fabric side, at half the rate, sees every
  // core close.
  always_ff @(posedge clk) begin
    sync1 <= rst_in_n;
    sync2 <= sync1;
    hold1 <= sync2 & (hold1 | ~hold2);
    hold2 <= hold1;
  end

  assign close_n = sync2 & hold1 & hold2;
  assign rst_n   = hold2 | test_mode;

endmodule
