// ============================================================================
// prefix_adder_tb.sv : prefix adder against plain addition
// ============================================================================

module prefix_adder_tb;

  int errors;
  int checks;

  // the widths used in the design, plus odd sizes, both carry forms
  `define ADDER_CHECK(NAME, W, LATE)                                        \
    logic [W-1:0] NAME``_a, NAME``_b, NAME``_sum;                           \
    logic         NAME``_carry_in, NAME``_carry_out;                        \
    prefix_adder #(.WIDTH(W), .LATE_CARRY(LATE)) u_``NAME (                 \
      .a (NAME``_a), .b (NAME``_b), .carry_in (NAME``_carry_in),            \
      .sum (NAME``_sum), .carry_out (NAME``_carry_out));

  `ADDER_CHECK(w1, 1, 1'b0)
  `ADDER_CHECK(w5, 5, 1'b0)
  `ADDER_CHECK(w18, 18, 1'b0)
  `ADDER_CHECK(w20, 20, 1'b0)
  `ADDER_CHECK(w24, 24, 1'b0)
  `ADDER_CHECK(w30, 30, 1'b0)
  `ADDER_CHECK(w32, 32, 1'b0)
  `ADDER_CHECK(w33, 33, 1'b0)
  `ADDER_CHECK(late1, 1, 1'b1)
  `ADDER_CHECK(late5, 5, 1'b1)
  `ADDER_CHECK(late16, 16, 1'b1)
  `ADDER_CHECK(late19, 19, 1'b1)
  `ADDER_CHECK(late33, 33, 1'b1)

  task automatic drive(input logic [63:0] a, input logic [63:0] b, input logic carry_in);
    w1_a  = a[0:0];  w1_b  = b[0:0];  w1_carry_in  = carry_in;
    w5_a  = a[4:0];  w5_b  = b[4:0];  w5_carry_in  = carry_in;
    w18_a = a[17:0]; w18_b = b[17:0]; w18_carry_in = carry_in;
    w20_a = a[19:0]; w20_b = b[19:0]; w20_carry_in = carry_in;
    w24_a = a[23:0]; w24_b = b[23:0]; w24_carry_in = carry_in;
    w30_a = a[29:0]; w30_b = b[29:0]; w30_carry_in = carry_in;
    w32_a = a[31:0]; w32_b = b[31:0]; w32_carry_in = carry_in;
    w33_a = a[32:0]; w33_b = b[32:0]; w33_carry_in = carry_in;
    late1_a  = a[0:0];  late1_b  = b[0:0];  late1_carry_in  = carry_in;
    late5_a  = a[4:0];  late5_b  = b[4:0];  late5_carry_in  = carry_in;
    late16_a = a[15:0]; late16_b = b[15:0]; late16_carry_in = carry_in;
    late19_a = a[18:0]; late19_b = b[18:0]; late19_carry_in = carry_in;
    late33_a = a[32:0]; late33_b = b[32:0]; late33_carry_in = carry_in;
    #1;
  endtask

  `define ADDER_COMPARE(NAME, W)                                            \
    begin                                                                   \
      logic [W:0] expected;                                                 \
      expected = {1'b0, NAME``_a} + {1'b0, NAME``_b} + (W+1)'(NAME``_carry_in); \
      checks++;                                                             \
      if ({NAME``_carry_out, NAME``_sum} !== expected) begin                \
        errors++;                                                           \
        if (errors < 10) $display("ERROR width %0d: %h + %h + %b gave %h, expected %h", \
          W, NAME``_a, NAME``_b, NAME``_carry_in, {NAME``_carry_out, NAME``_sum}, expected); \
      end                                                                   \
    end

  task automatic compare_all();
    `ADDER_COMPARE(w1, 1)
    `ADDER_COMPARE(w5, 5)
    `ADDER_COMPARE(w18, 18)
    `ADDER_COMPARE(w20, 20)
    `ADDER_COMPARE(w24, 24)
    `ADDER_COMPARE(w30, 30)
    `ADDER_COMPARE(w32, 32)
    `ADDER_COMPARE(w33, 33)
    `ADDER_COMPARE(late1, 1)
    `ADDER_COMPARE(late5, 5)
    `ADDER_COMPARE(late16, 16)
    `ADDER_COMPARE(late19, 19)
    `ADDER_COMPARE(late33, 33)
  endtask

  initial begin
    errors = 0;
    checks = 0;

    // exhaustive on the small widths
    for (int a = 0; a < 32; a++) begin
      for (int b = 0; b < 32; b++) begin
        for (int carry_in = 0; carry_in < 2; carry_in++) begin
          drive(64'(a), 64'(b), 1'(carry_in));
          compare_all();
        end
      end
    end

    // long carry chains and random operands
    for (int shift = 0; shift < 34; shift++) begin
      drive(~64'd0, 64'd1 << shift, 1'b0);
      compare_all();
      drive(~64'd0, 64'd0, 1'b1);
      compare_all();
    end
    for (int trial = 0; trial < 200000; trial++) begin
      drive({$urandom, $urandom}, {$urandom, $urandom}, 1'($urandom));
      compare_all();
    end

    if (errors == 0) $display("prefix_adder_tb: %0d checks, 1 passed, 0 failed", checks);
    else             $display("prefix_adder_tb: %0d errors, 0 passed, 1 failed", errors);
    $finish;
  end

endmodule
