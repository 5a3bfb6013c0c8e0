// ============================================================================
// booth_mult.sv : pipelined radix-4 Booth 16x32 multiplier
// ============================================================================

module booth_mult (
  input  logic               clk,
  input  logic               enable,
  input  logic signed [15:0] a,
  input  logic signed [31:0] b,
  output logic signed [47:0] product
);

  localparam int DIGITS = 8;
  localparam int WIDTH  = 48;
  localparam int SPLIT  = 24;

  // ==========================================================================
  // Stage 1 : Booth recoding, partial products, two 4:2 levels
  // ==========================================================================

  // Structure after "High-performance all-digital quadrature frequency
  // synthesizer/mixer", section 2.2, with 8 partial products instead of 6.

  logic [16:0]       a_padded;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;

  assign a_padded = {a, 1'b0};

  // digit select lines
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0] window;
      window                = a_padded[2*digit +: 3];
      digit_one[digit]      = window[1] ^ window[0];
      digit_two[digit]      = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      digit_negative[digit] = window[2] & ~(window[1] & window[0]);
    end
  end

  logic [33:0] b_extended;
  logic [34:0] b_doubled;

  assign b_extended = {b[31], b[31], b};
  assign b_doubled  = {b_extended, 1'b0};

  // Rows carry the inverted sign bit and the folded sign-extension constant,
  // so no row needs sign bits above its top. The +1 of a negated row sits two
  // columns below the next row, except for the last digit, see stage 2.
  logic [33:0]      selected [DIGITS];
  logic [WIDTH-1:0] row      [DIGITS];

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      for (int position = 0; position < 34; position++) begin
        selected[digit][position] = ((digit_one[digit] & b_extended[position])
                                   | (digit_two[digit] & b_doubled[position]))
                                   ^ digit_negative[digit];
      end
    end

    for (int digit = 0; digit < DIGITS; digit++) begin
      row[digit]                = '0;
      row[digit][2*digit +: 33] = selected[digit][32:0];
      row[digit][2*digit + 33]  = ~selected[digit][33];
      if (digit == 0) begin
        row[digit][33] = selected[digit][33];
        row[digit][34] = selected[digit][33];
        row[digit][35] = ~selected[digit][33];
      end
      else begin
        row[digit][2*digit - 2] = digit_negative[digit - 1];
        if (digit < DIGITS - 1) begin
          row[digit][2*digit + 34] = 1'b1;
        end
      end
    end
  end

  // first level, rows 0-3 and rows 4-7
  // Carries out of column 47 are dropped, the product is exact in 48 bits.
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

  // Bit 47 of the tree sum is always one, so it is left out of the register
  // and put back in stage 2. Column 47 holds only the inverted sign bit of
  // row 7, and in column 46 the same sign bit meets the constant one of
  // row 6 and carries into column 47 exactly when it is set.
  logic [WIDTH-2:0] stage1_sum;
  logic [WIDTH-1:0] stage1_carry;
  logic             stage1_negative;

  always_ff @(posedge clk) begin
    if (enable) begin
      stage1_sum      <= tree_sum[WIDTH-2:0];
      stage1_carry    <= tree_carry[WIDTH-1:0];
      stage1_negative <= digit_negative[DIGITS-1];
    end
  end

  // ==========================================================================
  // Stage 2 : last +1, lower half of the final adder
  // ==========================================================================

  // The +1 of a negated last digit is the ninth input of column 14. It is
  // added here with one full-adder row from column 14 up, which keeps the
  // compressor tree at two levels.
  localparam int LAST_ONE = 2 * (DIGITS - 1);

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] merged_sum;
  logic [WIDTH-1:0] merged_carry;

  assign sum_row = {1'b1, stage1_sum};

  always_comb begin
    merged_sum             = sum_row;
    merged_carry           = stage1_carry;
    merged_carry[LAST_ONE] = 1'b0;
    for (int column = LAST_ONE; column < WIDTH; column++) begin
      logic third;
      third                = (column == LAST_ONE) ? stage1_negative : 1'b0;
      merged_sum[column]   = sum_row[column] ^ stage1_carry[column] ^ third;
      if (column + 1 < WIDTH) begin
        merged_carry[column + 1] = (sum_row[column] & stage1_carry[column])
                                 | (third & (sum_row[column] ^ stage1_carry[column]));
      end
    end
  end

  logic [SPLIT-1:0] lower_total;
  logic             lower_carry_out;

  prefix_adder #(.WIDTH(SPLIT)) u_lower_adder (
    .a         (merged_sum[SPLIT-1:0]),
    .b         (merged_carry[SPLIT-1:0]),
    .carry_in  (1'b0),
    .sum       (lower_total),
    .carry_out (lower_carry_out)
  );

  logic [SPLIT-1:0]       stage2_lower;
  logic                   stage2_carry_out;
  logic [WIDTH-SPLIT-1:0] stage2_upper_sum;
  logic [WIDTH-SPLIT-1:0] stage2_upper_carry;

  always_ff @(posedge clk) begin
    if (enable) begin
      stage2_lower       <= lower_total;
      stage2_carry_out   <= lower_carry_out;
      stage2_upper_sum   <= merged_sum[WIDTH-1:SPLIT];
      stage2_upper_carry <= merged_carry[WIDTH-1:SPLIT];
    end
  end

  // ==========================================================================
  // Stage 3 : upper half of the final adder
  // ==========================================================================

  logic [WIDTH-SPLIT-1:0] upper_total;

  prefix_adder #(.WIDTH(WIDTH - SPLIT)) u_upper_adder (
    .a         (stage2_upper_sum),
    .b         (stage2_upper_carry),
    .carry_in  (stage2_carry_out),
    .sum       (upper_total),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      product <= {upper_total, stage2_lower};
    end
  end

endmodule
