// ============================================================================
// booth_mult_add.sv : pipelined radix-4 Booth 16x17 multiply-add
// ============================================================================

// total = (negate ? -a*b : a*b) + addend + carry_in, modulo 2^33. The addend
// and carry_in are taken one cycle after a and b, and total is combinational
// from the second register stage, so the user registers it.
module booth_mult_add (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [16:0] b,
  input  logic               negate,
  input  logic signed [32:0] addend,
  input  logic               carry_in,
  output logic signed [32:0] total
);

  localparam int DIGITS = 8;
  localparam int BITS   = 17;
  localparam int WIDTH  = 33;
  localparam int SPLIT  = 17;

  // ==========================================================================
  // Stage 1 : Booth recoding, partial products, two 4:2 levels
  // ==========================================================================

  logic [16:0]       a_padded;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;

  assign a_padded = {a, 1'b0};

  // Inverting every digit sign negates the product. A zero digit then
  // becomes an all-ones row plus its +1, which is still zero.
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0] window;
      window                = a_padded[2*digit +: 3];
      digit_one[digit]      = window[1] ^ window[0];
      digit_two[digit]      = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      digit_negative[digit] = (window[2] & ~(window[1] & window[0])) ^ negate;
    end
  end

  logic [BITS+1:0] b_extended;
  logic [BITS+2:0] b_doubled;

  assign b_extended = {b[BITS-1], b[BITS-1], b};
  assign b_doubled  = {b_extended, 1'b0};

  // sign-extension constants folded as in booth_mult
  logic [BITS+1:0]  selected [DIGITS];
  logic [WIDTH-1:0] row      [DIGITS];

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      for (int position = 0; position < BITS + 2; position++) begin
        selected[digit][position] = ((digit_one[digit] & b_extended[position])
                                   | (digit_two[digit] & b_doubled[position]))
                                   ^ digit_negative[digit];
      end
    end

    for (int digit = 0; digit < DIGITS; digit++) begin
      row[digit]                    = '0;
      row[digit][2*digit +: BITS+1] = selected[digit][BITS:0];
      row[digit][2*digit + BITS+1]  = ~selected[digit][BITS+1];
      if (digit == 0) begin
        row[digit][BITS+1] = selected[digit][BITS+1];
        row[digit][BITS+2] = selected[digit][BITS+1];
        row[digit][BITS+3] = ~selected[digit][BITS+1];
      end
      else begin
        row[digit][2*digit - 2] = digit_negative[digit - 1];
        if (digit < DIGITS - 1) begin
          row[digit][2*digit + BITS+2] = 1'b1;
        end
      end
    end
  end

  // first level, rows 0-3 and rows 4-7
  logic [WIDTH-1:0] low_sum;
  logic [WIDTH:0]   low_carry;
  logic [WIDTH:0]   low_chain;
  logic [WIDTH-1:0] high_sum;
  logic [WIDTH:0]   high_carry;
  logic [WIDTH:0]   high_chain;

  assign low_carry[0]  = 1'b0;
  assign low_chain[0]  = 1'b0;
  assign high_carry[0] = 1'b0;
  assign high_chain[0] = 1'b0;

  for (genvar column = 0; column < WIDTH; column++) begin : g_level_one
    compressor_4to2 u_low (
      .in0       (row[0][column]),
      .in1       (row[1][column]),
      .in2       (row[2][column]),
      .in3       (row[3][column]),
      .carry_in  (low_chain[column]),
      .sum       (low_sum[column]),
      .carry     (low_carry[column + 1]),
      .carry_out (low_chain[column + 1])
    );

    compressor_4to2 u_high (
      .in0       (row[4][column]),
      .in1       (row[5][column]),
      .in2       (row[6][column]),
      .in3       (row[7][column]),
      .carry_in  (high_chain[column]),
      .sum       (high_sum[column]),
      .carry     (high_carry[column + 1]),
      .carry_out (high_chain[column + 1])
    );
  end

  // second level
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH:0]   tree_carry;
  logic [WIDTH:0]   tree_chain;

  assign tree_carry[0] = 1'b0;
  assign tree_chain[0] = 1'b0;

  for (genvar column = 0; column < WIDTH; column++) begin : g_level_two
    compressor_4to2 u_tree (
      .in0       (low_sum[column]),
      .in1       (low_carry[column]),
      .in2       (high_sum[column]),
      .in3       (high_carry[column]),
      .carry_in  (tree_chain[column]),
      .sum       (tree_sum[column]),
      .carry     (tree_carry[column + 1]),
      .carry_out (tree_chain[column + 1])
    );
  end

  // Bit 32 of the tree sum is always one, so it is left out of the register
  // and put back in stage 2. Column 32 holds only the inverted sign bit of
  // row 7, and in column 31 the same sign bit meets the constant one of
  // row 6 and carries into column 32 exactly when it is set.
  logic [WIDTH-2:0] stage1_sum;
  logic [WIDTH-1:0] stage1_carry;
  logic             stage1_negative;

  always_ff @(posedge clk) begin
    stage1_sum      <= tree_sum[WIDTH-2:0];
    stage1_carry    <= tree_carry[WIDTH-1:0];
    stage1_negative <= digit_negative[DIGITS-1];
  end

  // ==========================================================================
  // Stage 2 : addend, last +1, lower half of the final adder
  // ==========================================================================

  // One 4:2 row takes the addend and the +1 of a negated last digit, which
  // has no free place in the tree (column 14).
  localparam int LAST_ONE = 2 * (DIGITS - 1);

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] last_one_row;
  logic [WIDTH-1:0] merged_sum;
  logic [WIDTH:0]   merged_carry;
  logic [WIDTH:0]   merged_chain;

  assign sum_row         = {1'b1, stage1_sum};
  assign last_one_row    = WIDTH'(stage1_negative) << LAST_ONE;
  assign merged_carry[0] = 1'b0;
  assign merged_chain[0] = 1'b0;

  for (genvar column = 0; column < WIDTH; column++) begin : g_merge
    compressor_4to2 u_merge (
      .in0       (sum_row[column]),
      .in1       (stage1_carry[column]),
      .in2       (addend[column]),
      .in3       (last_one_row[column]),
      .carry_in  (merged_chain[column]),
      .sum       (merged_sum[column]),
      .carry     (merged_carry[column + 1]),
      .carry_out (merged_chain[column + 1])
    );
  end

  logic [SPLIT-1:0] lower_total;
  logic             lower_carry_out;

  prefix_adder #(.WIDTH(SPLIT), .LATE_CARRY(1'b1)) u_lower_adder (
    .a         (merged_sum[SPLIT-1:0]),
    .b         (merged_carry[SPLIT-1:0]),
    .carry_in  (carry_in),
    .sum       (lower_total),
    .carry_out (lower_carry_out)
  );

  logic [SPLIT-1:0]       stage2_lower;
  logic                   stage2_carry_out;
  logic [WIDTH-SPLIT-1:0] stage2_upper_sum;
  logic [WIDTH-SPLIT-1:0] stage2_upper_carry;

  always_ff @(posedge clk) begin
    stage2_lower       <= lower_total;
    stage2_carry_out   <= lower_carry_out;
    stage2_upper_sum   <= merged_sum[WIDTH-1:SPLIT];
    stage2_upper_carry <= merged_carry[WIDTH-1:SPLIT];
  end

  // ==========================================================================
  // Stage 3 : upper half of the final adder
  // ==========================================================================

  logic [WIDTH-SPLIT-1:0] upper_total;

  prefix_adder #(.WIDTH(WIDTH - SPLIT), .LATE_CARRY(1'b1)) u_upper_adder (
    .a         (stage2_upper_sum),
    .b         (stage2_upper_carry),
    .carry_in  (stage2_carry_out),
    .sum       (upper_total),
    .carry_out ()
  );

  assign total = {upper_total, stage2_lower};

endmodule
