// ============================================================================
// output_stage.sv : history sums, state writes and history link
// ============================================================================

module output_stage
  import xfmr_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         close_n,
  input  logic                                         hold,
  input  logic                                         scan_en,

  // lane sums and offset steps
  input  logic [LANES-1:0][TERMINALS-1:0][SUM_WIDTH-1:0] partial,
  input  logic [LIMBS-1:0][VALUE_WIDTH-1:0]            offset_step,
  input  logic                                         acc_valid,
  input  logic [PHASE_WIDTH-1:0]                       acc_phase,
  input  logic [INDEX_WIDTH-1:0]                       acc_index,

  // previous history currents as they arrive
  input  logic                                         state_arrive,
  input  logic [3:0]                                   state_word,
  input  logic [BEAT_WIDTH-1:0]                        state_rdata,

  // words of the issuing transformer
  input  logic                                         issue_start,
  input  logic [INDEX_WIDTH-1:0]                       issue_index,
  input  logic [2:0][BEAT_WIDTH-1:0]                   beats,
  input  logic [LIMBS-1:0][FLUX_WIDTH-1:0]             flux,

  // state write port
  output logic                                         state_write,
  output logic [7:0]                                   state_waddr,
  output logic [BEAT_WIDTH-1:0]                        state_wdata,
  output logic                                         drained,

  // history link
  output logic [BEAT_WIDTH-1:0]                        sh_data,
  output logic                                         sh_valid,
  input  logic                                         sh_ready,
  output logic [INDEX_WIDTH-1:0]                       sh_index,
  output logic [1:0]                                   sh_beat
);

  localparam logic signed [SUM_WIDTH-1:0] HIGH = SUM_WIDTH'((64'sd1 <<< (VALUE_WIDTH - 1)) - 1);
  localparam logic signed [SUM_WIDTH-1:0] LOW  = -(SUM_WIDTH'(64'sd1 <<< (VALUE_WIDTH - 1)));

  // ==========================================================================
  // History sums
  // ==========================================================================

  // All lane sums of a slot are final in the cycle after its last
  // accumulation, and stay so for that cycle only.
  logic                                        run_clk;
  logic                                        middle_go;
  logic                                        high_go;
  logic [INDEX_WIDTH-1:0]                      sum_index;
  logic [TERMINALS-1:0][SUM_WIDTH-1:0]         old;
  logic [TERMINALS-1:0][SUM_WIDTH-1:0]         history;
  logic [TERMINALS-1:0][VALUE_WIDTH-1:0]       current;
  logic                                        last_acc;

  assign last_acc = acc_valid && acc_phase == PHASE_WIDTH'(SLOT - 1);

  clock_gate u_run_gate (
    .clk     (clk),
    .enable  (!hold),
    .test_en (scan_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_go <= 1'b0;
      high_go   <= 1'b0;
    end else begin
      middle_go <= last_acc;
      high_go   <= middle_go;
    end
  end

  // The low parts of the lane sums are final in the cycle of the last
  // accumulation, a cycle ahead of the high parts. The sum is resolved in
  // three fields (bits 9:0, 21:10 and 34:22), one per stage, and the carries
  // of a field reach the next one a stage later, so that no stage holds a
  // carry chain of more than 14 bits. Bits 15:10 and the two parts of the
  // high field are added a stage ahead of their field, while their terms
  // are valid. The old currents and offset steps stay valid through the
  // second stage.
  function automatic int row_terms();
    int most;
    most = 0;
    for (int row = 0; row < TERMINALS; row++) begin
      int count;
      count = 2;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_has_row(lane, row)) begin
          count++;
        end
      end
      if (count > most) begin
        most = count;
      end
    end
    return most;
  endfunction

  // field boundaries
  localparam int TERMS        = LANES + 2;
  localparam int CARRY_WIDTH  = $clog2(row_terms());
  localparam int LOW_WIDTH    = 10;
  localparam int MIDDLE_WIDTH = 12;
  localparam int HIGH_WIDTH   = SUM_WIDTH - LOW_WIDTH - MIDDLE_WIDTH;
  localparam int PART_WIDTH   = SUM_SPLIT - LOW_WIDTH;
  localparam int HIGH_SPLIT   = 6;
  localparam int TOP_WIDTH    = HIGH_WIDTH - HIGH_SPLIT;
  localparam int HIGH_START   = LOW_WIDTH + MIDDLE_WIDTH;
  localparam int TOP_START    = HIGH_START + HIGH_SPLIT;

  logic low_clk;
  logic middle_clk;
  logic high_clk;

  clock_gate u_low_gate (
    .clk     (clk),
    .enable  (last_acc && !hold),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  clock_gate u_middle_gate (
    .clk     (clk),
    .enable  (middle_go && !hold),
    .test_en (scan_en),
    .gclk    (middle_clk)
  );

  clock_gate u_high_gate (
    .clk     (clk),
    .enable  (high_go && !hold),
    .test_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge low_clk) begin
    sum_index <= acc_index;
  end

  for (genvar row = 0; row < TERMINALS; row++) begin : g_sum
    logic [TERMS-1:0][SUM_WIDTH-1:0]       term;
    logic [LOW_WIDTH+CARRY_WIDTH-1:0]      low_total;
    logic [PART_WIDTH+CARRY_WIDTH-1:0]     part_total;
    logic [MIDDLE_WIDTH+CARRY_WIDTH-1:0]   middle_total;
    logic [HIGH_SPLIT+CARRY_WIDTH-1:0]     high_part_total;
    logic [TOP_WIDTH-1:0]                  top_total;
    logic [HIGH_WIDTH-1:0]                 high_total;
    logic [LOW_WIDTH+CARRY_WIDTH-1:0]      low;
    logic [PART_WIDTH+CARRY_WIDTH-1:0]     middle_part;
    logic [MIDDLE_WIDTH+CARRY_WIDTH-1:0]   middle;
    logic [HIGH_SPLIT+CARRY_WIDTH-1:0]     high_part;
    logic [TOP_WIDTH-1:0]                  top_part;
    logic [HIGH_WIDTH-1:0]                 high;

    // old current, offset step and the lanes that reach this row
    assign term[0] = old[row];

    if (row < LIMBS) begin : g_step
      assign term[1] = SUM_WIDTH'(signed'(offset_step[row]));
    end else begin : g_no_step
      assign term[1] = '0;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (lane_has_row(lane, row)) begin : g_used
        assign term[lane + 2] = partial[lane][row];
      end else begin : g_unused
        assign term[lane + 2] = '0;
      end
    end

    // One sum of all terms in each field, so that synthesis builds a single
    // carry-save tree over the lanes that reach this row

    // first stage, lane low parts
    always_comb begin
      logic [SUM_WIDTH-1:0] word;
      low_total  = '0;
      part_total = '0;
      for (int index = 0; index < TERMS; index++) begin
        word       = term[index];
        low_total  = low_total + (LOW_WIDTH + CARRY_WIDTH)'(word[LOW_WIDTH-1:0]);
        part_total = part_total + (PART_WIDTH + CARRY_WIDTH)'(word[SUM_SPLIT-1:LOW_WIDTH]);
      end
    end

    always_ff @(posedge low_clk) begin
      low         <= low_total;
      middle_part <= part_total;
    end

    // second stage, lane high parts
    always_comb begin
      logic [SUM_WIDTH-1:0] word;
      middle_total    = (MIDDLE_WIDTH + CARRY_WIDTH)'(middle_part)
                      + (MIDDLE_WIDTH + CARRY_WIDTH)'(low[LOW_WIDTH+CARRY_WIDTH-1:LOW_WIDTH]);
      high_part_total = '0;
      top_total       = '0;
      for (int index = 0; index < TERMS; index++) begin
        word            = term[index];
        middle_total    = middle_total
                        + (MIDDLE_WIDTH + CARRY_WIDTH)'({word[HIGH_START-1:SUM_SPLIT], {PART_WIDTH{1'b0}}});
        high_part_total = high_part_total + (HIGH_SPLIT + CARRY_WIDTH)'(word[TOP_START-1:HIGH_START]);
        top_total       = top_total + word[SUM_WIDTH-1:TOP_START];
      end
    end

    always_ff @(posedge middle_clk) begin
      middle    <= middle_total;
      high_part <= high_part_total;
      top_part  <= top_total;
    end

    // third stage, carries into the high field
    assign high_total = {top_part, high_part[HIGH_SPLIT-1:0]}
                      + HIGH_WIDTH'({high_part[HIGH_SPLIT+CARRY_WIDTH-1:HIGH_SPLIT], {HIGH_SPLIT{1'b0}}})
                      + HIGH_WIDTH'(middle[MIDDLE_WIDTH+CARRY_WIDTH-1:MIDDLE_WIDTH]);

    always_ff @(posedge high_clk) begin
      high <= high_total;
    end

    assign history[row] = {high, middle[MIDDLE_WIDTH-1:0], low[LOW_WIDTH-1:0]};

    // The sum is kept at full width and saturated on its way out, so that
    // the adder stage carries no range check. Saturation looks at the bits
    // above the result, not at a comparator.
    always_comb begin
      if (!history[row][SUM_WIDTH-1] && |history[row][SUM_WIDTH-2:VALUE_WIDTH-1]) begin
        current[row] = HIGH[VALUE_WIDTH-1:0];
      end else if (history[row][SUM_WIDTH-1] && !(&history[row][SUM_WIDTH-2:VALUE_WIDTH-1])) begin
        current[row] = LOW[VALUE_WIDTH-1:0];
      end else begin
        current[row] = history[row][VALUE_WIDTH-1:0];
      end
    end
  end

  // Old currents from the state memory. The next transformer's words are
  // read from the cycle after the second stage on and land two cycles after
  // their read, while this transformer's beats may still be leaving, so the
  // new sums stay in the stage registers and never pass through here.
  for (genvar beat = 0; beat < 3; beat++) begin : g_history
    logic                    history_clk;
    logic                    arrive;
    logic [BEAT_WIDTH-1:0]   pair;

    assign arrive = state_arrive && state_word == STATE_HISTORY + 4'(beat);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (arrive),
      .test_en (scan_en),
      .gclk    (history_clk)
    );

    always_ff @(posedge history_clk) begin
      pair <= state_rdata;
    end

    assign old[2 * beat]     = SUM_WIDTH'(signed'(pair[VALUE_WIDTH-1:0]));
    assign old[2 * beat + 1] = SUM_WIDTH'(signed'(pair[BEAT_WIDTH-1:VALUE_WIDTH]));
  end

  // ==========================================================================
  // Beats and late state writes
  // ==========================================================================

  logic                   push_active;
  logic [1:0]             push_beat;
  logic [INDEX_WIDTH-1:0] push_index;
  logic                   push;
  logic [BEAT_WIDTH-1:0]  push_data;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_active <= 1'b0;
      push_beat   <= '0;
    end else if (high_go) begin
      push_active <= 1'b1;
      push_beat   <= '0;
    end else if (push_active) begin
      push_active <= push_beat != 2'd2;
      push_beat   <= push_beat + 1'b1;
    end
  end

  always_ff @(posedge run_clk) begin
    if (high_go) begin
      push_index <= sum_index;
    end
  end

  assign push      = push_active & ~hold;

  always_comb begin
    case (push_beat)
      2'd0:    push_data = {current[1], current[0]};
      2'd1:    push_data = {current[3], current[2]};
      default: push_data = {current[5], current[4]};
    endcase
  end
  assign drained   = push && push_beat == 2'd2;

  // ==========================================================================
  // Early state writes
  // ==========================================================================

  // Voltages and fluxes are written from phase 1 of the slot. A late write
  // of the previous transformer takes the port first. Five writes finish by
  // phase 8, before the beat and flux registers are reloaded.
  logic [2:0]             early_count;
  logic [INDEX_WIDTH-1:0] early_index;
  logic                   early;
  logic [3:0]             early_word;
  logic [BEAT_WIDTH-1:0]  early_data;

  assign early = early_count != 3'd5 && !push_active && !hold;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_count <= 3'd5;
    end else if (issue_start) begin
      early_count <= '0;
    end else if (early_count != 3'd5 && !push_active) begin
      early_count <= early_count + 1'b1;
    end
  end

  always_ff @(posedge run_clk) begin
    if (issue_start) begin
      early_index <= issue_index;
    end
  end

  always_comb begin
    case (early_count)
      3'd0:    early_word = STATE_VOLTAGE;
      3'd1:    early_word = STATE_VOLTAGE + 4'd1;
      3'd2:    early_word = STATE_VOLTAGE + 4'd2;
      3'd3:    early_word = STATE_FLUX;
      default: early_word = STATE_FLUX + 4'd1;
    endcase
  end

  always_comb begin
    case (early_count)
      3'd0:    early_data = beats[0];
      3'd1:    early_data = beats[1];
      3'd2:    early_data = beats[2];
      3'd3:    early_data = {flux[1][23:0], flux[0]};
      default: early_data = {8'd0, flux[2], flux[1][39:24]};
    endcase
  end

  assign state_write = push | early;
  assign state_waddr = push ? {push_index, STATE_HISTORY + 4'(push_beat)} : {early_index, early_word};
  assign state_wdata = push ? push_data : early_data;

  // ==========================================================================
  // History link
  // ==========================================================================

  // The output register and two skid entries absorb the beats that the
  // pipeline launches before the registered stall holds it.
  localparam int ENTRY_WIDTH = BEAT_WIDTH + INDEX_WIDTH + 2;

  logic [1:0]             skid_count;
  logic [ENTRY_WIDTH-1:0] skid_first;
  logic [ENTRY_WIDTH-1:0] skid_second;
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic                   out_free;
  logic                   out_load;
  logic                   first_load;
  logic                   second_load;
  logic                   out_clk;
  logic                   first_clk;
  logic                   second_clk;

  assign push_entry  = {push_index, push_beat, push_data};
  assign out_free    = !sh_valid || sh_ready;
  assign out_load    = out_free && (skid_count != 2'd0 || push);
  assign first_load  = (out_free && skid_count != 2'd0) || (push && !out_free && skid_count == 2'd0);
  assign second_load = (out_free && skid_count == 2'd2) || (push && !out_free && skid_count == 2'd1);

  always_ff @(posedge clk) begin
    if (!close_n) begin
      sh_valid <= 1'b0;
    end else if (out_free) begin
      sh_valid <= skid_count != 2'd0 || push;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else if (out_free && skid_count != 2'd0 && !push) begin
      skid_count <= skid_count - 1'b1;
    end else if (push && !out_free) begin
      skid_count <= skid_count + 1'b1;
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (first_load),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  clock_gate u_second_gate (
    .clk     (clk),
    .enable  (second_load),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge out_clk) begin
    {sh_index, sh_beat, sh_data} <= (skid_count != 2'd0) ? skid_first : push_entry;
  end

  always_ff @(posedge first_clk) begin
    skid_first <= (out_free && skid_count == 2'd2) ? skid_second : push_entry;
  end

  always_ff @(posedge second_clk) begin
    skid_second <= push_entry;
  end

  // No beat may be pushed into a full skid buffer
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (out_free || skid_count != 2'd2);
    end
  end

endmodule
