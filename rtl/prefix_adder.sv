// ============================================================================
// prefix_adder.sv : Brent-Kung parallel-prefix adder
// ============================================================================

module prefix_adder #(
  parameter int WIDTH      = 32,
  parameter bit LATE_CARRY = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // Brent-Kung tree as in "Hardware Implementation of 32-Bit High-Speed
  // Direct Digital Frequency Synthesizer", section 3.1
  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH:0]   carry;

  always_comb begin
    bit_propagate = a ^ b;
    bit_generate  = a & b;

    // An early carry in is merged into bit 0. A late one is applied after
    // the tree, so it passes only one and-or level.
    group_propagate   = bit_propagate;
    group_generate    = bit_generate;
    if (!LATE_CARRY) begin
      group_generate[0] = bit_generate[0] | (bit_propagate[0] & carry_in);
    end

    // up-sweep tree
    for (int level = 0; level < LEVELS; level++) begin
      for (int position = WIDTH - 1; position >= 0; position--) begin
        if ((position + 1) % (2 << level) == 0) begin
          group_generate[position]  = group_generate[position]
                                    | (group_propagate[position] & group_generate[position - (1 << level)]);
          group_propagate[position] = group_propagate[position] & group_propagate[position - (1 << level)];
        end
      end
    end

    // down-sweep tree
    for (int level = LEVELS - 2; level >= 0; level--) begin
      for (int position = WIDTH - 1; position >= 0; position--) begin
        if ((position + 1) % (2 << level) == (1 << level) && position + 1 > (2 << level)) begin
          group_generate[position]  = group_generate[position]
                                    | (group_propagate[position] & group_generate[position - (1 << level)]);
          group_propagate[position] = group_propagate[position] & group_propagate[position - (1 << level)];
        end
      end
    end

    // sum bits
    carry[0] = carry_in;
    if (LATE_CARRY) begin
      carry[WIDTH:1] = group_generate | (group_propagate & {WIDTH{carry_in}});
    end
    else begin
      carry[WIDTH:1] = group_generate;
    end
    sum = bit_propagate ^ carry[WIDTH-1:0];
  end

  assign carry_out = carry[WIDTH];

endmodule
