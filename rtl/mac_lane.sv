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

  // multiplier's last stage
  input  logic                                   mult_valid,
  input  logic [PHASE_WIDTH-1:0]                 mult_phase,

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
    term = truncated;
    if (above) begin
      term = HIGH;
    end else if (below) begin
      term = LOW;
    end
  end

  // ==========================================================================
  // Row accumulators
  // ==========================================================================

  // One adder serves every row of the lane, since a lane adds one product
  // per cycle. The first product of a row in the slot replaces the old sum.
  // The low part of the sum is added in the term stage, straight from the
  // product, and the high part with the low carry in the next cycle, so
  // that no stage carries the whole width. A lane never adds to one row in
  // two cycles running, since LANES is not a multiple of six, so the old
  // high part is always written before it is selected again.
  localparam int HIGH_WIDTH = SUM_WIDTH - SUM_SPLIT;

  logic [TERMINALS-1:0]        row_hit_ahead;
  logic [TERMINALS-1:0]        base_pick_ahead;
  logic [TERMINALS-1:0]        row_hit_next;
  logic [TERMINALS-1:0]        base_pick;
  logic [SUM_WIDTH-1:0]        base_next;
  logic [SUM_SPLIT:0]          low_plain;
  logic [SUM_SPLIT:0]          low_high;
  logic [SUM_SPLIT:0]          low_low;
  logic [SUM_SPLIT:0]          low_total;
  logic [TERMINALS-1:0]        row_hit;
  logic [HIGH_WIDTH-1:0]       high_base;
  logic [HIGH_WIDTH-1:0]       high_addend;
  logic                        low_carry;
  logic [HIGH_WIDTH-1:0]       high_total;

  // The row of the term stage is decoded while its product is in the
  // multiplier's last stage, and moves on with the product. The old sum is
  // picked by a one-hot select, empty for the first product of a row.
  always_comb begin
    row_hit_ahead   = '0;
    base_pick_ahead = '0;
    for (int phase = 0; phase < SLOT; phase++) begin
      if (mult_valid && int'(mult_phase) == phase && product_valid(LANE, phase)) begin
        row_hit_ahead[product_row(LANE, phase)]   = 1'b1;
        base_pick_ahead[product_row(LANE, phase)] = !product_first(LANE, phase);
      end
    end
  end

  always_ff @(posedge run_clk) begin
    row_hit_next <= row_hit_ahead;
    base_pick    <= base_pick_ahead;
  end

  always_comb begin
    base_next = '0;
    for (int target = 0; target < TERMINALS; target++) begin
      if (lane_has_row(LANE, target)) begin
        base_next = base_next | ({SUM_WIDTH{base_pick[target]}} & partial[target]);
      end
    end
  end

  // Low part, term stage. The add runs on the rounded product, and the
  // saturated cases are picked after it, so that the range checks and
  // their wide fanout run beside the carry chain and not in front of it.
  // Synthesis maps a plain + to a ripple chain, which took 24 levels from
  // the product to the low sum (R016), so the adds are prefix adders.
  prefix_adder #(.WIDTH(SUM_SPLIT)) u_low_adder (
    .a         (base_next[SUM_SPLIT-1:0]),
    .b         (truncated[SUM_SPLIT-1:0]),
    .carry_in  (round_up),
    .sum       (low_plain[SUM_SPLIT-1:0]),
    .carry_out (low_plain[SUM_SPLIT])
  );

  prefix_adder #(.WIDTH(SUM_SPLIT)) u_low_high_adder (
    .a         (base_next[SUM_SPLIT-1:0]),
    .b         (HIGH[SUM_SPLIT-1:0]),
    .carry_in  (1'b0),
    .sum       (low_high[SUM_SPLIT-1:0]),
    .carry_out (low_high[SUM_SPLIT])
  );

  prefix_adder #(.WIDTH(SUM_SPLIT)) u_low_low_adder (
    .a         (base_next[SUM_SPLIT-1:0]),
    .b         (LOW[SUM_SPLIT-1:0]),
    .carry_in  (1'b0),
    .sum       (low_low[SUM_SPLIT-1:0]),
    .carry_out (low_low[SUM_SPLIT])
  );

  assign low_total = above ? low_high : below ? low_low : low_plain;

  always_ff @(posedge run_clk) begin
    row_hit     <= row_hit_next;
    high_base   <= base_next[SUM_WIDTH-1:SUM_SPLIT];
    high_addend <= term[SUM_WIDTH-1:SUM_SPLIT];
    low_carry   <= low_total[SUM_SPLIT];
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      assert (!(|(base_pick & row_hit)));
    end
  end

  // high part
  prefix_adder #(.WIDTH(HIGH_WIDTH)) u_high_adder (
    .a         (high_base),
    .b         (high_addend),
    .carry_in  (low_carry),
    .sum       (high_total),
    .carry_out ()
  );

  for (genvar target = 0; target < TERMINALS; target++) begin : g_row
    if (lane_has_row(LANE, target)) begin : g_used
      logic                  low_clk;
      logic                  high_clk;
      logic [SUM_SPLIT-1:0]  low;
      logic [HIGH_WIDTH-1:0] high;

      clock_gate u_low_gate (
        .clk     (clk),
        .enable  (!hold && row_hit_next[target]),
        .test_en (scan_en),
        .gclk    (low_clk)
      );

      clock_gate u_high_gate (
        .clk     (clk),
        .enable  (!hold && row_hit[target]),
        .test_en (scan_en),
        .gclk    (high_clk)
      );

      always_ff @(posedge low_clk) begin
        low <= low_total[SUM_SPLIT-1:0];
      end

      always_ff @(posedge high_clk) begin
        high <= high_total;
      end

      assign partial[target] = {high, low};
    end else begin : g_unused
      assign partial[target] = '0;
    end
  end

endmodule
