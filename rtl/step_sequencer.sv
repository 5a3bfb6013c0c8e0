// ============================================================================
// step_sequencer.sv : slot schedule, prefetch and step boundary
// ============================================================================

module step_sequencer
  import xfmr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           close_n,
  input  logic                           scan_en,
  input  logic                           hold,
  input  logic                           stall_next,

  // configuration
  input  logic                           cfg_enable,
  input  logic [INDEX_WIDTH-1:0]         cfg_last,
  input  logic                           fabric_down,
  input  logic                           core_reset_flag,

  // voltage link
  input  logic                           sv_valid,
  output logic                           sv_ready,
  output logic [1:0]                     receive_beat,
  output logic [INDEX_WIDTH-1:0]         receive_index,

  // issue and accumulate
  output logic                           issue_start,
  output logic [PHASE_WIDTH-1:0]         issue_phase,
  output logic [INDEX_WIDTH-1:0]         issue_index,
  output logic                           mult_valid,
  output logic [PHASE_WIDTH-1:0]         mult_phase,
  output logic                           acc_valid,
  output logic [PHASE_WIDTH-1:0]         acc_phase,
  output logic [INDEX_WIDTH-1:0]         acc_index,

  // coefficient words seen by the lanes
  input  logic                           coef_arrive,
  output logic [2:0]                     coef_rel,

  // datapath reads of the next cycle
  output logic                           coef_read_next,
  output logic [7:0]                     coef_addr_next,
  output logic                           coef_bank_next,
  output logic                           mag_read_next,
  output logic [7:0]                     mag_addr_next,
  output logic                           state_read_next,
  output logic [7:0]                     state_addr_next,
  output logic                           state_side_next,
  output logic                           pingpong,

  // step end and rebuild
  input  logic                           drained,
  input  logic                           mark,
  input  logic [INDEX_WIDTH-1:0]         mark_index,
  input  logic                           mark_changed,
  input  logic                           rebuild_busy,
  output logic                           rebuild_start,
  output logic [INDEX_WIDTH-1:0]         rebuild_index,
  output logic                           rebuild_bank,

  // registers
  output logic                           busy,
  output logic [TRANSFORMERS-1:0]        active_bank,
  output logic [TRANSFORMERS-1:0]        pending,
  output logic [31:0]                    step_count,
  output logic [31:0]                    rebuild_count,
  output logic [31:0]                    defer_count,
  output logic [4:0]                     max_wait,
  input  logic                           bank_write,
  input  logic [TRANSFORMERS-1:0]        bank_wdata
);

  typedef enum logic [2:0] {
    IDLE,
    PRIME,
    ISSUE,
    WAIT,
    DRAIN,
    REBUILD
  } mode_t;

  localparam logic [PHASE_WIDTH-1:0] SLOT_END = PHASE_WIDTH'(SLOT - 1);

  mode_t                    mode;
  logic [PHASE_WIDTH-1:0]   phase;
  logic [INDEX_WIDTH-1:0]   last_index;
  logic [1:0]               beat_count;

  // ==========================================================================
  // Slot state machine
  // ==========================================================================

  logic                     transfer;
  logic                     has_next;
  logic [INDEX_WIDTH-1:0]   next_index;
  logic                     enable_sample;
  logic [INDEX_WIDTH-1:0]   last_sample;
  logic                     rebuild_go;
  logic                     boundary;

  mode_t                    mode_no_start;
  logic [PHASE_WIDTH-1:0]   phase_no_start;
  logic [INDEX_WIDTH-1:0]   index_no_start;
  logic [INDEX_WIDTH-1:0]   last_d;
  logic                     first_d;
  logic                     slot_ready;
  logic                     drained_late;
  logic                     unstarted;
  logic                     stop;

  assign transfer      = sv_valid & sv_ready;
  assign has_next      = (mode == PRIME) || (issue_index != last_index);
  assign next_index    = issue_index + 1'b1;
  assign enable_sample = cfg_enable & ~fabric_down & ~core_reset_flag;
  assign last_sample   = fabric_down ? last_index : cfg_last;

  // From a step boundary until the first voltage beat of the next step is
  // transferred, the engine is in the prime slot or waits after it, with
  // its index before transformer 0 and no beat counted. No later slot waits
  // with that index, since transformer 15 is always the last. In these
  // cycles the configuration is sampled again: LAST is taken each cycle,
  // and a low ENABLE stops the engine unless a beat is transferred in the
  // same cycle.
  assign unstarted = (mode == PRIME || mode == WAIT) && issue_index == '1 && beat_count == '0;
  assign stop      = unstarted && !enable_sample;

  // A step starts with a prime slot whose index wraps to transformer 0.
  // The next slot starts from the slot end or from WAIT once all its beats
  // are in, and the engine waits otherwise.
  always_comb begin
    mode_no_start  = mode;
    phase_no_start = phase;
    index_no_start = issue_index;
    last_d         = last_index;
    first_d        = 1'b0;
    slot_ready     = 1'b0;
    rebuild_go     = 1'b0;
    boundary       = 1'b0;

    case (mode)
      IDLE: begin
        first_d = enable_sample;
      end

      PRIME,
      ISSUE: begin
        if (phase != SLOT_END) begin
          phase_no_start = phase + 1'b1;
        end else if (!has_next) begin
          mode_no_start = DRAIN;
        end else begin
          mode_no_start = WAIT;
          slot_ready    = 1'b1;
        end
      end

      WAIT: begin
        slot_ready = 1'b1;
      end

      // The last state write of a step reaches its memory in the cycle
      // after its push, so the boundary, after which the next step reads
      // that memory, waits for it. The rebuild is chosen at the push, so
      // the boundary never needs the pending bits. The last push of the
      // transformer before the last can fall in this mode, so a push counts
      // only once no transformer is left in the lanes.
      DRAIN: begin
        if (drained && !acc_valid && pending != '0) begin
          rebuild_go    = 1'b1;
          mode_no_start = REBUILD;
        end
        if (drained_late) begin
          boundary = 1'b1;
        end
      end

      REBUILD: begin
        if (!rebuild_start && !rebuild_busy) begin
          boundary = 1'b1;
        end
      end

      default: begin
        mode_no_start = IDLE;
      end
    endcase

    if (boundary) begin
      first_d       = enable_sample;
      mode_no_start = IDLE;
    end

    if (unstarted) begin
      last_d = last_sample;
    end

    if (first_d) begin
      mode_no_start  = PRIME;
      phase_no_start = PHASE_WIDTH'(PRIME_PHASE);
      index_no_start = '1;
      last_d         = last_sample;
    end
  end

  // Every value that the voltage handshake reaches is formed for both of its
  // outcomes, indexed by transfer, because sv_valid arrives late in the cycle
  // and must only pick one in the last gate before the register. The
  // outcomes are kept, since synthesis sees every input arrive at once and
  // would otherwise fold the pick back into their logic.
  logic start_after [2];

  (* keep *) mode_t                  mode_after  [2];
  (* keep *) logic [PHASE_WIDTH-1:0] phase_after [2];
  (* keep *) logic [INDEX_WIDTH-1:0] index_after [2];
  (* keep *) logic [1:0]             beat_after  [2];

  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      logic [2:0] beats;

      beats              = 3'(beat_count) + 3'(taken);
      start_after[taken] = slot_ready && beats == 3'd3;
      mode_after[taken]  = mode_t'(start_after[taken] ? ISSUE : (stop && taken == 0) ? IDLE : mode_no_start);
      phase_after[taken] = start_after[taken] ? '0 : phase_no_start;
      index_after[taken] = start_after[taken] ? next_index : index_no_start;
      beat_after[taken]  = (start_after[taken] || first_d) ? '0 : beats[1:0];
    end
  end

  // Held by the stall
  logic run_clk;

  clock_gate u_run_gate (
    .clk     (clk),
    .enable  (!hold),
    .test_en (scan_en),
    .gclk    (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode         <= IDLE;
      phase        <= '0;
      issue_index  <= '0;
      last_index   <= '0;
      beat_count   <= '0;
      pingpong     <= 1'b0;
      drained_late <= 1'b0;
    end else begin
      mode         <= mode_after[transfer];
      phase        <= phase_after[transfer];
      issue_index  <= index_after[transfer];
      last_index   <= last_d;
      beat_count   <= beat_after[transfer];
      drained_late <= drained && !acc_valid && mode == DRAIN;
      if (boundary) begin
        pingpong <= ~pingpong;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(drained && drained_late));
    end
  end

  assign busy          = mode != IDLE;
  assign receive_beat  = beat_count;
  assign receive_index = next_index;

  // ==========================================================================
  // Voltage pacing
  // ==========================================================================

  // Beat b of the next transformer is taken from phase PACE_PHASE + b on, in
  // a cycle that the stall does not hold, so its register is free when it
  // lands. A stall known now keeps sv_ready low in the cycle it holds.
  function automatic logic paced(
    mode_t                  mode_next,
    logic [PHASE_WIDTH-1:0] phase_next,
    logic [INDEX_WIDTH-1:0] index_next,
    logic [INDEX_WIDTH-1:0] last_next,
    logic [1:0]             beat_next
  );
    logic more;
    logic pace;

    more = (mode_next == PRIME) || (mode_next == WAIT) || (mode_next == ISSUE && index_next != last_next);
    pace = 1'b0;
    if (mode_next == WAIT) begin
      pace = 1'b1;
    end else if (mode_next == PRIME || mode_next == ISSUE) begin
      pace = 5'(phase_next) >= 5'(PACE_PHASE) + 5'(beat_next);
    end
    return more && pace && beat_next != 2'd3;
  endfunction

  logic ready_held;
  (* keep *) logic ready_after [2];

  assign ready_held = paced(mode, phase, issue_index, last_index, beat_count);

  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      if (hold) begin
        ready_after[taken] = ready_held && !stop;
      end else begin
        ready_after[taken] = paced(mode_after[taken], phase_after[taken], index_after[taken], last_d, beat_after[taken]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!close_n) begin
      sv_ready <= 1'b0;
    end else begin
      sv_ready <= ready_after[transfer] & ~stall_next;
    end
  end

  // ==========================================================================
  // Datapath reads
  // ==========================================================================

  // The reads are decoded for the next cycle, so that the memory ports can
  // be registered. Each way the state can go is decoded on its own, from
  // the held state, the next phase of a slot, a started slot and a primed
  // step, and the events pick one after the decode, so that the long
  // next-state logic stays out of these paths. The addresses do not wait
  // for the voltage handshake, since a slot that does not start reads
  // nothing.
  localparam int LOOKS   = 4;
  localparam int HELD    = 0;
  localparam int ADVANCE = 1;
  localparam int STARTED = 2;
  localparam int PRIMED  = 3;

  mode_t                  look_mode        [LOOKS];
  logic [PHASE_WIDTH-1:0] look_phase       [LOOKS];
  logic [INDEX_WIDTH-1:0] look_index       [LOOKS];
  logic [INDEX_WIDTH-1:0] look_last        [LOOKS];
  logic [LOOKS-1:0]       look_state_hit;
  logic [7:0]             look_state_addr  [LOOKS];
  logic [LOOKS-1:0]       look_coef_hit;
  logic [7:0]             look_coef_addr   [LOOKS];
  logic [LOOKS-1:0]       look_mag_hit;
  logic [7:0]             look_mag_addr    [LOOKS];
  logic [LOOKS-1:0]       pick_address;

  assign look_mode[HELD]     = mode;
  assign look_phase[HELD]    = phase;
  assign look_index[HELD]    = issue_index;
  assign look_last[HELD]     = last_index;
  assign look_mode[ADVANCE]  = mode;
  assign look_phase[ADVANCE] = phase + 1'b1;
  assign look_index[ADVANCE] = issue_index;
  assign look_last[ADVANCE]  = last_index;
  assign look_mode[STARTED]  = ISSUE;
  assign look_phase[STARTED] = '0;
  assign look_index[STARTED] = next_index;
  assign look_last[STARTED]  = last_index;
  assign look_mode[PRIMED]   = PRIME;
  assign look_phase[PRIMED]  = PHASE_WIDTH'(PRIME_PHASE);
  assign look_index[PRIMED]  = '1;
  assign look_last[PRIMED]   = last_sample;

  always_comb begin
    pick_address = '0;
    if (hold) begin
      pick_address[HELD] = 1'b1;
    end else if (first_d) begin
      pick_address[PRIMED] = 1'b1;
    end else if (slot_ready) begin
      pick_address[STARTED] = 1'b1;
    end else begin
      pick_address[ADVANCE] = 1'b1;
    end
  end

  // Next transformer's words 0, 1, 6, 7, then own history words. Own
  // coefficient words, or the next transformer's first ones. Own table
  // words.
  always_comb begin
    for (int look = 0; look < LOOKS; look++) begin
      logic                   look_own;
      logic                   look_ahead;
      logic [INDEX_WIDTH-1:0] following;
      logic [3:0]             state_word;
      logic [INDEX_WIDTH-1:0] state_index;
      logic [3:0]             coef_word;
      logic [INDEX_WIDTH-1:0] coef_index;

      look_own   = look_mode[look] == ISSUE;
      look_ahead = (look_mode[look] == PRIME || look_mode[look] == ISSUE)
                 && (look_mode[look] == PRIME || look_index[look] != look_last[look]);
      following  = look_index[look] + 1'b1;

      look_state_hit[look] = 1'b0;
      state_word           = '0;
      state_index          = look_index[look];
      if (look_ahead && int'(look_phase[look]) >= STATE_NEXT_PHASE && int'(look_phase[look]) < STATE_NEXT_PHASE + 4) begin
        look_state_hit[look] = 1'b1;
        state_index          = following;
        case (look_phase[look] - PHASE_WIDTH'(STATE_NEXT_PHASE))
          4'd0:    state_word = STATE_VOLTAGE;
          4'd1:    state_word = STATE_VOLTAGE + 4'd1;
          4'd2:    state_word = STATE_FLUX;
          default: state_word = STATE_FLUX + 4'd1;
        endcase
      end else if (look_own && int'(look_phase[look]) >= STATE_OWN_PHASE) begin
        look_state_hit[look] = 1'b1;
        state_word           = STATE_HISTORY + 4'(look_phase[look] - PHASE_WIDTH'(STATE_OWN_PHASE));
      end
      look_state_addr[look] = {state_index, state_word};

      look_coef_hit[look] = 1'b0;
      coef_word           = '0;
      coef_index          = look_index[look];
      for (int word = 0; word < COEF_WORDS; word++) begin
        if (look_own && int'(look_phase[look]) == coef_read_phase(word)) begin
          look_coef_hit[look] = 1'b1;
          coef_word           = 4'(word);
        end
        if (look_ahead && coef_read_phase(word) < 0 && int'(look_phase[look]) == SLOT + coef_read_phase(word)) begin
          look_coef_hit[look] = 1'b1;
          coef_word           = 4'(word);
          coef_index          = following;
        end
      end
      look_coef_addr[look] = {coef_index, coef_word};

      look_mag_hit[look]  = look_own && int'(look_phase[look]) < MAG_WORDS;
      look_mag_addr[look] = {look_index[look], 4'(look_phase[look])};
    end
  end

  always_comb begin
    coef_addr_next  = '0;
    mag_addr_next   = '0;
    state_addr_next = '0;
    for (int look = 0; look < LOOKS; look++) begin
      if (pick_address[look]) begin
        coef_addr_next  = look_coef_addr[look];
        mag_addr_next   = look_mag_addr[look];
        state_addr_next = look_state_addr[look];
      end
    end
  end

  // Read enables for either outcome of the voltage handshake
  (* keep *) logic coef_hit_after  [2];
  (* keep *) logic mag_hit_after   [2];
  (* keep *) logic state_hit_after [2];

  // A stop reads nothing in its cycle. The last read of a stopped prime
  // slot then lands no later than the earliest restart, which sets the
  // coefficient word count anew, so it cannot shift that count.
  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      logic [LOOKS-1:0] pick;

      pick[HELD]    = hold;
      pick[ADVANCE] = !hold && (mode == PRIME || mode == ISSUE) && phase != SLOT_END && !(stop && taken == 0);
      pick[STARTED] = !hold && start_after[taken];
      pick[PRIMED]  = !hold && first_d;

      coef_hit_after[taken]  = |(pick & look_coef_hit);
      mag_hit_after[taken]   = |(pick & look_mag_hit);
      state_hit_after[taken] = |(pick & look_state_hit);
    end
  end

  // Bank bits change only at a step boundary or by a host write while the
  // engine is stopped, and no coefficient read follows either in the next
  // cycle, so the current bits serve the next read.
  assign coef_read_next  = !stall_next && coef_hit_after[transfer];
  assign coef_bank_next  = active_bank[coef_addr_next[7:4]];
  assign mag_read_next   = !stall_next && mag_hit_after[transfer];
  assign state_read_next = !stall_next && state_hit_after[transfer];
  assign state_side_next = (boundary && !hold) ? !pingpong : pingpong;

  // Lanes count coefficient words from the issuing transformer's word 0
  (* keep *) logic [2:0] coef_rel_after [2];

  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      if (first_d && !hold) begin
        coef_rel_after[taken] = '1;
      end else if (start_after[taken] && !hold && next_index != '0) begin
        coef_rel_after[taken] = coef_rel + 3'(coef_arrive) - 3'(COEF_WORDS);
      end else begin
        coef_rel_after[taken] = coef_rel + 3'(coef_arrive);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rel <= '1;
    end else begin
      coef_rel <= coef_rel_after[transfer];
    end
  end

  // A coefficient read lands two cycles after its decode, so none may be
  // decoded in the cycle before a step is primed.
  logic coef_read_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read_prev <= 1'b0;
    end else begin
      coef_read_prev <= coef_read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && first_d && !hold) begin
      assert (!coef_read_prev);
    end
  end

  // ==========================================================================
  // Issue and accumulate tags
  // ==========================================================================

  localparam int TAG_STAGES = 5;

  logic [TAG_STAGES-1:0]                  tag_valid;
  logic [TAG_STAGES-1:0][PHASE_WIDTH-1:0] tag_phase;
  logic [TAG_STAGES-1:0][INDEX_WIDTH-1:0] tag_index;

  logic own;

  assign own         = mode == ISSUE;
  assign issue_start = own && phase == '0;
  assign issue_phase = phase;

  // Operand registers, three multiplier stages and the rounded term, then
  // the accumulators
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], own};
    end
  end

  always_ff @(posedge run_clk) begin
    tag_phase <= {tag_phase[TAG_STAGES-2:0], phase};
    tag_index <= {tag_index[TAG_STAGES-2:0], issue_index};
  end

  assign mult_valid = tag_valid[TAG_STAGES-3];
  assign mult_phase = tag_phase[TAG_STAGES-3];
  assign acc_valid  = tag_valid[TAG_STAGES-1];
  assign acc_phase  = tag_phase[TAG_STAGES-1];
  assign acc_index  = tag_index[TAG_STAGES-1];

  // ==========================================================================
  // Pending rebuilds
  // ==========================================================================

  logic [TRANSFORMERS-1:0][4:0] wait_age;
  logic [INDEX_WIDTH-1:0]       last_rebuilt;
  logic [INDEX_WIDTH-1:0]       choice_next;
  logic [INDEX_WIDTH-1:0]       choice;
  logic [4:0]                   choice_wait;
  logic                         rebuilt;
  logic [INDEX_WIDTH:0]         still_pending;
  logic                         step_end;
  logic                         rebuild_begin;

  assign step_end      = boundary & ~hold;
  assign rebuild_begin = rebuild_go & ~hold;

  // First pending transformer after the one rebuilt last
  always_comb begin
    choice_next = last_rebuilt;
    for (int offset = TRANSFORMERS; offset >= 1; offset--) begin
      if (pending[4'(last_rebuilt + offset)]) begin
        choice_next = 4'(last_rebuilt + offset);
      end
    end
  end

  // The choice and its wait are taken a cycle ahead. Pending bits, wait
  // ages and the last rebuilt index never change in the cycle before a
  // rebuild starts, so the copies are current when it does.
  always_ff @(posedge clk) begin
    choice      <= choice_next;
    choice_wait <= wait_age[choice_next];
  end

  // The number of pending bits is counted as they are set and cleared, so
  // no population count precedes the defer counter. A clear always hits a
  // set bit, and a mark never sets a bit that is already set.
  logic newly_pending;

  assign newly_pending = mark && mark_changed && !pending[mark_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      still_pending <= '0;
    end else begin
      still_pending <= still_pending + (INDEX_WIDTH + 1)'(newly_pending) - (INDEX_WIDTH + 1)'(rebuild_begin);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= '0;
      wait_age     <= '0;
      last_rebuilt <= 4'd15;
      max_wait     <= '0;
    end else begin
      if (newly_pending) begin
        pending[mark_index]  <= 1'b1;
        wait_age[mark_index] <= '0;
      end
      if (rebuild_begin) begin
        pending[choice] <= 1'b0;
        last_rebuilt    <= choice;
        if (choice_wait > max_wait) begin
          max_wait <= choice_wait;
        end
      end
      if (step_end) begin
        for (int index = 0; index < TRANSFORMERS; index++) begin
          if (pending[index] && wait_age[index] != 5'd31) begin
            wait_age[index] <= wait_age[index] + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (still_pending == (INDEX_WIDTH + 1)'($countones(pending)));
    end
    if (rst_n && rebuild_begin) begin
      assert (choice == choice_next && choice_wait == wait_age[choice_next]);
    end
  end

  // ==========================================================================
  // Rebuild start and counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_start <= 1'b0;
      rebuild_index <= '0;
      rebuild_bank  <= 1'b0;
      rebuilt       <= 1'b0;
    end else begin
      rebuild_start <= rebuild_begin;
      if (rebuild_begin) begin
        rebuild_index <= choice;
        rebuild_bank  <= active_bank[choice];
        rebuilt       <= 1'b1;
      end else if (step_end) begin
        rebuilt       <= 1'b0;
      end
    end
  end

  // The bank is registered with the index, since it selects 128 bits of
  // read data for the rebuild. Bank bits change only at a step boundary,
  // after the rebuild has ended.

  // Counter sums are formed a cycle ahead in 16-bit halves, so that no
  // 32-bit carry chain follows the step end. The counters and the pending
  // count never change in the cycle before a step end.
  logic [16:0] step_low;
  logic [15:0] step_high;
  logic [16:0] rebuild_low;
  logic [15:0] rebuild_high;
  logic [16:0] defer_low;
  logic [15:0] defer_high;

  always_ff @(posedge clk) begin
    step_low     <= 17'(step_count[15:0]) + 17'd1;
    step_high    <= step_count[31:16] + 16'd1;
    rebuild_low  <= 17'(rebuild_count[15:0]) + 17'd1;
    rebuild_high <= rebuild_count[31:16] + 16'd1;
    defer_low    <= 17'(defer_count[15:0]) + 17'(still_pending);
    defer_high   <= defer_count[31:16] + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && step_end) begin
      assert (step_low == 17'(step_count[15:0]) + 17'd1);
      assert (rebuild_low == 17'(rebuild_count[15:0]) + 17'd1);
      assert (defer_low == 17'(defer_count[15:0]) + 17'(still_pending));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank   <= '0;
      step_count    <= '0;
      rebuild_count <= '0;
      defer_count   <= '0;
    end else if (bank_write) begin
      active_bank <= bank_wdata;
    end else if (step_end) begin
      step_count  <= {step_low[16] ? step_high : step_count[31:16], step_low[15:0]};
      defer_count <= {defer_low[16] ? defer_high : defer_count[31:16], defer_low[15:0]};
      if (rebuilt) begin
        active_bank[rebuild_index] <= ~active_bank[rebuild_index];
        rebuild_count              <= {rebuild_low[16] ? rebuild_high : rebuild_count[31:16], rebuild_low[15:0]};
      end
    end
  end

endmodule
