// ============================================================================
// divider_tb.sv : exhaustive check of the pivot reciprocal
// ============================================================================

module divider_tb;

  localparam int LATENCY = 17;

  logic               clk;
  logic               rst_n;
  logic               start;
  logic signed [15:0] divisor;
  logic               busy;
  logic               done;
  logic        [31:0] quotient;
  logic               negative;

  divider u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .divisor  (divisor),
    .busy     (busy),
    .done     (done),
    .quotient (quotient),
    .negative (negative)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // |q| and sign of q = trunc(2^30 / d), 2^31 - 1 for d = 0
  function automatic logic [32:0] golden(input logic signed [15:0] d);
    longint numerator;
    longint magnitude;
    numerator = 64'sd1 << 30;
    if (d == 0) return {1'b0, 32'h7FFF_FFFF};
    magnitude = numerator / longint'(d);
    if (magnitude < 0) return {1'b1, 32'(-magnitude)};
    return {1'b0, 32'(magnitude)};
  endfunction

  int errors;
  int latency_errors;

  initial begin
    errors         = 0;
    latency_errors = 0;
    rst_n          = 1'b0;
    start          = 1'b0;
    divisor        = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int value = 0; value < 65536; value++) begin
      int cycles;
      logic        [32:0] expected;

      // the input is only valid in the start cycle
      divisor = 16'(value);
      start   = 1'b1;
      @(negedge clk);
      start   = 1'b0;
      divisor = 16'($urandom);
      expected = golden(16'(value));

      cycles = 1;
      while (!done && cycles < 40) begin
        if (!busy) latency_errors++;
        @(negedge clk);
        cycles++;
      end
      if (cycles != LATENCY) begin
        latency_errors++;
        if (latency_errors < 5) $display("ERROR d=%0d done after %0d cycles", $signed(16'(value)), cycles);
      end
      if ({negative, quotient} !== expected) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR d=%0d sign %0d |q|=%0d, expected sign %0d |q|=%0d", $signed(16'(value)), negative,
                   quotient, expected[32], expected[31:0]);
        end
      end

      // the result holds until the next start
      repeat ($urandom_range(0, 2)) begin
        @(negedge clk);
        if ({negative, quotient} !== expected || done || busy) errors++;
      end
    end

    if (errors == 0 && latency_errors == 0)
      $display("divider_tb: 65536 divisors, latency %0d, 1 passed, 0 failed", LATENCY);
    else
      $display("divider_tb: %0d value errors, %0d latency errors, 0 passed, 1 failed", errors, latency_errors);
    $finish;
  end

endmodule
