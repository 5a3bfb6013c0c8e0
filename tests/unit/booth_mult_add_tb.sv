// ============================================================================
// booth_mult_add_tb.sv : every a against corner and random b
// ============================================================================

module booth_mult_add_tb;

  localparam int CORNERS = 10;
  localparam int RANDOMS = 6;

  logic               clk;
  logic signed [15:0] a;
  logic signed [16:0] b;
  logic               negate;
  logic signed [32:0] addend;
  logic               carry_in;
  logic signed [32:0] total;

  booth_mult_add u_dut (
    .clk      (clk),
    .a        (a),
    .b        (b),
    .negate   (negate),
    .addend   (addend),
    .carry_in (carry_in),
    .total    (total)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic signed [16:0] corner [CORNERS];

  // expected totals of the last two operations, oldest first
  logic [32:0] expected [2];
  logic        filled   [2];
  longint      checks;
  longint      errors;

  task automatic step(input logic signed [15:0] next_a, input logic signed [16:0] next_b, input logic next_negate);
    longint product;
    logic signed [32:0] next_addend;
    logic               next_carry;

    @(negedge clk);

    // the operation issued two cycles ago is complete
    if (filled[0]) begin
      checks++;
      if (total !== expected[0]) begin
        errors++;
        if (errors < 10) $display("ERROR total %h, expected %h", total, expected[0]);
      end
    end

    // addend of the operation issued one cycle ago
    case ($urandom_range(0, 3))
      0:       next_addend = '0;
      1:       next_addend = 33'($signed($urandom_range(0, 65535)) - 32768);
      2:       next_addend = {$urandom, 1'($urandom)};
      default: next_addend = {{3{1'($urandom)}}, 16'($urandom), 14'($urandom)};
    endcase
    next_carry  = 1'($urandom);
    addend      = next_addend;
    carry_in    = next_carry;
    expected[0] = expected[1] + 33'(next_addend) + 33'(next_carry);
    filled[0]   = filled[1];

    // new operands
    product     = longint'(next_a) * longint'(next_b);
    a           = next_a;
    b           = next_b;
    negate      = next_negate;
    expected[1] = next_negate ? 33'(-product) : 33'(product);
    filled[1]   = 1'b1;
  endtask

  initial begin
    corner[0] = 17'sh0_0000;
    corner[1] = 17'sh0_0001;
    corner[2] = 17'sh1_FFFF;
    corner[3] = 17'sh0_FFFF;
    corner[4] = 17'sh1_0000;
    corner[5] = 17'sh0_7FFF;
    corner[6] = 17'sh1_8000;
    corner[7] = 17'sh0_8000;
    corner[8] = 17'sh0_5555;
    corner[9] = 17'sh1_AAAA;
    checks      = 0;
    errors      = 0;
    filled[0]   = 1'b0;
    filled[1]   = 1'b0;
    a           = '0;
    b           = '0;
    negate      = 1'b0;
    addend      = '0;
    carry_in    = 1'b0;

    for (int value = 0; value < 65536; value++) begin
      for (int trial = 0; trial < CORNERS + RANDOMS; trial++) begin
        step(16'(value), (trial < CORNERS) ? corner[trial] : 17'($urandom), 1'($urandom));
      end
    end

    // flush
    step('0, '0, 1'b0);
    step('0, '0, 1'b0);

    if (errors == 0 && checks >= 65536 * (CORNERS + RANDOMS))
      $display("booth_mult_add_tb: %0d comparisons, 1 passed, 0 failed", checks);
    else
      $display("booth_mult_add_tb: %0d errors in %0d checks, 0 passed, 1 failed", errors, checks);
    $finish;
  end

endmodule
