// ============================================================================
// flux_integrator.sv : limb flux, segment search and offset step
// ============================================================================

module flux_integrator
  import xfmr_pkg::*;
#(
  parameter int LIMB = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           hold,
  input  logic                           scan_en,

  // issue start and the new limb voltage
  input  logic                           start,
  input  logic signed [VALUE_WIDTH-1:0]  voltage,

  // state and table words as they arrive
  input  logic                           state_arrive,
  input  logic [3:0]                     state_word,
  input  logic [BEAT_WIDTH-1:0]          state_rdata,
  input  logic                           mag_arrive,
  input  logic [7:0]                     mag_addr,
  input  logic [WIDE_WIDTH-1:0]          mag_rdata,

  // segment registers
  input  logic                           seg_write,
  input  logic [INDEX_WIDTH-1:0]         seg_write_index,
  input  logic [SEG_WIDTH-1:0]           seg_wdata,
  input  logic [INDEX_WIDTH-1:0]         seg_host_index,
  output logic [SEG_WIDTH-1:0]           seg_host_rdata,
  input  logic [INDEX_WIDTH-1:0]         seg_rebuild_index,
  output logic [SEG_WIDTH-1:0]           seg_rebuild_rdata,

  output logic signed [FLUX_WIDTH-1:0]   flux,
  output logic signed [VALUE_WIDTH-1:0]  offset_step,
  output logic                           mark,
  output logic                           changed
);

  localparam logic signed [FLUX_WIDTH+1:0]  FLUX_HIGH   = (42'sd1 <<< (FLUX_WIDTH - 1)) - 1;
  localparam logic signed [FLUX_WIDTH+1:0]  FLUX_LOW    = -(42'sd1 <<< (FLUX_WIDTH - 1));
  localparam logic signed [VALUE_WIDTH:0]   STEP_HIGH   = (33'sd1 <<< (VALUE_WIDTH - 1)) - 1;
  localparam logic signed [VALUE_WIDTH:0]   STEP_LOW    = -(33'sd1 <<< (VALUE_WIDTH - 1));

  // ==========================================================================
  // Previous flux and voltage
  // ==========================================================================

  logic signed [FLUX_WIDTH-1:0]  flux_old;
  logic signed [VALUE_WIDTH-1:0] voltage_old;
  logic                          voltage_clk;
  logic                          voltage_load;
  logic                          flux_low_load;
  logic                          flux_high_load;

  // Limbs 0 and 1 share state word 0, limb 2 is in word 1. The 40-bit
  // fluxes are packed across words 6 and 7, limb 1 straddling both.
  assign voltage_load   = state_arrive && state_word == STATE_VOLTAGE + 4'(LIMB / 2);
  assign flux_low_load  = state_arrive && state_word == STATE_FLUX;
  assign flux_high_load = state_arrive && state_word == STATE_FLUX + 4'd1;

  clock_gate u_voltage_gate (
    .clk     (clk),
    .enable  (voltage_load),
    .test_en (scan_en),
    .gclk    (voltage_clk)
  );

  always_ff @(posedge voltage_clk) begin
    voltage_old <= state_rdata[VALUE_WIDTH * (LIMB % 2) +: VALUE_WIDTH];
  end

  if (LIMB == 1) begin : g_split
    logic        low_clk;
    logic        high_clk;
    logic [23:0] low;
    logic [15:0] high;

    clock_gate u_low_gate (
      .clk     (clk),
      .enable  (flux_low_load),
      .test_en (scan_en),
      .gclk    (low_clk)
    );

    clock_gate u_high_gate (
      .clk     (clk),
      .enable  (flux_high_load),
      .test_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= state_rdata[63:40];
    end

    always_ff @(posedge high_clk) begin
      high <= state_rdata[15:0];
    end

    assign flux_old = {high, low};
  end else begin : g_whole
    logic whole_clk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (LIMB == 0 ? flux_low_load : flux_high_load),
      .test_en (scan_en),
      .gclk    (whole_clk)
    );

    logic [FLUX_WIDTH-1:0] whole;

    always_ff @(posedge whole_clk) begin
      whole <= (LIMB == 0) ? state_rdata[39:0] : state_rdata[55:16];
    end

    assign flux_old = whole;
  end

  // ==========================================================================
  // Trapezoidal update
  // ==========================================================================

  logic                          flux_clk;
  logic signed [FLUX_WIDTH+1:0]  flux_sum;

  assign flux_sum = (FLUX_WIDTH + 2)'(flux_old) + (FLUX_WIDTH + 2)'(voltage) + (FLUX_WIDTH + 2)'(voltage_old);

  clock_gate u_flux_gate (
    .clk     (clk),
    .enable  (start && !hold),
    .test_en (scan_en),
    .gclk    (flux_clk)
  );

  always_ff @(posedge flux_clk) begin
    if (!flux_sum[FLUX_WIDTH+1] && |flux_sum[FLUX_WIDTH:FLUX_WIDTH-1]) begin
      flux <= FLUX_HIGH[FLUX_WIDTH-1:0];
    end else if (flux_sum[FLUX_WIDTH+1] && !(&flux_sum[FLUX_WIDTH:FLUX_WIDTH-1])) begin
      flux <= FLUX_LOW[FLUX_WIDTH-1:0];
    end else begin
      flux <= flux_sum[FLUX_WIDTH-1:0];
    end
  end

  // ==========================================================================
  // Segment search
  // ==========================================================================

  // Table words arrive in order: breakpoints of limbs 0 to 2, then offsets
  // of segments 0 to 4. The new flux is final before the first of them.
  logic [INDEX_WIDTH-1:0]        mag_index;
  logic [3:0]                    mag_word;
  logic signed [VALUE_WIDTH-1:0] level;
  logic signed [VALUE_WIDTH-1:0] breakpoint [BREAKPOINTS];
  logic [SEG_WIDTH-1:0]          seg_count;
  logic [SEG_WIDTH-1:0]          seg_new;

  assign mag_index = mag_addr[7:4];
  assign mag_word  = mag_addr[3:0];
  assign level     = flux[FLUX_WIDTH-1:8];

  for (genvar point = 0; point < BREAKPOINTS; point++) begin : g_point
    assign breakpoint[point] = mag_rdata[VALUE_WIDTH * point +: VALUE_WIDTH];
  end

  always_comb begin
    seg_count = '0;
    for (int point = 0; point < BREAKPOINTS; point++) begin
      if (level >= breakpoint[point]) begin
        seg_count = seg_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mag_arrive && mag_word == MAG_BREAKPOINT + 4'(LIMB)) begin
      seg_new <= seg_count;
    end
  end

  // ==========================================================================
  // Segment registers
  // ==========================================================================

  logic [TRANSFORMERS-1:0][SEG_WIDTH-1:0] seg_table;
  logic [SEG_WIDTH-1:0]                   seg_old;
  logic                                   last_offset;

  assign seg_old           = seg_table[mag_index];
  assign seg_host_rdata    = seg_table[seg_host_index];
  assign seg_rebuild_rdata = seg_table[seg_rebuild_index];
  assign last_offset       = mag_arrive && mag_word == MAG_OFFSET + 4'(SEGMENTS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_table <= '0;
    end else if (seg_write) begin
      seg_table[seg_write_index] <= seg_wdata;
    end else if (last_offset) begin
      seg_table[mag_index] <= seg_new;
    end
  end

  assign mark    = last_offset;
  assign changed = seg_new != seg_old;

  // ==========================================================================
  // Offset step
  // ==========================================================================

  // d = o[new] - o[old] is gathered as the five offset words pass
  logic                          offset_arrive;
  logic [2:0]                    segment;
  logic signed [VALUE_WIDTH-1:0] offset;
  logic                          add;
  logic                          subtract;
  logic signed [VALUE_WIDTH:0]   step_base;
  logic signed [VALUE_WIDTH:0]   step_term;
  logic [VALUE_WIDTH+1:0]        step_carry;
  logic signed [VALUE_WIDTH:0]   step_next;
  logic signed [VALUE_WIDTH:0]   step_sum;

  assign offset_arrive = mag_arrive && mag_word >= MAG_OFFSET && mag_word <= MAG_OFFSET + 4'(SEGMENTS - 1);
  assign segment       = 3'(mag_word - MAG_OFFSET);
  assign offset        = mag_rdata[32 * LIMB +: 32];
  assign step_base     = (segment == 3'd0) ? '0 : step_sum;
  assign add           = seg_new == segment && seg_old != segment;
  assign subtract      = seg_new != segment && seg_old == segment;

  // A subtraction adds the inverted offset with a carry in, in one adder
  always_comb begin
    step_term = '0;
    if (add) begin
      step_term = 33'(offset);
    end else if (subtract) begin
      step_term = ~33'(offset);
    end
  end

  assign step_carry = {step_base, 1'b1} + {step_term, subtract};
  assign step_next  = step_carry[VALUE_WIDTH+1:1];

  logic step_clk;
  logic result_clk;

  clock_gate u_step_gate (
    .clk     (clk),
    .enable  (offset_arrive),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (last_offset),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge step_clk) begin
    step_sum <= step_next;
  end

  always_ff @(posedge result_clk) begin
    if (!step_next[VALUE_WIDTH] && step_next[VALUE_WIDTH-1]) begin
      offset_step <= STEP_HIGH[VALUE_WIDTH-1:0];
    end else if (step_next[VALUE_WIDTH] && !step_next[VALUE_WIDTH-1]) begin
      offset_step <= STEP_LOW[VALUE_WIDTH-1:0];
    end else begin
      offset_step <= step_next[VALUE_WIDTH-1:0];
    end
  end

endmodule
