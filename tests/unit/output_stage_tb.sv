// ============================================================================
// output_stage_tb.sv : history sums and state writes under stalls
// ============================================================================

`timescale 1ns/1ps

module output_stage_tb;

  import xfmr_pkg::*;

  localparam int COUNT       = 4000;
  localparam int FIRST_ISSUE = 12;
  localparam int ACC_DELAY   = 4;
  localparam int CYCLE_LIMIT = 400000;

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  logic clk = 1'b0;

  initial begin
    forever begin
      #3.521;
      clk = ~clk;
    end
  end

  logic                                          rst_n        = 1'b0;
  logic                                          close_n      = 1'b0;
  logic                                          hold         = 1'b0;
  logic [LANES-1:0][TERMINALS-1:0][SUM_WIDTH-1:0] partial     = '0;
  logic [LIMBS-1:0][VALUE_WIDTH-1:0]             offset_step  = '0;
  logic                                          acc_valid    = 1'b0;
  logic [PHASE_WIDTH-1:0]                        acc_phase    = '0;
  logic [INDEX_WIDTH-1:0]                        acc_index    = '0;
  logic                                          state_arrive = 1'b0;
  logic [3:0]                                    state_word   = '0;
  logic [BEAT_WIDTH-1:0]                         state_rdata  = '0;
  logic                                          issue_start  = 1'b0;
  logic [INDEX_WIDTH-1:0]                        issue_index  = '0;
  logic [2:0][BEAT_WIDTH-1:0]                    beats        = '0;
  logic [LIMBS-1:0][FLUX_WIDTH-1:0]              flux         = '0;
  logic                                          state_write;
  logic [7:0]                                    state_waddr;
  logic [BEAT_WIDTH-1:0]                         state_wdata;
  logic                                          drained;
  logic [BEAT_WIDTH-1:0]                         sh_data;
  logic                                          sh_valid;
  logic                                          sh_ready     = 1'b0;
  logic [INDEX_WIDTH-1:0]                        sh_index;
  logic [1:0]                                    sh_beat;

  output_stage u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .close_n      (close_n),
    .hold         (hold),
    .scan_en      (1'b0),
    .partial      (partial),
    .offset_step  (offset_step),
    .acc_valid    (acc_valid),
    .acc_phase    (acc_phase),
    .acc_index    (acc_index),
    .state_arrive (state_arrive),
    .state_word   (state_word),
    .state_rdata  (state_rdata),
    .issue_start  (issue_start),
    .issue_index  (issue_index),
    .beats        (beats),
    .flux         (flux),
    .state_write  (state_write),
    .state_waddr  (state_waddr),
    .state_wdata  (state_wdata),
    .drained      (drained),
    .sh_data      (sh_data),
    .sh_valid     (sh_valid),
    .sh_ready     (sh_ready),
    .sh_index     (sh_index),
    .sh_beat      (sh_beat)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // ==========================================================================
  // Transformers
  // ==========================================================================

  // Lane sums as the lanes leave them. Each is the sum of the lane's own
  // products of that row, and only lanes that reach a row count.
  logic signed [SUM_WIDTH-1:0]   lane_sum  [COUNT][LANES][TERMINALS];
  logic signed [VALUE_WIDTH-1:0] old       [COUNT][TERMINALS];
  logic signed [VALUE_WIDTH-1:0] step      [COUNT][LIMBS];
  logic [BEAT_WIDTH-1:0]         voltage   [COUNT][3];
  logic [FLUX_WIDTH-1:0]         limb_flux [COUNT][LIMBS];
  logic [BEAT_WIDTH-1:0]         expected  [COUNT][3];
  int                            issue_at  [COUNT];

  function automatic int lane_products(input int lane, input int row);
    int count;
    count = 0;
    for (int phase = 0; phase < SLOT; phase++) begin
      if (product_valid(lane, phase) && product_row(lane, phase) == row) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic signed [VALUE_WIDTH-1:0] draw_value(input int size);
    case (size)
      0:       return VALUE_WIDTH'($signed($urandom_range(2000, 0)) - 1000);
      1:       return $urandom_range(1, 0) ? 32'sh7FFF_FFFF - VALUE_WIDTH'($urandom_range(255, 0))
                                           : 32'sh8000_0000 + VALUE_WIDTH'($urandom_range(255, 0));
      default: return VALUE_WIDTH'($urandom);
    endcase
  endfunction

  function automatic logic signed [VALUE_WIDTH-1:0] saturate(input longint value);
    if (value > 64'sd2147483647) return 32'sh7FFF_FFFF;
    if (value < -64'sd2147483648) return 32'sh8000_0000;
    return VALUE_WIDTH'(value);
  endfunction

  task automatic make_transformers();
    int     time_now;
    int     size;
    longint total;
    logic signed [VALUE_WIDTH-1:0] current [TERMINALS];
    time_now = FIRST_ISSUE;
    for (int t = 0; t < COUNT; t++) begin
      size = $urandom_range(5, 0) == 0 ? 1 : ($urandom_range(3, 0) == 0 ? 0 : 2);
      for (int row = 0; row < TERMINALS; row++) begin
        old[t][row] = draw_value(size);
        total = longint'(old[t][row]);
        if (row < LIMBS) begin
          step[t][row] = draw_value(size);
          total += longint'(step[t][row]);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          longint sum;
          sum = 0;
          for (int product = 0; product < lane_products(lane, row); product++) begin
            sum += longint'(draw_value(size));
          end
          lane_sum[t][lane][row] = SUM_WIDTH'(sum);
          if (lane_has_row(lane, row)) begin
            total += sum;
          end
        end
        current[row] = saturate(total);
      end
      for (int beat = 0; beat < 3; beat++) begin
        voltage[t][beat]  = {$urandom, $urandom};
        expected[t][beat] = {current[2 * beat + 1], current[2 * beat]};
      end
      for (int limb = 0; limb < LIMBS; limb++) begin
        limb_flux[t][limb] = {8'($urandom), $urandom};
      end
      issue_at[t] = time_now;
      time_now += SLOT + ($urandom_range(7, 0) == 0 ? $urandom_range(6, 1) : 0);
    end
  endtask

  // last accumulation of a transformer, in pipeline cycles
  function automatic int last_at(input int t);
    return issue_at[t] + ACC_DELAY + SLOT - 1;
  endfunction

  // Values that no stage may take, fixed for each pipeline cycle, so that a
  // held cycle sees the same noise as the cycle before it
  function automatic logic [63:0] noise(input int pipe_cycle, input int salt);
    logic [63:0] value;
    value = 64'(pipe_cycle) * 64'h9E37_79B9_7F4A_7C15 + 64'(salt) * 64'hC2B2_AE3D_27D4_EB4F;
    value = value ^ (value >> 29);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    return value ^ (value >> 32);
  endfunction

  // ==========================================================================
  // Drive and check
  // ==========================================================================

  int  pipe            = 0;
  int  cycles          = 0;
  int  current_issue   = -1;
  int  arrive_next     = 0;
  int  beats_taken     = 0;
  int  drains          = 0;
  int  writes_seen     [COUNT];
  bit  written         [COUNT][8];
  bit  extra_stall     = 1'b0;
  bit  stall_next      = 1'b0;
  int  ready_left      = 0;
  bit  ready_level     = 1'b1;
  bit  held_before     = 1'b0;
  logic [69:0] held_beat = '0;
  int  hold_after_last [3];
  int  hold_cycles     = 0;

  function automatic int owner(input int index);
    // newest issued transformer with this index
    for (int t = current_issue; t >= 0 && t > current_issue - 16; t--) begin
      if (t % 16 == index) return t;
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    int   t;
    int   writer;
    int   word;
    logic [BEAT_WIDTH-1:0] word_expected;

    cycles++;
    hold = stall_next;

    // pipeline-timed inputs
    issue_start = 1'b0;
    acc_valid   = 1'b0;
    while (current_issue + 1 < COUNT && issue_at[current_issue + 1] <= pipe) begin
      current_issue++;
    end
    if (current_issue >= 0) begin
      t = current_issue;
      issue_start = issue_at[t] == pipe;
      issue_index = 4'(t % 16);
      beats       = {voltage[t][2], voltage[t][1], voltage[t][0]};
      flux        = {limb_flux[t][2], limb_flux[t][1], limb_flux[t][0]};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < TERMINALS; row++) begin
        partial[lane][row] = SUM_WIDTH'(noise(pipe, 8 * lane + row));
      end
    end
    for (int limb = 0; limb < LIMBS; limb++) begin
      offset_step[limb] = VALUE_WIDTH'(noise(pipe, 100 + limb));
    end
    for (int back = 0; back < 3; back++) begin
      t = current_issue - back;
      if (t >= 0) begin
        if (pipe >= issue_at[t] + ACC_DELAY && pipe <= last_at(t)) begin
          acc_valid = 1'b1;
          acc_phase = PHASE_WIDTH'(pipe - issue_at[t] - ACC_DELAY);
          acc_index = 4'(t % 16);
        end
        if (pipe >= last_at(t) - 1 && pipe <= last_at(t) + 1) begin
          for (int limb = 0; limb < LIMBS; limb++) begin
            offset_step[limb] = step[t][limb];
          end
        end
        // low parts final at the last accumulation, high parts a cycle later
        for (int lane = 0; lane < LANES; lane++) begin
          for (int row = 0; row < TERMINALS; row++) begin
            if (pipe == last_at(t)) begin
              partial[lane][row][SUM_SPLIT-1:0] = lane_sum[t][lane][row][SUM_SPLIT-1:0];
            end
            if (pipe == last_at(t) + 1) begin
              partial[lane][row][SUM_WIDTH-1:SUM_SPLIT] = lane_sum[t][lane][row][SUM_WIDTH-1:SUM_SPLIT];
            end
          end
        end
        if (hold && pipe >= last_at(t) && pipe <= last_at(t) + 2) begin
          hold_after_last[pipe - last_at(t)]++;
        end
      end
    end

    // Old currents of a transformer land from four cycles before its last
    // accumulation, each whatever the stall. Other state words land too.
    state_arrive = 1'b0;
    state_word   = 4'(noise(pipe, 200));
    state_rdata  = noise(pipe, 201);
    if (arrive_next < 3 * COUNT && pipe >= last_at(arrive_next / 3) - 4 + arrive_next % 3) begin
      t = arrive_next / 3;
      state_arrive = 1'b1;
      state_word   = STATE_HISTORY + 4'(arrive_next % 3);
      state_rdata  = {old[t][2 * (arrive_next % 3) + 1], old[t][2 * (arrive_next % 3)]};
      arrive_next++;
    end else if ($urandom_range(3, 0) == 0) begin
      state_arrive = 1'b1;
      case ($urandom_range(4, 0))
        0:       state_word = 4'd0;
        1:       state_word = 4'd1;
        2:       state_word = 4'd2;
        3:       state_word = 4'd6;
        default: state_word = 4'd7;
      endcase
    end

    // ready in bursts and random stalls from other sources
    if (ready_left == 0) begin
      ready_left  = $urandom_range(12, 1);
      ready_level = $urandom_range(2, 0) != 0;
    end
    ready_left--;
    sh_ready    = ready_level;
    extra_stall = $urandom_range(3, 0) == 0;
    stall_next  = (sh_valid && !sh_ready) || extra_stall;
    if (hold) begin
      hold_cycles++;
    end

    // link protocol and contents
    if (held_before && (!sh_valid || {sh_index, sh_beat, sh_data} !== held_beat)) begin
      fail("history beat changed or dropped while sh_ready was low");
    end
    held_before = sh_valid && !sh_ready;
    held_beat   = {sh_index, sh_beat, sh_data};
    if (sh_valid && sh_ready) begin
      t = beats_taken / 3;
      if (t >= COUNT) begin
        fail("history beat after the last transformer");
      end else if (sh_index !== 4'(t % 16) || sh_beat !== 2'(beats_taken % 3)
                   || sh_data !== expected[t][beats_taken % 3]) begin
        fail($sformatf("history beat %0d: index %0d beat %0d data %h, expected index %0d beat %0d data %h",
                       beats_taken, sh_index, sh_beat, sh_data, t % 16, beats_taken % 3,
                       expected[t][beats_taken % 3]));
      end
      beats_taken++;
    end

    // state writes of the word map
    if (drained) begin
      drains++;
      if (!(state_write && state_waddr[3:0] == STATE_HISTORY + 4'd2)) begin
        fail("drained without the last history write");
      end
    end
    if (state_write) begin
      writer = owner(int'(state_waddr[7:4]));
      word   = int'(state_waddr[3:0]);
      if (writer < 0 || word > 7) begin
        fail($sformatf("state write to %h", state_waddr));
      end else begin
        case (word)
          0, 1, 2: word_expected = voltage[writer][word];
          3, 4, 5: word_expected = expected[writer][word - 3];
          6:       word_expected = {limb_flux[writer][1][23:0], limb_flux[writer][0]};
          default: word_expected = {8'd0, limb_flux[writer][2], limb_flux[writer][1][39:24]};
        endcase
        if (written[writer][word]) begin
          fail($sformatf("transformer %0d word %0d written twice", writer, word));
        end
        if (state_wdata !== word_expected) begin
          fail($sformatf("transformer %0d word %0d written %h, expected %h", writer, word, state_wdata,
                         word_expected));
        end
        written[writer][word] = 1'b1;
        writes_seen[writer]++;
      end
    end

    if (!hold) begin
      pipe++;
    end
    if (cycles > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      $display("FAIL output_stage_tb: %0d errors", errors);
      $finish;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    make_transformers();
    for (int t = 0; t < COUNT; t++) begin
      writes_seen[t] = 0;
      for (int word = 0; word < 8; word++) begin
        written[t][word] = 1'b0;
      end
    end
    hold_after_last = '{0, 0, 0};

    // the pipeline counts from the release
    repeat (3) @(negedge clk);
    rst_n   = 1'b1;
    close_n = 1'b1;
    wait (beats_taken == 3 * COUNT);
    repeat (60) @(negedge clk);

    for (int t = 0; t < COUNT; t++) begin
      if (writes_seen[t] != 8) begin
        fail($sformatf("transformer %0d: %0d state writes", t, writes_seen[t]));
        break;
      end
    end
    if (drains != COUNT) begin
      fail($sformatf("%0d drains for %0d transformers", drains, COUNT));
    end
    $display("COVER %0d transformers, %0d cycles, %0d held", COUNT, cycles, hold_cycles);
    $display("COVER held at the last accumulation %0d, one cycle after %0d, two cycles after %0d",
             hold_after_last[0], hold_after_last[1], hold_after_last[2]);
    if (hold_after_last[1] == 0 || hold_after_last[2] == 0) begin
      fail("no stall after a last accumulation");
    end
    if (errors == 0) begin
      $display("PASS output_stage_tb");
    end else begin
      $display("FAIL output_stage_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
