// ============================================================================
// compressor_4to2_tb.sv : exhaustive check of one compressor column
// ============================================================================

module compressor_4to2_tb;

  logic [4:0] inputs;
  logic       sum;
  logic       carry;
  logic       carry_out;
  int         errors;

  compressor_4to2 u_dut (
    .in0       (inputs[0]),
    .in1       (inputs[1]),
    .in2       (inputs[2]),
    .in3       (inputs[3]),
    .carry_in  (inputs[4]),
    .sum       (sum),
    .carry     (carry),
    .carry_out (carry_out)
  );

  // the carry out must not depend on the carry in
  initial begin
    errors = 0;
    for (int value = 0; value < 32; value++) begin
      int expected;
      inputs = 5'(value);
      #1;
      expected = $countones(inputs);
      if (int'(sum) + 2 * (int'(carry) + int'(carry_out)) != expected) begin
        $display("ERROR inputs=%b sum=%b carry=%b carry_out=%b", inputs, sum, carry, carry_out);
        errors++;
      end
      if (carry_out != ((inputs[0] & inputs[1]) | (inputs[2] & (inputs[0] | inputs[1])))) begin
        $display("ERROR carry_out depends on more than in0..in2 for %b", inputs);
        errors++;
      end
    end
    if (errors == 0) $display("compressor_4to2_tb: 1 passed, 0 failed");
    else             $display("compressor_4to2_tb: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

endmodule
