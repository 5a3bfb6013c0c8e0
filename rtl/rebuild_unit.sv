// ============================================================================
// rebuild_unit.sv : core-node elimination and Norton matrix output
// ============================================================================

module rebuild_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         close_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [3:0]   index,
  input  logic         bank,
  input  logic [8:0]   seg,
  output logic         busy,
  output logic         done,
  output logic         coef_enable,
  output logic         coef_write,
  output logic         coef_bank,
  output logic [7:0]   coef_addr,
  output logic [127:0] coef_wdata,
  input  logic         coef_rvalid,
  input  logic [127:0] coef_rdata,
  output logic         mag_enable,
  output logic [7:0]   mag_addr,
  input  logic         mag_rvalid,
  input  logic [127:0] mag_rdata,
  output logic [63:0]  sm_data,
  output logic         sm_valid,
  input  logic         sm_ready,
  output logic [3:0]   sm_index,
  output logic [3:0]   sm_beat
);

  localparam int ORDER  = 9;
  localparam int LANES  = 4;
  localparam int SLOTS  = 16;
  localparam int PIVOTS = 3;
  localparam int BEATS  = 9;
  localparam int WORDS  = 5;

  // ==========================================================================
  // Static tables
  // ==========================================================================

  // leakage entry loaded into M[row][column]
  function automatic int leakage_entry(int row, int column);
    if (row < 6 && column < 6) return 6 * column + row;
    if (row < 6)               return 36 + 6 * (column - 6) + row;
    if (column < 6)            return 36 + 6 * (row - 6) + column;
    return 54 + 3 * (column - 6) + (row - 6);
  endfunction

  // Rows and columns 7 and 8 outside the 6x6 block, listed as rings. Ring 8
  // goes round-robin over the lanes and ring 7 starts one lane on, which
  // gives every lane 16 entries and keeps pivot 7 at 13 steps.
  //   ring 8 : (8,0) .. (8,5), (8,8), (0,8) .. (5,8)
  //   ring 7 : (7,0) .. (7,5), (7,7), (7,8), (0,7) .. (5,7), (8,7)
  function automatic int ring_row(int ring, int item);
    if (ring == 8) return (item < 7) ? 8 : item - 7;
    if (item < 8)  return 7;
    if (item < 14) return item - 8;
    return 8;
  endfunction

  function automatic int ring_column(int ring, int item);
    if (ring == 8) return (item < 6) ? item : 8;
    if (item < 6)  return item;
    if (item == 7) return 8;
    return 7;
  endfunction

  function automatic int ring_lane(int ring, int item);
    return (ring == 8) ? item % 4 : (item + 1) % 4;
  endfunction

  // Updated entries in issue priority. The diagonals that the next division
  // waits for come first. The 6x6 block follows in column-major order, so
  // that the last pivot produces one link beat per step, lane l taking entry
  // 4s+l in step s.
  //   position 0      : M[7][7]
  //   position 1      : M[8][8]
  //   positions 2-37  : 6x6 block, n = position - 2
  //   positions 38-49 : rest of ring 8
  //   positions 50-63 : rest of ring 7
  function automatic int candidate_ring(int position);
    if (position == 0)  return 7;
    if (position == 1)  return 8;
    if (position < 38)  return 0;
    if (position < 50)  return 8;
    return 7;
  endfunction

  function automatic int candidate_item(int position);
    int item;
    if (position < 2)  return 6;
    if (position < 38) return position - 2;
    item = (position < 50) ? position - 38 : position - 50;
    return (item >= 6) ? item + 1 : item;
  endfunction

  function automatic int candidate_row(int position);
    int ring;
    ring = candidate_ring(position);
    if (ring == 0) return candidate_item(position) % 6;
    return ring_row(ring, candidate_item(position));
  endfunction

  function automatic int candidate_column(int position);
    int ring;
    ring = candidate_ring(position);
    if (ring == 0) return candidate_item(position) / 6;
    return ring_column(ring, candidate_item(position));
  endfunction

  function automatic int candidate_lane(int position);
    int ring;
    ring = candidate_ring(position);
    if (ring == 0) return candidate_item(position) % 4;
    return ring_lane(ring, candidate_item(position));
  endfunction

  function automatic int owned_position(int lane, int slot);
    int count;
    count = 0;
    for (int position = 0; position < 64; position++) begin
      if (candidate_lane(position) == lane) begin
        if (count == slot) return position;
        count++;
      end
    end
    return 0;
  endfunction

  function automatic int owned_row(int lane, int slot);
    return candidate_row(owned_position(lane, slot));
  endfunction

  function automatic int owned_column(int lane, int slot);
    return candidate_column(owned_position(lane, slot));
  endfunction

  // rows not yet eliminated by pivot 6 + pivot
  function automatic bit remaining(int line, int pivot);
    return (line < 6) || (line > 6 + pivot);
  endfunction

  function automatic int scheduled_slot(int lane, int pivot, int step);
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (remaining(owned_row(lane, slot), pivot) && remaining(owned_column(lane, slot), pivot)) begin
        if (count == step) return slot;
        count++;
      end
    end
    return -1;
  endfunction

  function automatic int owner_lane(int row, int column);
    for (int position = 0; position < 64; position++) begin
      if (candidate_row(position) == row && candidate_column(position) == column) return candidate_lane(position);
    end
    return -1;
  endfunction

  function automatic int owner_slot(int row, int column);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (owned_row(lane, slot) == row && owned_column(lane, slot) == column) return slot;
      end
    end
    return -1;
  endfunction

  // scale products: lane l forms u[SCALE_COLUMN] in scale step 0 and 1
  function automatic int scale_column(int step, int lane);
    if (step == 0) return (lane < 2) ? 7 + lane : lane - 2;
    return lane + 2;
  endfunction

  function automatic int scale_lane(int column);
    for (int step = 0; step < 2; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (scale_column(step, lane) == column) return lane;
      end
    end
    return -1;
  endfunction

  function automatic int last_step(int pivot);
    int steps;
    steps = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int step = 0; step < SLOTS; step++) begin
        if (scheduled_slot(lane, pivot, step) >= 0 && step + 1 > steps) steps = step + 1;
      end
    end
    return steps - 1;
  endfunction

  localparam logic [4*PIVOTS-1:0] LAST_STEP = {4'(last_step(2)), 4'(last_step(1)), 4'(last_step(0))};

  // ==========================================================================
  // Control
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT,
    SCALE,
    UPDATE,
    FINISH
  } state_t;

  state_t     state_q;
  logic [3:0] index_q;
  logic       bank_q;
  logic [8:0] seg_q;
  logic [2:0] read_count_q;
  logic [3:0] step_q;
  logic [1:0] pivot_q;
  logic       quotient_ready_q;
  logic       divide_start_q;
  logic [1:0] divide_pivot_q;
  logic [3:0] beats_ready_q;
  logic [3:0] beat_count_q;
  logic [2:0] words_written_q;

  logic               accept;
  logic               divider_done;
  logic signed [31:0] quotient;
  logic               all_sent;
  logic               all_written;

  // per-lane writeback, filled in below
  logic                    writeback_valid  [LANES];
  logic                    writeback_scale  [LANES];
  logic [3:0]              writeback_index  [LANES];
  logic [1:0]              writeback_pivot  [LANES];
  logic [15:0]             lane_result      [LANES];

  assign accept      = close_n && (state_q == IDLE) && start;
  assign all_sent    = (beat_count_q == 4'(BEATS)) && (!sm_valid || sm_ready);
  assign all_written = (words_written_q == 3'(WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= IDLE;
      index_q          <= '0;
      bank_q           <= 1'b0;
      seg_q            <= '0;
      read_count_q     <= '0;
      step_q           <= '0;
      pivot_q          <= '0;
      quotient_ready_q <= 1'b0;
      busy             <= 1'b0;
      done             <= 1'b0;
    end
    else begin
      done <= 1'b0;
      if (divider_done) begin
        quotient_ready_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q          <= LOAD;
            index_q          <= index;
            bank_q           <= bank;
            seg_q            <= seg;
            read_count_q     <= 3'd1;
            pivot_q          <= '0;
            quotient_ready_q <= 1'b0;
            busy             <= 1'b1;
          end
        end

        LOAD: begin
          read_count_q <= read_count_q + 3'd1;
          if (read_count_q == 3'd7) begin
            state_q <= WAIT;
          end
        end

        WAIT: begin
          if (quotient_ready_q || divider_done) begin
            state_q          <= SCALE;
            step_q           <= '0;
            quotient_ready_q <= 1'b0;
          end
        end

        // two issue steps, then three cycles until u is written
        SCALE: begin
          step_q <= step_q + 4'd1;
          if (step_q == 4'd4) begin
            state_q <= UPDATE;
            step_q  <= '0;
          end
        end

        UPDATE: begin
          step_q <= step_q + 4'd1;
          if (step_q == LAST_STEP[4 * pivot_q +: 4]) begin
            step_q <= '0;
            if (pivot_q == 2'(PIVOTS - 1)) begin
              state_q <= FINISH;
            end
            else begin
              state_q <= WAIT;
              pivot_q <= pivot_q + 2'd1;
            end
          end
        end

        FINISH: begin
          if (all_sent && all_written) begin
            state_q <= IDLE;
            busy    <= 1'b0;
            done    <= 1'b1;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Memory requests
  // ==========================================================================

  // The diagonal word and its table word go first and together, so that the
  // first division can start as soon as they arrive.
  function automatic logic [3:0] read_word(logic [2:0] count);
    case (count)
      3'd0:    return 4'd11;
      3'd1:    return 4'd12;
      default: return 4'(count + 3'd3);
    endcase
  endfunction

  logic [63:0] beat_value [BEATS];
  logic        first_read;
  logic        next_read;
  logic        link_load;
  logic        write_issue;

  // A word is written when its last beat enters the link register, which
  // then still holds the word's first beat. Reads are over long before.
  assign first_read  = accept;
  assign next_read   = close_n && (state_q == LOAD);
  assign write_issue = link_load && (beat_count_q[0] || beat_count_q == 4'(BEATS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_enable     <= 1'b0;
      coef_write      <= 1'b0;
      coef_bank       <= 1'b0;
      coef_addr       <= '0;
      mag_enable      <= 1'b0;
      mag_addr        <= '0;
      words_written_q <= '0;
    end
    else begin
      coef_enable <= 1'b0;
      coef_write  <= 1'b0;
      mag_enable  <= 1'b0;

      if (first_read) begin
        coef_enable     <= 1'b1;
        coef_bank       <= bank;
        coef_addr       <= {index, read_word(3'd0)};
        mag_enable      <= 1'b1;
        mag_addr        <= {index, 4'd8};
        words_written_q <= '0;
      end
      else if (next_read) begin
        coef_enable <= 1'b1;
        coef_bank   <= bank_q;
        coef_addr   <= {index_q, read_word(read_count_q)};
        if (read_count_q < 3'd3) begin
          mag_enable <= 1'b1;
          mag_addr   <= {index_q, 4'd8 + 4'(read_count_q)};
        end
      end
      else if (write_issue) begin
        coef_enable     <= 1'b1;
        coef_write      <= 1'b1;
        coef_bank       <= ~bank_q;
        coef_addr       <= {index_q, 1'b0, words_written_q};
        words_written_q <= words_written_q + 3'd1;
      end
    end
  end

  // write data only moves with a write
  logic write_data_clock;

  clock_gate u_write_data_gate (
    .clk     (clk),
    .enable  (write_issue),
    .test_en (scan_en),
    .gclk    (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    if (beat_count_q == 4'(BEATS - 1)) begin
      coef_wdata <= {64'd0, beat_value[beat_count_q]};
    end
    else begin
      coef_wdata <= {beat_value[beat_count_q], sm_data};
    end
  end

  // read tags, aligned with the read data two cycles later
  logic [1:0] coef_tag_valid_q;
  logic [3:0] coef_tag_word_q [2];
  logic [1:0] mag_tag_valid_q;
  logic [1:0] mag_tag_limb_q  [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_tag_valid_q <= '0;
      mag_tag_valid_q  <= '0;
    end
    else begin
      coef_tag_valid_q <= {coef_tag_valid_q[0], coef_enable & ~coef_write};
      mag_tag_valid_q  <= {mag_tag_valid_q[0], mag_enable};
    end
  end

  always_ff @(posedge clk) begin
    coef_tag_word_q[0] <= coef_addr[3:0];
    coef_tag_word_q[1] <= coef_tag_word_q[0];
    mag_tag_limb_q[0]  <= 2'(mag_addr[3:0] - 4'd8);
    mag_tag_limb_q[1]  <= mag_tag_limb_q[0];
  end

  logic       coef_arrival;
  logic [3:0] coef_arrival_word;
  logic       mag_arrival;
  logic [1:0] mag_arrival_limb;

  assign coef_arrival      = coef_rvalid & coef_tag_valid_q[1];
  assign coef_arrival_word = coef_tag_word_q[1];
  assign mag_arrival       = mag_rvalid & mag_tag_valid_q[1];
  assign mag_arrival_limb  = mag_tag_limb_q[1];

  // magnetizing conductance of the limb that arrives, at its segment
  logic [2:0]  arrival_segment;
  logic [15:0] arrival_conductance;

  assign arrival_segment     = seg_q[3 * mag_arrival_limb +: 3];
  assign arrival_conductance = mag_rdata[16 * arrival_segment +: 16];

  // ==========================================================================
  // Working matrix
  // ==========================================================================

  logic [15:0] matrix [ORDER][ORDER];

  function automatic logic [15:0] saturate16(logic [16:0] value);
    if (value[16] != value[15]) return value[16] ? 16'h8000 : 16'h7FFF;
    return value[15:0];
  endfunction

  for (genvar row = 0; row < ORDER; row++) begin : g_row
    for (genvar column = 0; column < ORDER; column++) begin : g_column
      localparam int ENTRY  = leakage_entry(row, column);
      localparam int WORD   = 5 + ENTRY / 8;
      localparam int FIELD  = ENTRY % 8;
      localparam int OWNER  = owner_lane(row, column);
      localparam int SLOT   = owner_slot(row, column);
      localparam bit CORE   = (row == column) && (row >= 6);

      logic        load;
      logic        write;
      logic [15:0] load_value;
      logic [15:0] next_value;
      logic        entry_clock;

      // core diagonal adds the conductance when its table word arrives
      if (CORE) begin : g_core
        logic        leakage_load;
        logic        table_load;
        logic [15:0] base;
        logic [15:0] addend;

        assign leakage_load = coef_arrival && (coef_arrival_word == 4'(WORD));
        assign table_load   = mag_arrival && (mag_arrival_limb == 2'(row - 6));
        assign base         = leakage_load ? coef_rdata[16 * FIELD +: 16] : matrix[row][column];
        assign addend       = table_load ? arrival_conductance : 16'd0;
        assign load_value   = saturate16({base[15], base} + {addend[15], addend});
        assign load         = leakage_load || table_load;
      end
      else begin : g_leakage
        assign load_value = coef_rdata[16 * FIELD +: 16];
        assign load       = coef_arrival && (coef_arrival_word == 4'(WORD));
      end

      if (OWNER >= 0) begin : g_owned
        assign write      = writeback_valid[OWNER] && !writeback_scale[OWNER]
                         && (writeback_index[OWNER] == 4'(SLOT));
        assign next_value = load ? load_value : lane_result[OWNER];
      end
      else begin : g_fixed
        assign write      = 1'b0;
        assign next_value = load_value;
      end

      clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (load || write),
        .test_en (scan_en),
        .gclk    (entry_clock)
      );

      logic [15:0] stored;

      always_ff @(posedge entry_clock) begin
        stored <= next_value;
      end

      assign matrix[row][column] = stored;
    end
  end

  // pivot row and column for the multiplier operands
  logic [15:0] pivot_row_value    [ORDER];
  logic [15:0] pivot_column_value [ORDER];

  always_comb begin
    for (int line = 0; line < ORDER; line++) begin
      case (pivot_q)
        2'd0: begin
          pivot_row_value[line]    = matrix[6][line];
          pivot_column_value[line] = matrix[line][6];
        end
        2'd1: begin
          pivot_row_value[line]    = matrix[7][line];
          pivot_column_value[line] = matrix[line][7];
        end
        default: begin
          pivot_row_value[line]    = matrix[8][line];
          pivot_column_value[line] = matrix[line][8];
        end
      endcase
    end
  end

  // ==========================================================================
  // Pivot reciprocal
  // ==========================================================================

  logic datapath_clock;

  clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (busy || start),
    .test_en (scan_en),
    .gclk    (datapath_clock)
  );

  // Each division starts once its diagonal holds the final value: after the
  // load for pivot 6, after the update by the previous pivot for 7 and 8.
  localparam int LANE_77 = owner_lane(7, 7);
  localparam int SLOT_77 = owner_slot(7, 7);
  localparam int LANE_88 = owner_lane(8, 8);
  localparam int SLOT_88 = owner_slot(8, 8);

  logic       diagonal_ready;
  logic [1:0] diagonal_pivot;

  always_comb begin
    diagonal_ready = 1'b0;
    diagonal_pivot = 2'd0;
    if (coef_arrival && coef_arrival_word == read_word(3'd0)) begin
      diagonal_ready = 1'b1;
    end
    if (writeback_valid[LANE_77] && !writeback_scale[LANE_77] && writeback_pivot[LANE_77] == 2'd0
        && writeback_index[LANE_77] == 4'(SLOT_77)) begin
      diagonal_ready = 1'b1;
      diagonal_pivot = 2'd1;
    end
    if (writeback_valid[LANE_88] && !writeback_scale[LANE_88] && writeback_pivot[LANE_88] == 2'd1
        && writeback_index[LANE_88] == 4'(SLOT_88)) begin
      diagonal_ready = 1'b1;
      diagonal_pivot = 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_start_q <= 1'b0;
      divide_pivot_q <= '0;
    end
    else begin
      divide_start_q <= diagonal_ready;
      if (diagonal_ready) begin
        divide_pivot_q <= diagonal_pivot;
      end
    end
  end

  logic [15:0] divisor;

  always_comb begin
    case (divide_pivot_q)
      2'd0:    divisor = matrix[6][6];
      2'd1:    divisor = matrix[7][7];
      default: divisor = matrix[8][8];
    endcase
  end

  divider u_divider (
    .clk      (datapath_clock),
    .rst_n    (rst_n),
    .start    (divide_start_q),
    .divisor  (divisor),
    .busy     (),
    .done     (divider_done),
    .quotient (quotient)
  );

  // ==========================================================================
  // Multiplier lanes
  // ==========================================================================

  // scaled pivot row u
  logic [15:0] scaled [ORDER];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // ------------------------------------------------------------------------
    // operand selection and registers
    // ------------------------------------------------------------------------

    logic [4:0] slot_table   [PIVOTS][SLOTS];
    logic [3:0] row_table    [PIVOTS][SLOTS];
    logic [3:0] column_table [PIVOTS][SLOTS];

    for (genvar pivot = 0; pivot < PIVOTS; pivot++) begin : g_pivot
      for (genvar step = 0; step < SLOTS; step++) begin : g_step
        localparam int SLOT   = scheduled_slot(lane, pivot, step);
        localparam int ROW    = (SLOT < 0) ? 0 : owned_row(lane, SLOT);
        localparam int COLUMN = (SLOT < 0) ? 0 : owned_column(lane, SLOT);

        assign slot_table[pivot][step]   = (SLOT < 0) ? 5'h10 : 5'(SLOT);
        assign row_table[pivot][step]    = 4'(ROW);
        assign column_table[pivot][step] = 4'(COLUMN);
      end
    end

    localparam int SCALE_FIRST  = scale_column(0, lane);
    localparam int SCALE_SECOND = scale_column(1, lane);

    logic               issue_scale;
    logic               issue_update;
    logic [3:0]         issue_index;
    logic [3:0]         issue_scale_column;
    logic [4:0]         issue_slot;
    logic [3:0]         issue_row;
    logic [3:0]         issue_column;
    logic [15:0]        operand_a_next;
    logic [31:0]        operand_b_next;
    logic signed [15:0] operand_a;
    logic signed [31:0] operand_b;

    always_comb begin
      issue_scale_column = (step_q[0] == 1'b0) ? 4'(SCALE_FIRST) : 4'(SCALE_SECOND);
      issue_scale        = (state_q == SCALE) && (step_q < 4'd2)
                        && ((issue_scale_column < 4'd6) || (issue_scale_column > 4'd6 + 4'(pivot_q)));
      issue_slot         = slot_table[pivot_q][step_q];
      issue_row          = row_table[pivot_q][step_q];
      issue_column       = column_table[pivot_q][step_q];
      issue_update       = (state_q == UPDATE) && !issue_slot[4];
      issue_index        = issue_scale ? issue_scale_column : issue_slot[3:0];

      if (state_q == SCALE) begin
        operand_a_next = pivot_row_value[issue_scale_column];
        operand_b_next = quotient;
      end
      else begin
        operand_a_next = pivot_column_value[issue_row];
        operand_b_next = {{16{scaled[issue_column][15]}}, scaled[issue_column]};
      end
    end

    always_ff @(posedge datapath_clock) begin
      operand_a <= operand_a_next;
      operand_b <= operand_b_next;
    end

    // ------------------------------------------------------------------------
    // multiplier and tags
    // ------------------------------------------------------------------------

    logic signed [47:0] product;

    booth_mult u_mult (
      .clk     (datapath_clock),
      .enable  (1'b1),
      .a       (operand_a),
      .b       (operand_b),
      .product (product)
    );

    // tag stage s travels with multiplier stage s
    logic [3:0] tag_valid_q;
    logic [3:0] tag_scale_q;
    logic [3:0] tag_index_q [4];
    logic [1:0] tag_pivot_q [4];

    always_ff @(posedge datapath_clock or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid_q <= '0;
      end
      else begin
        tag_valid_q <= {tag_valid_q[2:0], issue_scale || issue_update};
      end
    end

    always_ff @(posedge datapath_clock) begin
      tag_scale_q    <= {tag_scale_q[2:0], issue_scale};
      tag_index_q[0] <= issue_index;
      tag_pivot_q[0] <= pivot_q;
      for (int stage = 1; stage < 4; stage++) begin
        tag_index_q[stage] <= tag_index_q[stage - 1];
        tag_pivot_q[stage] <= tag_pivot_q[stage - 1];
      end
    end

    // Old value of the entry, read one cycle before the product. Only this
    // lane writes the entry and never twice in a row, so it cannot change in
    // between.
    logic [15:0] owned_value [SLOTS];
    logic [15:0] old_value;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_owned
      localparam int ROW    = owned_row(lane, slot);
      localparam int COLUMN = owned_column(lane, slot);

      assign owned_value[slot] = matrix[ROW][COLUMN];
    end

    always_ff @(posedge datapath_clock) begin
      old_value <= owned_value[tag_index_q[2]];
    end

    // ------------------------------------------------------------------------
    // rounding, update and saturation
    // ------------------------------------------------------------------------

    // rnd(x, s) = (x >>> s) + round_up, half away from zero
    logic round_scale;
    logic round_update;

    assign round_scale  = product[15] & (~product[47] | (|product[14:0]));
    assign round_update = product[13] & (~product[47] | (|product[12:0]));

    // u = sat(rnd(p, 16)), the increment only overflows from 7FFF
    logic [31:0] scale_shifted;
    logic [15:0] scale_rounded;
    logic        scale_in_range;
    logic [15:0] scale_result;

    assign scale_shifted  = product[47:16];
    assign scale_in_range = (scale_shifted[31:15] == {17{scale_shifted[15]}});

    prefix_adder #(.WIDTH(16), .LATE_CARRY(1'b1)) u_scale_adder (
      .a         (scale_shifted[15:0]),
      .b         (16'd0),
      .carry_in  (round_scale),
      .sum       (scale_rounded),
      .carry_out ()
    );

    always_comb begin
      if (!scale_in_range)                                scale_result = scale_shifted[31] ? 16'h8000 : 16'h7FFF;
      else if (!scale_shifted[15] && scale_rounded[15])   scale_result = 16'h7FFF;
      else                                                scale_result = scale_rounded;
    end

    // M - rnd(p, 14) = M + ~(p >>> 14) + 1 - round_up, at most 19 bits
    logic [18:0] update_total;
    logic [15:0] update_result;

    prefix_adder #(.WIDTH(19), .LATE_CARRY(1'b1)) u_update_adder (
      .a         ({{3{old_value[15]}}, old_value}),
      .b         (~product[32:14]),
      .carry_in  (~round_update),
      .sum       (update_total),
      .carry_out ()
    );

    always_comb begin
      if (update_total[18:15] != {4{update_total[18]}}) update_result = update_total[18] ? 16'h8000 : 16'h7FFF;
      else                                              update_result = update_total[15:0];
    end

    assign lane_result[lane] = tag_scale_q[3] ? scale_result : update_result;

    assign writeback_valid[lane] = tag_valid_q[3];
    assign writeback_scale[lane] = tag_scale_q[3];
    assign writeback_index[lane] = tag_index_q[3];
    assign writeback_pivot[lane] = tag_pivot_q[3];
  end

  // scaled row registers, each written by one lane
  for (genvar column = 0; column < ORDER; column++) begin : g_scaled
    if (column == 6) begin : g_unused
      assign scaled[column] = '0;
    end
    else begin : g_entry
      localparam int WRITER = scale_lane(column);

      logic scaled_clock;

      clock_gate u_scaled_gate (
        .clk     (clk),
        .enable  (writeback_valid[WRITER] && writeback_scale[WRITER] && writeback_index[WRITER] == 4'(column)),
        .test_en (scan_en),
        .gclk    (scaled_clock)
      );

      logic [15:0] stored;

      always_ff @(posedge scaled_clock) begin
        stored <= lane_result[WRITER];
      end

      assign scaled[column] = stored;
    end
  end

  // ==========================================================================
  // Matrix link and result words
  // ==========================================================================

  // G entry n = 6c + r is M[r][c]
  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    for (genvar part = 0; part < 4; part++) begin : g_part
      localparam int N = 4 * beat + part;
      assign beat_value[beat][16 * part +: 16] = matrix[N % 6][N / 6];
    end
  end

  // last pivot results, one beat per step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_ready_q <= '0;
    end
    else if (accept) begin
      beats_ready_q <= '0;
    end
    else if (writeback_valid[0] && !writeback_scale[0] && writeback_pivot[0] == 2'(PIVOTS - 1)) begin
      beats_ready_q <= beats_ready_q + 4'd1;
    end
  end

  logic link_clock;

  assign link_load = close_n && (!sm_valid || sm_ready) && (beat_count_q < beats_ready_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_valid     <= 1'b0;
      sm_beat      <= '0;
      sm_index     <= '0;
      beat_count_q <= '0;
    end
    else begin
      if (accept) begin
        sm_index     <= index;
        beat_count_q <= '0;
      end
      if (!close_n) begin
        sm_valid <= 1'b0;
      end
      else if (link_load) begin
        sm_valid     <= 1'b1;
        sm_beat      <= beat_count_q;
        beat_count_q <= beat_count_q + 4'd1;
      end
      else if (sm_ready) begin
        sm_valid <= 1'b0;
      end
    end
  end

  clock_gate u_link_gate (
    .clk     (clk),
    .enable  (link_load),
    .test_en (scan_en),
    .gclk    (link_clock)
  );

  always_ff @(posedge link_clock) begin
    sm_data <= beat_value[beat_count_q];
  end

endmodule
