// ============================================================================
// compressor_4to2.sv : one column of a 4:2 compressor
// ============================================================================

module compressor_4to2 (
  input  logic in0,
  input  logic in1,
  input  logic in2,
  input  logic in3,
  input  logic carry_in,
  output logic sum,
  output logic carry,
  output logic carry_out
);

  logic partial;
  logic select;

  // first full adder, its carry leaves sideways
  assign partial   = in0 ^ in1 ^ in2;
  assign carry_out = (in0 & in1) | (in2 & (in0 ^ in1));

  // second full adder in mux form
  assign select = partial ^ in3;
  assign sum    = select ^ carry_in;
  assign carry  = select ? carry_in : in3;

endmodule
