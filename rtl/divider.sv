// ============================================================================
// divider.sv : radix-4 pivot reciprocal, trunc(2^30 / d)
// ============================================================================

// The quotient leaves as magnitude and sign. The multipliers apply the sign,
// which keeps a 32-bit negation out of the last iteration.
module divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [15:0] divisor,
  output logic               busy,
  output logic               done,
  output logic        [31:0] quotient,
  output logic               negative
);

  localparam int WIDTH      = 20;
  localparam int ITERATIONS = 16;

  // ==========================================================================
  // Divisor and its triple
  // ==========================================================================

  logic [17:0] triple_sum;

  prefix_adder #(.WIDTH(18)) u_triple_adder (
    .a         ({{2{divisor[15]}}, divisor}),
    .b         ({divisor[15], divisor, 1'b0}),
    .carry_in  (1'b0),
    .sum       (triple_sum),
    .carry_out ()
  );

  logic [15:0] divisor_q;
  logic [17:0] triple_q;
  logic        negative_q;
  logic        zero_q;

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q  <= divisor;
      triple_q   <= triple_sum;
      negative_q <= divisor[15];
      zero_q     <= (divisor == 16'sd0);
    end
  end

  // Signed multiples of the magnitude |d|. A negative divisor already is -|d|,
  // so every multiple is the divisor or its triple, inverted with a carry in
  // where the sign has to change.
  logic [WIDTH-1:0] divisor_wide;
  logic [WIDTH-1:0] triple_wide;
  logic [WIDTH-1:0] plus_one;
  logic [WIDTH-1:0] minus_one;
  logic [WIDTH-1:0] plus_three;
  logic [WIDTH-1:0] minus_three;
  logic             plus_carry;
  logic             minus_carry;

  assign divisor_wide = {{(WIDTH - 16){divisor_q[15]}}, divisor_q};
  assign triple_wide  = {{(WIDTH - 18){triple_q[17]}}, triple_q};
  assign plus_carry   = negative_q;
  assign minus_carry  = ~negative_q;
  assign plus_one     = divisor_wide ^ {WIDTH{plus_carry}};
  assign minus_one    = divisor_wide ^ {WIDTH{minus_carry}};
  assign plus_three   = triple_wide ^ {WIDTH{plus_carry}};
  assign minus_three  = triple_wide ^ {WIDTH{minus_carry}};

  // ==========================================================================
  // Two non-restoring steps per cycle
  // ==========================================================================

  // A negative remainder is kept and corrected by the next step instead of
  // being restored, so each quotient bit is the sign of the new remainder and
  // the quotient needs no final correction. The second step is formed for
  // both signs of the first and chosen afterwards.

  logic [WIDTH-1:0] remainder_q;
  logic [29:0]      partial_q;
  logic [3:0]       count_q;
  logic [1:0]       dividend_bits;
  logic             subtract;

  // the only dividend bit set is bit 30, taken in the first cycle
  assign dividend_bits = (count_q == 4'd0) ? 2'b01 : 2'b00;
  assign subtract      = ~remainder_q[WIDTH-1];

  // first step
  logic [WIDTH-1:0] first_remainder;

  prefix_adder #(.WIDTH(WIDTH)) u_first_adder (
    .a         ({remainder_q[WIDTH-2:0], dividend_bits[1]}),
    .b         (subtract ? minus_one : plus_one),
    .carry_in  (subtract ? minus_carry : plus_carry),
    .sum       (first_remainder),
    .carry_out ()
  );

  // second step
  logic [WIDTH-1:0] second_if_positive;
  logic [WIDTH-1:0] second_if_negative;

  prefix_adder #(.WIDTH(WIDTH)) u_positive_adder (
    .a         ({remainder_q[WIDTH-3:0], dividend_bits}),
    .b         (subtract ? minus_three : plus_one),
    .carry_in  (subtract ? minus_carry : plus_carry),
    .sum       (second_if_positive),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(WIDTH)) u_negative_adder (
    .a         ({remainder_q[WIDTH-3:0], dividend_bits}),
    .b         (subtract ? minus_one : plus_three),
    .carry_in  (subtract ? minus_carry : plus_carry),
    .sum       (second_if_negative),
    .carry_out ()
  );

  logic             first_bit;
  logic             second_bit;
  logic [WIDTH-1:0] second_remainder;

  assign first_bit        = ~first_remainder[WIDTH-1];
  assign second_remainder = first_bit ? second_if_positive : second_if_negative;
  assign second_bit       = ~second_remainder[WIDTH-1];

  // ==========================================================================
  // Zero divisor
  // ==========================================================================

  logic [31:0] final_value;

  assign final_value = zero_q ? 32'h7FFF_FFFF : {partial_q, first_bit, second_bit};

  // ==========================================================================
  // Iteration control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start) begin
      remainder_q <= '0;
      partial_q   <= '0;
    end
    else if (busy) begin
      remainder_q <= second_remainder;
      partial_q   <= {partial_q[27:0], first_bit, second_bit};
    end
  end

  always_ff @(posedge clk) begin
    if (busy && count_q == 4'(ITERATIONS - 1)) begin
      quotient <= final_value;
      negative <= negative_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      count_q <= '0;
    end
    else begin
      done <= 1'b0;
      if (start) begin
        busy    <= 1'b1;
        count_q <= '0;
      end
      else if (busy) begin
        count_q <= count_q + 4'd1;
        if (count_q == 4'(ITERATIONS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
