// ============================================================================
// booth_mult_tb.sv : every a against corner and random b
// ============================================================================

module booth_mult_tb;

  localparam int CORNERS = 12;
  localparam int RANDOMS = 8;

  logic               clk;
  logic               enable;
  logic signed [15:0] a;
  logic signed [31:0] b;
  logic signed [47:0] product;

  booth_mult u_dut (
    .clk     (clk),
    .enable  (enable),
    .a       (a),
    .b       (b),
    .product (product)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // reference pipeline, advanced on the same enable
  logic signed [47:0] expected [3];
  logic               filled   [3];
  longint             checks;
  longint             errors;

  initial begin
    for (int stage = 0; stage < 3; stage++) filled[stage] = 1'b0;
  end

  always @(posedge clk) begin
    if (enable) begin
      expected[2] <= expected[1];
      expected[1] <= expected[0];
      expected[0] <= 48'(longint'(a) * longint'(b));
      filled[2]   <= filled[1];
      filled[1]   <= filled[0];
      filled[0]   <= 1'b1;
    end
  end

  // compare every cycle, also while the pipeline is held
  always @(negedge clk) begin
    if (filled[2]) begin
      checks++;
      if (product !== expected[2]) begin
        errors++;
        if (errors < 10) $display("ERROR product %h, expected %h", product, expected[2]);
      end
    end
  end

  logic signed [31:0] corner [CORNERS];

  initial begin
    corner[0]  = 32'sh0000_0000;
    corner[1]  = 32'sh0000_0001;
    corner[2]  = 32'shFFFF_FFFF;
    corner[3]  = 32'sh7FFF_FFFF;
    corner[4]  = 32'sh8000_0000;
    corner[5]  = 32'sh8000_0001;
    corner[6]  = 32'sh5555_5555;
    corner[7]  = 32'shAAAA_AAAA;
    corner[8]  = 32'sh4000_0000;
    corner[9]  = 32'sh0000_7FFF;
    corner[10] = 32'shFFFF_8000;
    corner[11] = 32'sh3333_CCCC;
    checks = 0;
    errors = 0;
    enable = 1'b0;
    a      = '0;
    b      = '0;

    for (int value = 0; value < 65536; value++) begin
      for (int trial = 0; trial < CORNERS + RANDOMS; trial++) begin
        // held cycles carry junk operands, which must not be taken
        @(negedge clk);
        enable = ($urandom_range(0, 7) != 0);
        while (!enable) begin
          a = 16'($urandom);
          b = $urandom;
          @(negedge clk);
          enable = ($urandom_range(0, 7) != 0);
        end
        a = 16'(value);
        b = (trial < CORNERS) ? corner[trial] : $urandom;
      end
    end

    // flush
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge clk);
      enable = 1'b1;
    end
    @(negedge clk);

    if (errors == 0 && checks > 65536 * (CORNERS + RANDOMS))
      $display("booth_mult_tb: %0d comparisons, 1 passed, 0 failed", checks);
    else
      $display("booth_mult_tb: %0d errors in %0d checks, 0 passed, 1 failed", errors, checks);
    $finish;
  end

endmodule
