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
  output logic         coef_enable_next,
  output logic         coef_write_next,
  output logic         coef_write_pending,
  output logic         coef_bank_next,
  output logic [7:0]   coef_addr_next,
  output logic [127:0] coef_wdata_next,
  output logic         mag_enable_next,
  output logic [7:0]   mag_addr_next,
  input  logic [127:0] mag_rdata,
  output logic [63:0]  sm_data,
  output logic         sm_valid,
  input  logic         sm_ready,
  output logic [3:0]   sm_index,
  output logic [3:0]   sm_beat
);

  localparam int ORDER  = 9;
  localparam int LANES  = 3;
  localparam int SLOTS  = 22;
  localparam int PIVOTS = 3;
  localparam int BEATS  = 9;
  localparam int WORDS  = 5;

  // lane operations
  localparam int OP_NONE   = 0;
  localparam int OP_UPDATE = 1;
  localparam int OP_LOW    = 2;
  localparam int OP_HIGH   = 3;

  // issue to the first step that reads the written entry
  localparam int WRITE_LATENCY = 5;

  // steps 0 to 6 hold the scale passes
  localparam int SCALE_STEPS = 7;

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
  // gives the lanes 22, 21 and 21 entries.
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
    return (ring == 8) ? item % LANES : (item + 1) % LANES;
  endfunction

  // Updated entries in issue priority. The diagonals that the next division
  // waits for come first. The 6x6 block follows in column-major order, so
  // that the last pivot completes the link beats in order, lane l taking
  // entry 3s+l in step s.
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
    if (ring == 0) return candidate_item(position) % LANES;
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

  function automatic int owner_lane(int row, int column);
    for (int position = 0; position < 64; position++) begin
      if (candidate_row(position) == row && candidate_column(position) == column) return candidate_lane(position);
    end
    return -1;
  endfunction

  function automatic int owner_slot(int row, int column);
    int lane;
    int slot;
    lane = owner_lane(row, column);
    slot = 0;
    for (int position = 0; position < 64; position++) begin
      if (candidate_row(position) == row && candidate_column(position) == column) return slot;
      if (candidate_lane(position) == lane) slot++;
    end
    return -1;
  endfunction

  // Row 6 is never updated, so its entries take the u of pivot 6 from the
  // lanes listed here. Rows 7 and 8 take theirs from the lane that updates
  // the entry, so every entry has one writer.
  function automatic int scale_lane(int pivot, int column);
    if (pivot > 0) return owner_lane(6 + pivot, column);
    case (column)
      1, 4, 8: return 0;
      2, 5, 7: return 1;
      default: return 2;
    endcase
  endfunction

  // columns a lane scales for a pivot, 7 and 8 first
  function automatic int scale_column(int lane, int pivot, int item);
    int count;
    count = 0;
    for (int key = 0; key < ORDER; key++) begin
      int column;
      column = (key < 2) ? key + 7 : key - 2;
      if (remaining(column, pivot) && scale_lane(pivot, column) == lane) begin
        if (count == item) return column;
        count++;
      end
    end
    return -1;
  endfunction

  function automatic int scale_item(int pivot, int column);
    for (int item = 0; item < 3; item++) begin
      if (scale_column(scale_lane(pivot, column), pivot, item) == column) return item;
    end
    return -1;
  endfunction

  // A high half pass goes exactly two steps after its low half, when the
  // low half is in the result register: low 0, low 1, high 0, high 1, low 2,
  // gap, high 2.
  function automatic int low_step(int item);
    return (item < 2) ? item : 4;
  endfunction

  function automatic int high_step(int pivot, int column);
    return low_step(scale_item(pivot, column)) + 2;
  endfunction

  // every entry written by a lane, with its slot in that lane
  function automatic int entry_owner(int row, int column);
    if (row == 6 && column != 6) return scale_lane(0, column);
    return owner_lane(row, column);
  endfunction

  function automatic int entry_slot(int row, int column);
    if (row == 6 && column != 6) return SLOTS + scale_item(0, column);
    return owner_slot(row, column);
  endfunction

  function automatic bit live_position(int position, int pivot);
    return remaining(candidate_row(position), pivot) && remaining(candidate_column(position), pivot);
  endfunction

  function automatic int update_count(int lane, int pivot);
    int count;
    count = 0;
    for (int position = 0; position < 64; position++) begin
      if (candidate_lane(position) == lane && live_position(position, pivot)) count++;
    end
    return count;
  endfunction

  // Updates run in lockstep from one step for all lanes, the first at which
  // every update finds its u written.
  function automatic int update_start(int pivot);
    int first;
    first = SCALE_STEPS;
    for (int lane = 0; lane < LANES; lane++) begin
      int order;
      order = 0;
      for (int position = 0; position < 64; position++) begin
        if (candidate_lane(position) == lane && live_position(position, pivot)) begin
          int ready;
          ready = high_step(pivot, candidate_column(position)) + WRITE_LATENCY;
          if (ready - order > first) first = ready - order;
          order++;
        end
      end
    end
    return first;
  endfunction

  localparam int FIRST_0 = update_start(0);
  localparam int FIRST_1 = update_start(1);
  localparam int FIRST_2 = update_start(2);

  function automatic int first_update(int pivot);
    if (pivot == 0) return FIRST_0;
    if (pivot == 1) return FIRST_1;
    return FIRST_2;
  endfunction

  function automatic int last_step(int pivot);
    int steps;
    steps = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (update_count(lane, pivot) > steps) steps = update_count(lane, pivot);
    end
    return first_update(pivot) + steps - 1;
  endfunction

  localparam logic [5*PIVOTS-1:0] LAST_STEP = {5'(last_step(2)), 5'(last_step(1)), 5'(last_step(0))};

  // scale pass of a lane in a scale step, the column it scales and the
  // slot it writes
  function automatic int scale_step_item(int step);
    case (step)
      0, 2:    return 0;
      1, 3:    return 1;
      4, 6:    return 2;
      default: return -1;
    endcase
  endfunction

  function automatic int scale_step_column(int lane, int pivot, int step);
    if (scale_step_item(step) < 0) return -1;
    return scale_column(lane, pivot, scale_step_item(step));
  endfunction

  function automatic int scale_kind(int lane, int pivot, int step);
    if (scale_step_column(lane, pivot, step) < 0) return OP_NONE;
    return (step == low_step(scale_step_item(step))) ? OP_LOW : OP_HIGH;
  endfunction

  function automatic int scale_slot(int lane, int pivot, int step);
    int column;
    column = scale_step_column(lane, pivot, step);
    return (column < 0) ? 0 : entry_slot(6 + pivot, column);
  endfunction

  // Issue of a lane in each step of each pivot, decoded at elaboration:
  // {kind, slot, row, column}, zero where the lane is idle.
  localparam int ISSUE_BITS = 15;

  function automatic logic [ISSUE_BITS-1:0] issue_entry(int lane, int pivot, int step);
    int order;
    int slot;
    if (step < SCALE_STEPS) begin
      if (scale_kind(lane, pivot, step) == OP_NONE) return '0;
      return {2'(scale_kind(lane, pivot, step)), 5'(scale_slot(lane, pivot, step)), 4'd0,
              4'(scale_step_column(lane, pivot, step))};
    end
    order = 0;
    slot  = 0;
    for (int position = 0; position < 64; position++) begin
      if (candidate_lane(position) == lane) begin
        if (live_position(position, pivot)) begin
          if (first_update(pivot) + order == step) begin
            return {2'(OP_UPDATE), 5'(slot), 4'(candidate_row(position)), 4'(candidate_column(position))};
          end
          order++;
        end
        slot++;
      end
    end
    return '0;
  endfunction

  function automatic logic [PIVOTS*32*ISSUE_BITS-1:0] issue_table(int lane);
    logic [PIVOTS*32*ISSUE_BITS-1:0] table_value;
    table_value = '0;
    for (int pivot = 0; pivot < PIVOTS; pivot++) begin
      for (int step = 0; step < 32; step++) table_value[(32 * pivot + step) * ISSUE_BITS +: ISSUE_BITS] = issue_entry(lane, pivot, step);
    end
    return table_value;
  endfunction

  // Steps of a pivot in which a lane selects an operand entry. Select 0 is
  // the pivot row entry of a scale pass, 1 the pivot column entry of an
  // update and 2 the pivot row entry of an update.
  function automatic logic [31:0] select_steps(logic [PIVOTS*32*ISSUE_BITS-1:0] issues, int select, int pivot, int line);
    logic [31:0] steps;
    steps = '0;
    for (int step = 0; step < 32; step++) begin
      int base;
      int kind;
      int row;
      int column;
      base   = (32 * pivot + step) * ISSUE_BITS;
      kind   = int'(issues[base + 13 +: 2]);
      row    = int'(issues[base + 4 +: 4]);
      column = int'(issues[base +: 4]);
      case (select)
        0:       steps[step] = (kind == OP_LOW || kind == OP_HIGH) && (column == line);
        1:       steps[step] = (kind == OP_UPDATE) && (row == line);
        default: steps[step] = (kind == OP_UPDATE) && (column == line);
      endcase
    end
    return steps;
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT,
    RUN,
    FINISH
  } state_t;

  state_t     state_q;
  logic [3:0] index_q;
  logic       bank_q;
  logic [8:0] seg_q;
  logic [2:0] read_count_q;
  logic [4:0] step_q;
  logic [1:0] pivot_q;
  logic       quotient_ready_q;
  logic       loading_q;
  logic       divide_start_q;
  logic [1:0] divide_pivot_q;
  logic [3:0] beats_ready;
  logic [3:0] beat_count_q;
  logic [8:0] beat_pick_q;
  logic [2:0] words_written_q;

  logic        accept;
  logic        divider_done;
  logic [31:0] quotient;
  logic        quotient_negative;
  logic        all_sent;
  logic        all_written;
  logic        lanes_idle;

  // per-lane writeback, filled in below
  logic        writeback_valid  [LANES];
  logic        writeback_update [LANES];
  logic [4:0]  writeback_slot   [LANES];
  logic [15:0] lane_result      [LANES];
  logic        lane_busy        [LANES];

  assign accept      = close_n && (state_q == IDLE) && start;
  assign all_sent    = (beat_count_q == 4'(BEATS)) && (!sm_valid || sm_ready);
  assign all_written = (words_written_q == 3'(WORDS));

  always_comb begin
    lanes_idle = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_busy[lane]) lanes_idle = 1'b0;
    end
  end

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
      loading_q        <= 1'b0;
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
            loading_q        <= 1'b1;
            busy             <= 1'b1;
          end
        end

        LOAD: begin
          read_count_q <= read_count_q + 3'd1;
          if (read_count_q == 3'd7) begin
            state_q <= WAIT;
          end
        end

        // a pivot starts once the lanes have written the previous one
        WAIT: begin
          if ((quotient_ready_q || divider_done) && lanes_idle) begin
            state_q          <= RUN;
            step_q           <= '0;
            quotient_ready_q <= 1'b0;
            loading_q        <= 1'b0;
          end
        end

        RUN: begin
          step_q <= step_q + 5'd1;
          if (step_q == LAST_STEP[5 * pivot_q +: 5]) begin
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
  logic [63:0] link_beat;
  logic        first_read;
  logic        next_read;
  logic        link_load;
  logic        write_issue;

  // A word is written when its last beat enters the link register, which
  // then still holds the word's first beat. Reads are over long before.
  assign first_read  = accept;
  assign next_read   = close_n && (state_q == LOAD);
  assign write_issue = link_load && (beat_count_q[0] || beat_count_q == 4'(BEATS - 1));

  // A write that waits only on the link handshake. It covers every cycle
  // of coef_write_next but leaves out sm_ready, a port that arrives late,
  // so that the top can load its write data register from it.
  assign coef_write_pending = close_n && (beat_count_q < beats_ready)
                           && (beat_count_q[0] || beat_count_q == 4'(BEATS - 1))
                           && !first_read && !next_read;

  // The requests of the next cycle are offered as well, so that the top
  // can register the memory ports after its port selection. Outside the
  // reads the write address is offered, so that the link handshake picks
  // only the enables.
  always_comb begin
    coef_enable_next = 1'b0;
    coef_write_next  = 1'b0;
    coef_bank_next   = ~bank_q;
    coef_addr_next   = {index_q, 1'b0, words_written_q};
    mag_enable_next  = 1'b0;
    mag_addr_next    = mag_addr;

    if (first_read) begin
      coef_enable_next = 1'b1;
      coef_bank_next   = bank;
      coef_addr_next   = {index, read_word(3'd0)};
      mag_enable_next  = 1'b1;
      mag_addr_next    = {index, 4'd8};
    end
    else if (next_read) begin
      coef_enable_next = 1'b1;
      coef_bank_next   = bank_q;
      coef_addr_next   = {index_q, read_word(read_count_q)};
      if (read_count_q < 3'd3) begin
        mag_enable_next = 1'b1;
        mag_addr_next   = {index_q, 4'd8 + 4'(read_count_q)};
      end
    end
    else if (write_issue) begin
      coef_enable_next = 1'b1;
      coef_write_next  = 1'b1;
    end
  end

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
      coef_enable <= coef_enable_next;
      coef_write  <= coef_write_next;
      coef_bank   <= coef_bank_next;
      coef_addr   <= coef_addr_next;
      mag_enable  <= mag_enable_next;
      mag_addr    <= mag_addr_next;
      if (first_read) begin
        words_written_q <= '0;
      end
      else if (!next_read && write_issue) begin
        words_written_q <= words_written_q + 3'd1;
      end
    end
  end

  // write data only moves with a write
  logic write_data_clock;

  assign coef_wdata_next = beat_pick_q[BEATS-1] ? {64'd0, link_beat} : {link_beat, sm_data};

  clock_gate u_write_data_gate (
    .clk     (clk),
    .enable  (write_issue),
    .test_en (scan_en),
    .gclk    (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    coef_wdata <= coef_wdata_next;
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

  // The conductance is registered on arrival, added to its diagonal in the
  // next cycle and saturated into the entry in the one after, to keep the
  // word select and the carry chain in separate cycles. The leakage load of
  // each diagonal lands in or before its table arrival cycle.
  logic [2:0]  table_add_q;
  logic [2:0]  table_write_q;
  logic [15:0] table_conductance_q;
  logic [16:0] table_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_add_q   <= '0;
      table_write_q <= '0;
    end
    else begin
      for (int limb = 0; limb < 3; limb++) begin
        table_add_q[limb] <= mag_arrival && (mag_arrival_limb == 2'(limb));
      end
      table_write_q <= table_add_q;
    end
  end

  always_ff @(posedge clk) begin
    if (mag_arrival) begin
      table_conductance_q <= arrival_conductance;
    end
  end

  // ==========================================================================
  // Working matrix
  // ==========================================================================

  logic [15:0] matrix [ORDER][ORDER];

  function automatic logic [15:0] saturate16(logic [16:0] value);
    if (value[16] != value[15]) return value[16] ? 16'h8000 : 16'h7FFF;
    return value[15:0];
  endfunction

  // shared diagonal add
  logic [15:0] table_base;
  logic [16:0] table_sum;
  logic [15:0] table_value;

  assign table_base = ({16{table_add_q[0]}} & matrix[6][6])
                    | ({16{table_add_q[1]}} & matrix[7][7])
                    | ({16{table_add_q[2]}} & matrix[8][8]);

  prefix_adder #(.WIDTH(17)) u_table_adder (
    .a         ({table_base[15], table_base}),
    .b         ({table_conductance_q[15], table_conductance_q}),
    .carry_in  (1'b0),
    .sum       (table_sum),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (|table_add_q) begin
      table_sum_q <= table_sum;
    end
  end

  assign table_value = saturate16(table_sum_q);

  // The leakage words all arrive before the first pivot runs, so one data
  // mux per field and lane serves every entry with that pair, switched by a
  // register to keep its wide fanout off the read valid.
  logic [15:0] entry_data [8][LANES];

  for (genvar field = 0; field < 8; field++) begin : g_field
    for (genvar lane = 0; lane < LANES; lane++) begin : g_source
      assign entry_data[field][lane] = loading_q ? coef_rdata[16 * field +: 16] : lane_result[lane];
    end
  end

  for (genvar row = 0; row < ORDER; row++) begin : g_row
    for (genvar column = 0; column < ORDER; column++) begin : g_column
      localparam int ENTRY  = leakage_entry(row, column);
      localparam int WORD   = 5 + ENTRY / 8;
      localparam int FIELD  = ENTRY % 8;
      localparam int OWNER  = entry_owner(row, column);
      localparam int SLOT   = entry_slot(row, column);
      localparam bit CORE   = (row == column) && (row >= 6);

      logic        load;
      logic        write;
      logic [15:0] load_value;
      logic [15:0] next_value;
      logic        entry_clock;

      // core diagonal takes its leakage value, then the sum with the conductance
      if (CORE) begin : g_core
        logic leakage_load;

        assign leakage_load = coef_arrival && (coef_arrival_word == 4'(WORD));
        assign load_value   = leakage_load ? coef_rdata[16 * FIELD +: 16] : table_value;
        assign load         = leakage_load || table_write_q[row - 6];
      end
      else begin : g_leakage
        assign load_value = coef_rdata[16 * FIELD +: 16];
        assign load       = coef_arrival && (coef_arrival_word == 4'(WORD));
      end

      if (OWNER >= 0 && CORE) begin : g_owned_core
        assign write      = writeback_valid[OWNER] && (writeback_slot[OWNER] == 5'(SLOT));
        assign next_value = load ? load_value : lane_result[OWNER];
      end
      else if (OWNER >= 0) begin : g_owned
        assign write      = writeback_valid[OWNER] && (writeback_slot[OWNER] == 5'(SLOT));
        assign next_value = entry_data[FIELD][OWNER];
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

  // A pivot only runs once the lanes have drained the previous one, so a
  // write seen while waiting belongs to the pivot before.
  logic [1:0] writeback_pivot;

  assign writeback_pivot = (state_q == WAIT) ? pivot_q - 2'd1 : pivot_q;

  // Each division starts once its diagonal holds the final value: after the
  // conductance is added for pivot 6, after the update by the previous pivot
  // for 7 and 8.
  localparam int LANE_77 = owner_lane(7, 7);
  localparam int SLOT_77 = owner_slot(7, 7);
  localparam int LANE_88 = owner_lane(8, 8);
  localparam int SLOT_88 = owner_slot(8, 8);

  logic       diagonal_ready;
  logic [1:0] diagonal_pivot;

  always_comb begin
    diagonal_ready = 1'b0;
    diagonal_pivot = 2'd0;
    if (table_write_q[0]) begin
      diagonal_ready = 1'b1;
    end
    if (writeback_update[LANE_77] && writeback_pivot == 2'd0 && writeback_slot[LANE_77] == 5'(SLOT_77)) begin
      diagonal_ready = 1'b1;
      diagonal_pivot = 2'd1;
    end
    if (writeback_update[LANE_88] && writeback_pivot == 2'd1 && writeback_slot[LANE_88] == 5'(SLOT_88)) begin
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
    .quotient (quotient),
    .negative (quotient_negative)
  );
  // ==========================================================================
  // Multiplier lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // ------------------------------------------------------------------------
    // operand selection and registers
    // ------------------------------------------------------------------------

    localparam logic [PIVOTS*32*ISSUE_BITS-1:0] ISSUES = issue_table(lane);

    logic [6:0] issue;
    logic [1:0] issue_kind;
    logic [4:0] issue_slot;
    logic       issue_scale;

    assign issue       = ISSUES[ISSUE_BITS * {pivot_q, step_q} + 8 +: 7];
    assign issue_kind  = (state_q == RUN) ? issue[6:5] : 2'(OP_NONE);
    assign issue_slot  = issue[4:0];
    assign issue_scale = issue_kind[1];

    // The issue is decoded into one-hot entry selects a cycle ahead of the
    // operand registers, so only an AND-OR of the matrix remains in front of
    // them. Selects that no step of the lane raises are left out.
    //   row a    : M[6+p][c], multiplicand of a scale pass
    //   column a : M[r][6+p], multiplicand of an update
    //   row b    : M[6+p][c], u as multiplier of an update
    logic [PIVOTS*ORDER-1:0] row_a_select;
    logic [PIVOTS*ORDER-1:0] column_a_select;
    logic [PIVOTS*ORDER-1:0] row_b_select;
    logic [1:0]              select_kind;
    logic [4:0]              select_slot;
    logic                    select_scale;

    always_ff @(posedge datapath_clock or negedge rst_n) begin
      if (!rst_n) begin
        select_kind <= 2'(OP_NONE);
      end
      else begin
        select_kind <= issue_kind;
      end
    end

    always_ff @(posedge datapath_clock) begin
      select_slot  <= issue_slot;
      select_scale <= issue_scale;
    end

    for (genvar pivot = 0; pivot < PIVOTS; pivot++) begin : g_select_pivot
      for (genvar line = 0; line < ORDER; line++) begin : g_select_line
        localparam int          BIT          = ORDER * pivot + line;
        localparam logic [31:0] ROW_A_STEPS    = select_steps(ISSUES, 0, pivot, line);
        localparam logic [31:0] COLUMN_A_STEPS = select_steps(ISSUES, 1, pivot, line);
        localparam logic [31:0] ROW_B_STEPS    = select_steps(ISSUES, 2, pivot, line);

        if (ROW_A_STEPS != 0) begin : g_row_a
          logic select_q;

          always_ff @(posedge datapath_clock) begin
            select_q <= (state_q == RUN) && (pivot_q == 2'(pivot)) && ROW_A_STEPS[step_q];
          end

          assign row_a_select[BIT] = select_q;
        end
        else begin : g_row_a_unused
          assign row_a_select[BIT] = 1'b0;
        end

        if (COLUMN_A_STEPS != 0) begin : g_column_a
          logic select_q;

          always_ff @(posedge datapath_clock) begin
            select_q <= (state_q == RUN) && (pivot_q == 2'(pivot)) && COLUMN_A_STEPS[step_q];
          end

          assign column_a_select[BIT] = select_q;
        end
        else begin : g_column_a_unused
          assign column_a_select[BIT] = 1'b0;
        end

        if (ROW_B_STEPS != 0) begin : g_row_b
          logic select_q;

          always_ff @(posedge datapath_clock) begin
            select_q <= (state_q == RUN) && (pivot_q == 2'(pivot)) && ROW_B_STEPS[step_q];
          end

          assign row_b_select[BIT] = select_q;
        end
        else begin : g_row_b_unused
          assign row_b_select[BIT] = 1'b0;
        end
      end
    end

    // operand AND-OR over the selected entries
    logic [15:0] pick_a;
    logic [15:0] pick_b;

    always_comb begin
      pick_a = '0;
      pick_b = '0;
      for (int pivot = 0; pivot < PIVOTS; pivot++) begin
        for (int line = 0; line < ORDER; line++) begin
          pick_a = pick_a | ({16{row_a_select[ORDER * pivot + line]}} & matrix[6 + pivot][line]);
          pick_a = pick_a | ({16{column_a_select[ORDER * pivot + line]}} & matrix[line][6 + pivot]);
          pick_b = pick_b | ({16{row_b_select[ORDER * pivot + line]}} & matrix[6 + pivot][line]);
        end
      end
    end

    logic signed [15:0] operand_a;
    logic signed [16:0] operand_b;
    logic               operand_negate;

    always_ff @(posedge datapath_clock) begin
      operand_a      <= pick_a;
      operand_negate <= select_scale ? quotient_negative : 1'b1;
      case (select_kind)
        2'(OP_LOW):  operand_b <= {1'b0, quotient[15:0]};
        2'(OP_HIGH): operand_b <= {1'b0, quotient[31:16]};
        default:     operand_b <= {pick_b[15], pick_b};
      endcase
    end

    // ------------------------------------------------------------------------
    // tags, one per pipeline register
    // ------------------------------------------------------------------------

    // stage 0 : operands, 1 : tree, 2 : lower sum, 3 : result
    logic [1:0] kind_q [4];
    logic [4:0] slot_q [4];
    logic       sign_q [3];

    always_ff @(posedge datapath_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int stage = 0; stage < 4; stage++) kind_q[stage] <= 2'(OP_NONE);
      end
      else begin
        kind_q[0] <= select_kind;
        for (int stage = 1; stage < 4; stage++) kind_q[stage] <= kind_q[stage - 1];
      end
    end

    // Sign of the exact product: a*b for an update, M*q for a scale pass,
    // whose quotient is never zero.
    logic operand_a_zero;
    logic operand_b_zero;
    logic product_sign;

    assign operand_a_zero = (operand_a == 16'sd0);
    assign operand_b_zero = (operand_b == 17'sd0);
    assign product_sign   = (kind_q[0] == 2'(OP_UPDATE))
                          ? !operand_a_zero && !operand_b_zero && (operand_a[15] ^ operand_b[16])
                          : !operand_a_zero && (operand_a[15] ^ operand_negate);

    always_ff @(posedge datapath_clock) begin
      slot_q[0] <= select_slot;
      for (int stage = 1; stage < 4; stage++) slot_q[stage] <= slot_q[stage - 1];
      sign_q[1] <= product_sign;
      sign_q[2] <= sign_q[1];
    end

    // Old value of the entry, read while the operands are in the tree. Each
    // entry is updated once per pivot, long after its previous write.
    logic [15:0] owned_value [SLOTS];
    logic [15:0] old_value;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_owned
      assign owned_value[slot] = matrix[owned_row(lane, slot)][owned_column(lane, slot)];
    end

    always_ff @(posedge datapath_clock) begin
      old_value <= owned_value[slot_q[0]];
    end

    // ------------------------------------------------------------------------
    // multiply-add
    // ------------------------------------------------------------------------

    // An update forms old * 2^14 - p + 2^13 - 1 + (p < 0), whose bits 32:14
    // are M - rnd(p, 14). A high pass adds the low pass shifted down by 16
    // and its rounding bit, which gives rnd(M * q, 16) in full.
    logic signed [16:0] result_q;
    logic               round_q;
    logic signed [32:0] addend;
    logic               carry_in;
    logic signed [32:0] total;

    always_comb begin
      case (kind_q[1])
        2'(OP_UPDATE): begin
          addend   = {{3{old_value[15]}}, old_value, 1'b0, 13'h1FFF};
          carry_in = sign_q[1];
        end
        2'(OP_HIGH): begin
          addend   = {{16{result_q[16]}}, result_q};
          carry_in = round_q;
        end
        default: begin
          addend   = '0;
          carry_in = 1'b0;
        end
      endcase
    end

    booth_mult_add u_mult (
      .clk      (datapath_clock),
      .a        (operand_a),
      .b        (operand_b),
      .negate   (operand_negate),
      .addend   (addend),
      .carry_in (carry_in),
      .total    (total)
    );

    // ------------------------------------------------------------------------
    // saturation and result register
    // ------------------------------------------------------------------------

    logic               update_in_range;
    logic               scale_in_range;
    logic signed [16:0] result_next;
    logic               round_next;

    assign update_in_range = (total[32:29] == {4{total[32]}});
    assign scale_in_range  = (total[32:15] == {18{total[32]}});

    // The low pass keeps bits 32:16 and the rounding bit for the high pass.
    always_comb begin
      round_next = total[15] & (~sign_q[2] | (|total[14:0]));
      case (kind_q[2])
        2'(OP_LOW): begin
          result_next = total[32:16];
        end
        2'(OP_HIGH): begin
          if (scale_in_range) result_next = {total[15], total[15:0]};
          else                result_next = total[32] ? 17'h18000 : 17'h07FFF;
        end
        default: begin
          if (update_in_range) result_next = {total[29], total[29:14]};
          else                 result_next = total[32] ? 17'h18000 : 17'h07FFF;
        end
      endcase
    end

    always_ff @(posedge datapath_clock) begin
      result_q <= result_next;
      round_q  <= round_next;
    end

    assign lane_result[lane]      = result_q[15:0];
    assign writeback_valid[lane]  = (kind_q[3] == 2'(OP_UPDATE)) || (kind_q[3] == 2'(OP_HIGH));
    assign writeback_update[lane] = (kind_q[3] == 2'(OP_UPDATE));
    assign writeback_slot[lane]   = slot_q[3];
    assign lane_busy[lane]        = (select_kind != 2'(OP_NONE)) || (kind_q[0] != 2'(OP_NONE))
                                 || (kind_q[1] != 2'(OP_NONE)) || (kind_q[2] != 2'(OP_NONE))
                                 || (kind_q[3] != 2'(OP_NONE));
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

  // Every step of the last pivot writes the next LANES entries of the 6x6
  // block, so a beat is complete once 4 * (beat + 1) entries are written.
  logic [3:0] last_steps_q;
  logic [5:0] entries_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_steps_q <= '0;
    end
    else if (accept) begin
      last_steps_q <= '0;
    end
    else if (writeback_update[0] && writeback_pivot == 2'(PIVOTS - 1)) begin
      last_steps_q <= last_steps_q + 4'd1;
    end
  end

  assign entries_written = 6'(LANES) * 6'(last_steps_q);
  assign beats_ready     = entries_written[5:2];

  logic link_clock;

  assign link_load = close_n && (!sm_valid || sm_ready) && (beat_count_q < beats_ready);

  // The beat to load is also kept one-hot, so that its select into the
  // link register and the write data passes no decoder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sm_valid     <= 1'b0;
      sm_beat      <= '0;
      sm_index     <= '0;
      beat_count_q <= '0;
      beat_pick_q  <= BEATS'(1);
    end
    else begin
      if (accept) begin
        sm_index     <= index;
        beat_count_q <= '0;
        beat_pick_q  <= BEATS'(1);
      end
      if (!close_n) begin
        sm_valid <= 1'b0;
      end
      else if (link_load) begin
        sm_valid     <= 1'b1;
        sm_beat      <= beat_count_q;
        beat_count_q <= beat_count_q + 4'd1;
        beat_pick_q  <= beat_pick_q << 1;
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

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!coef_write_next || coef_write_pending);
      assert (beat_pick_q == ((beat_count_q < 4'(BEATS)) ? BEATS'(1) << beat_count_q : '0));
    end
  end

  always_comb begin
    link_beat = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      link_beat = link_beat | ({64{beat_pick_q[beat]}} & beat_value[beat]);
    end
  end

  always_ff @(posedge link_clock) begin
    sm_data <= link_beat;
  end

endmodule
