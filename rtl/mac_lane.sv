// ============================================================================
// mac_lane.sv : one multiply-accumulate lane
// ============================================================================

module mac_lane
  import xfmr_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                   clk,
  input  logic                                   hold,
  input  logic                                   scan_en,

  // issue
  input  logic [PHASE_WIDTH-1:0]                 issue_phase,
  input  logic [2:0]                             coef_rel,
  input  logic [COEF_STAGE:0][WIDE_WIDTH-1:0]    coef_window,
  input  logic [2:0][BEAT_WIDTH-1:0]             beats,

  // rounded term stage
  input  logic                                   term_valid,
  input  logic [PHASE_WIDTH-1:0]                 term_phase,

  output logic [TERMINALS-1:0][SUM_WIDTH-1:0]    partial
);

  // ==========================================================================
  // Operand selection
  // ==========================================================================

  logic [2:0]                   coef_word;
  logic [2:0]                   coef_position;
  logic [2:0]                   column;
  logic [2:0]                   location;
  logic [WIDE_WIDTH-1:0]        word_data;
  logic signed [COEF_WIDTH-1:0] coef_next;
  logic signed [VALUE_WIDTH-1:0] voltage_next;

  always_comb begin
    coef_word     = '0;
    coef_position = '0;
    column        = '0;
    for (int phase = 0; phase < SLOT; phase++) begin
      if (int'(issue_phase) == phase && product_valid(LANE, phase)) begin
        coef_word     = 3'(product_word(LANE, phase));
        coef_position = 3'(product_position(LANE, phase));
        column        = 3'(product_column(LANE, phase));
      end
    end
  end

  // The word sits in the wrapper registers (location 0) or in an older copy
  assign location = coef_rel - coef_word;

  always_comb begin
    word_data = coef_window[0];
    for (int copy = 1; copy <= COEF_STAGE; copy++) begin
      if (int'(location) == copy) begin
        word_data = coef_window[copy];
      end
    end
  end

  always_comb begin
    coef_next = word_data[COEF_WIDTH-1:0];
    for (int position = 1; position < 8; position++) begin
      if (int'(coef_position) == position) begin
        coef_next = word_data[COEF_WIDTH * position +: COEF_WIDTH];
      end
    end
  end

  always_comb begin
    case (column)
      3'd0:    voltage_next = beats[0][31:0];
      3'd1:    voltage_next = beats[0][63:32];
      3'd2:    voltage_next = beats[1][31:0];
      3'd3:    voltage_next = beats[1][63:32];
      3'd4:    voltage_next = beats[2][31:0];
      default: voltage_next = beats[2][63:32];
    endcase
  end

  // ==========================================================================
  // Operand registers and multiplier
  // ==========================================================================

  logic                            run_clk;
  logic signed [COEF_WIDTH-1:0]    coef;
  logic signed [VALUE_WIDTH-1:0]   voltage;
  logic signed [PRODUCT_WIDTH-1:0] product;

  clock_gate u_run_gate (
    .clk     (clk),
    .enable  (!hold),
    .test_en (scan_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk) begin
    coef    <= coef_next;
    voltage <= voltage_next;
  end

  booth_mult u_mult (
    .clk     (clk),
    .enable  (!hold),
    .a       (coef),
    .b       (voltage),
    .product (product)
  );

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  localparam logic signed [SUM_WIDTH-1:0] HIGH = SUM_WIDTH'((64'sd1 <<< (VALUE_WIDTH - 1)) - 1);
  localparam logic signed [SUM_WIDTH-1:0] LOW  = -(SUM_WIDTH'(64'sd1 <<< (VALUE_WIDTH - 1)));

  logic signed [SUM_WIDTH-1:0] truncated;
  logic                        round_up;
  logic                        above;
  logic                        below;
  logic signed [SUM_WIDTH-1:0] term;
  logic                        carry;

  // The rounding increment enters the accumulator adder as its carry, so
  // no separate incrementer is needed. Rounding is half away from
  // zero, so a negative product rounds up only above the half.
  assign truncated = product[PRODUCT_SHIFT +: SUM_WIDTH];
  assign round_up  = product[PRODUCT_SHIFT-1] & (~product[PRODUCT_WIDTH-1] | (|product[PRODUCT_SHIFT-2:0]));

  // Range checks on the top bits, so no comparator precedes the adder. A
  // truncated value of exactly HIGH saturates as well, since rounding can
  // only raise it.
  assign above = ~truncated[SUM_WIDTH-1] & ((|truncated[SUM_WIDTH-2:VALUE_WIDTH-1]) | (&truncated[VALUE_WIDTH-2:0]));
  assign below = truncated[SUM_WIDTH-1] & ~(&truncated[SUM_WIDTH-2:VALUE_WIDTH-1]);

  always_comb begin
    term  = truncated;
    carry = round_up;
    if (above) begin
      term  = HIGH;
      carry = 1'b0;
    end else if (below) begin
      term  = LOW;
      carry = 1'b0;
    end
  end

  // Rounded term register
  logic signed [SUM_WIDTH-1:0] addend;
  logic                        addend_carry;

  always_ff @(posedge run_clk) begin
    addend       <= term;
    addend_carry <= carry;
  end

  // ==========================================================================
  // Row accumulators
  // ==========================================================================

  // One adder serves every row of the lane, since a lane adds one product
  // per cycle. The first product of a row in the slot replaces the old sum.
  // The row is decoded from the tag of the term stage, and its old sum is
  // selected a cycle ahead, so that only the add remains before the row
  // register. A lane never adds to one row in two cycles running, since
  // LANES is not a multiple of six, so the selected sum is never stale.
  logic [TERMINALS-1:0]        row_hit_next;
  logic                        first_next;
  logic [2:0]                  row_next;
  logic [TERMINALS-1:0]        row_hit;
  logic signed [SUM_WIDTH-1:0] base;
  logic [SUM_WIDTH:0]          sum_carry;
  logic signed [SUM_WIDTH-1:0] sum_next;

  always_comb begin
    row_hit_next = '0;
    first_next   = 1'b0;
    row_next     = '0;
    for (int phase = 0; phase < SLOT; phase++) begin
      if (term_valid && int'(term_phase) == phase && product_valid(LANE, phase)) begin
        row_hit_next[product_row(LANE, phase)] = 1'b1;
        first_next                             = product_first(LANE, phase);
        row_next                               = 3'(product_row(LANE, phase));
      end
    end
  end

  always_ff @(posedge run_clk) begin
    row_hit <= row_hit_next;
    base    <= first_next ? '0 : partial[row_next];
  end

  always_ff @(posedge clk) begin
    if (!hold && |row_hit_next && !first_next) begin
      assert (!row_hit[row_next]);
    end
  end
  assign sum_carry = {base, 1'b1} + {addend, addend_carry};
  assign sum_next  = sum_carry[SUM_WIDTH:1];

  for (genvar target = 0; target < TERMINALS; target++) begin : g_row
    if (lane_has_row(LANE, target)) begin : g_used
      logic                  row_clk;
      logic [SUM_WIDTH-1:0]  sum;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (!hold && row_hit[target]),
        .test_en (scan_en),
        .gclk    (row_clk)
      );

      always_ff @(posedge row_clk) begin
        sum <= sum_next;
      end

      assign partial[target] = sum;
    end else begin : g_unused
      assign partial[target] = '0;
    end
  end

endmodule
