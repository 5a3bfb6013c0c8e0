// ============================================================================
// step_sequencer_tb.sv : step counters and rebuild order over many steps
// ============================================================================

`timescale 1ns/1ps

module step_sequencer_tb;

  import xfmr_pkg::*;

  // Every transformer changes segment in almost every step, so about 15
  // stay pending at each boundary. The run goes past 65,536 deferrals, which
  // sets and clears bit 14 and carries into the upper half of the counter.
  localparam int          MIN_STEPS    = 1100;
  localparam logic [31:0] DEFER_TARGET = 32'd66000;
  localparam int          MARK_DELAY   = 12;
  localparam int          DRAIN_DELAY  = 16;
  localparam int          CYCLE_LIMIT  = 2_000_000;

  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] STEP_COUNT    = 12'h008;
  localparam logic [11:0] REBUILD_COUNT = 12'h00C;
  localparam logic [11:0] DEFER_COUNT   = 12'h010;
  localparam logic [11:0] MAX_WAIT      = 12'h014;
  localparam logic [11:0] ACTIVE_BANK   = 12'h018;
  localparam logic [11:0] PENDING       = 12'h01C;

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

  logic                           rst_n        = 1'b0;
  logic                           close_n      = 1'b0;
  logic                           hold         = 1'b0;
  logic                           stall_next   = 1'b0;
  logic                           cfg_enable   = 1'b0;
  logic [INDEX_WIDTH-1:0]         cfg_last     = '0;
  logic                           sv_valid     = 1'b0;
  logic                           sv_ready;
  logic [1:0]                     receive_beat;
  logic [INDEX_WIDTH-1:0]         receive_index;
  logic                           issue_start;
  logic [PHASE_WIDTH-1:0]         issue_phase;
  logic [INDEX_WIDTH-1:0]         issue_index;
  logic                           mult_valid;
  logic [PHASE_WIDTH-1:0]         mult_phase;
  logic                           acc_valid;
  logic [PHASE_WIDTH-1:0]         acc_phase;
  logic [INDEX_WIDTH-1:0]         acc_index;
  logic                           coef_arrive  = 1'b0;
  logic [2:0]                     coef_rel;
  logic                           coef_read_next;
  logic [7:0]                     coef_addr_next;
  logic                           coef_bank_next;
  logic                           mag_read_next;
  logic [7:0]                     mag_addr_next;
  logic                           state_read_next;
  logic [7:0]                     state_addr_next;
  logic                           state_side_next;
  logic                           pingpong;
  logic                           drained      = 1'b0;
  logic                           mark         = 1'b0;
  logic [INDEX_WIDTH-1:0]         mark_index   = '0;
  logic                           mark_changed = 1'b0;
  logic                           rebuild_busy = 1'b0;
  logic                           rebuild_start;
  logic [INDEX_WIDTH-1:0]         rebuild_index;
  logic                           rebuild_bank;
  logic                           busy;
  logic [TRANSFORMERS-1:0]        active_bank;
  logic [TRANSFORMERS-1:0]        pending;
  logic [31:0]                    step_count;
  logic [31:0]                    rebuild_count;
  logic [31:0]                    defer_count;
  logic [4:0]                     max_wait;
  logic                           bank_write;
  logic [TRANSFORMERS-1:0]        bank_wdata;

  step_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .close_n         (close_n),
    .scan_en         (1'b0),
    .hold            (hold),
    .stall_next      (stall_next),
    .cfg_enable      (cfg_enable),
    .cfg_last        (cfg_last),
    .fabric_down     (1'b0),
    .core_reset_flag (1'b0),
    .sv_valid        (sv_valid),
    .sv_ready        (sv_ready),
    .receive_beat    (receive_beat),
    .receive_index   (receive_index),
    .issue_start     (issue_start),
    .issue_phase     (issue_phase),
    .issue_index     (issue_index),
    .mult_valid      (mult_valid),
    .mult_phase      (mult_phase),
    .acc_valid       (acc_valid),
    .acc_phase       (acc_phase),
    .acc_index       (acc_index),
    .coef_arrive     (coef_arrive),
    .coef_rel        (coef_rel),
    .coef_read_next  (coef_read_next),
    .coef_addr_next  (coef_addr_next),
    .coef_bank_next  (coef_bank_next),
    .mag_read_next   (mag_read_next),
    .mag_addr_next   (mag_addr_next),
    .state_read_next (state_read_next),
    .state_addr_next (state_addr_next),
    .state_side_next (state_side_next),
    .pingpong        (pingpong),
    .drained         (drained),
    .mark            (mark),
    .mark_index      (mark_index),
    .mark_changed    (mark_changed),
    .rebuild_busy    (rebuild_busy),
    .rebuild_start   (rebuild_start),
    .rebuild_index   (rebuild_index),
    .rebuild_bank    (rebuild_bank),
    .busy            (busy),
    .active_bank     (active_bank),
    .pending         (pending),
    .step_count      (step_count),
    .rebuild_count   (rebuild_count),
    .defer_count     (defer_count),
    .max_wait        (max_wait),
    .bank_write      (bank_write),
    .bank_wdata      (bank_wdata)
  );

  logic        creg_req   = 1'b0;
  logic [11:0] creg_addr  = '0;
  logic        creg_ack;
  logic        creg_err;
  logic [31:0] creg_rdata;
  logic [63:0] creg_win_rdata;

  core_regs u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .creg_req        (creg_req),
    .creg_write      (1'b0),
    .creg_addr       (creg_addr),
    .creg_wdata      (32'd0),
    .creg_win_addr   (11'd0),
    .creg_win_wdata  (64'd0),
    .creg_ack        (creg_ack),
    .creg_err        (creg_err),
    .creg_rdata      (creg_rdata),
    .creg_win_rdata  (creg_win_rdata),
    .cfg_enable      (cfg_enable),
    .busy            (busy),
    .pingpong        (pingpong),
    .sequence_error  (1'b0),
    .step_count      (step_count),
    .rebuild_count   (rebuild_count),
    .defer_count     (defer_count),
    .max_wait        (max_wait),
    .active_bank     (active_bank),
    .pending         (pending),
    .bank_write      (bank_write),
    .bank_wdata      (bank_wdata),
    .seg_write       (),
    .seg_index       (),
    .seg_wdata       (),
    .seg_rdata       (9'd0),
    .win_rvalid      (1'b0),
    .win_rdata       (64'd0)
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
  // Reference of section 5.5
  // ==========================================================================

  bit          model_pending [TRANSFORMERS];
  int          model_age     [TRANSFORMERS];
  bit          model_bank    [TRANSFORMERS];
  int          model_last    = TRANSFORMERS - 1;
  int          model_choice  = -1;
  logic [31:0] model_steps   = '0;
  logic [31:0] model_rebuilds = '0;
  logic [31:0] model_defer   = '0;
  int          model_wait    = 0;

  function automatic logic [15:0] model_pending_bits();
    logic [15:0] bits;
    for (int t = 0; t < TRANSFORMERS; t++) begin
      bits[t] = model_pending[t];
    end
    return bits;
  endfunction

  function automatic logic [15:0] model_bank_bits();
    logic [15:0] bits;
    for (int t = 0; t < TRANSFORMERS; t++) begin
      bits[t] = model_bank[t];
    end
    return bits;
  endfunction

  function automatic int model_next_choice();
    for (int offset = 1; offset <= TRANSFORMERS; offset++) begin
      if (model_pending[(model_last + offset) % TRANSFORMERS]) begin
        return (model_last + offset) % TRANSFORMERS;
      end
    end
    return -1;
  endfunction

  task automatic model_mark(input int index, input bit changed);
    if (changed && !model_pending[index]) begin
      model_pending[index] = 1'b1;
      model_age[index]     = 0;
    end
  endtask

  task automatic model_rebuild(input int index);
    model_pending[index] = 1'b0;
    model_last           = index;
    model_choice         = index;
    if (model_age[index] > model_wait) begin
      model_wait = model_age[index];
    end
  endtask

  task automatic model_boundary();
    for (int t = 0; t < TRANSFORMERS; t++) begin
      if (model_pending[t]) begin
        model_defer = model_defer + 32'd1;
        if (model_age[t] < 31) begin
          model_age[t]++;
        end
      end
    end
    model_steps = model_steps + 32'd1;
    if (model_choice >= 0) begin
      model_bank[model_choice] = ~model_bank[model_choice];
      model_rebuilds           = model_rebuilds + 32'd1;
      model_choice             = -1;
    end
  endtask

  // ==========================================================================
  // Surroundings of the sequencer
  // ==========================================================================

  // Everything is driven and observed on falling edges. The marks and the
  // drain follow each issue by a fixed number of cycles that the stall does
  // not hold, as the integrators and the output stage do.
  bit          running        = 1'b0;
  int          pipe           = 0;
  int          mark_due       [$];
  int          mark_for       [$];
  int          drain_due      = -1;
  int          rebuild_left   = 0;
  bit          start_seen     = 1'b0;
  bit          random_stall   = 1'b0;
  logic        pingpong_seen  = 1'b0;
  int          beats_in_step  = 0;
  int          cycles         = 0;
  int          stall_cycles   = 0;
  int          bit14_set_step = -1;
  int          bit14_clear_step = -1;
  int          carry_step     = -1;
  int          mark_total     = 0;
  int          unchanged      = 0;

  // register reads after each boundary, one at a time
  logic [11:0] read_queue     [$];
  logic [31:0] read_expected  [$];
  bit          read_open      = 1'b0;
  logic [11:0] read_address   = '0;
  logic [31:0] read_value     = '0;
  int          reads_checked  = 0;

  task automatic queue_reads();
    read_queue.push_back(PENDING);
    read_expected.push_back({16'd0, model_pending_bits()});
    read_queue.push_back(ACTIVE_BANK);
    read_expected.push_back({16'd0, model_bank_bits()});
    read_queue.push_back(DEFER_COUNT);
    read_expected.push_back(model_defer);
    read_queue.push_back(STEP_COUNT);
    read_expected.push_back(model_steps);
    read_queue.push_back(REBUILD_COUNT);
    read_expected.push_back(model_rebuilds);
    read_queue.push_back(MAX_WAIT);
    read_expected.push_back(32'(model_wait));
  endtask

  always @(negedge clk) begin
    bit transfer;

    cycles++;

    // registered stall of the previous cycle
    hold = stall_next;

    // rebuild unit busy from the cycle after its start
    if (start_seen) begin
      rebuild_left = 2 + $urandom_range(12, 0);
    end else if (rebuild_left > 0) begin
      rebuild_left--;
    end
    rebuild_busy = rebuild_left > 0;
    start_seen   = rebuild_start;

    // history backpressure stand-in
    random_stall = running && $urandom_range(15, 0) == 0;
    if (random_stall) begin
      stall_cycles++;
    end
    stall_next = rebuild_busy || random_stall;

    // marks and drain
    mark    = 1'b0;
    drained = 1'b0;
    if (!hold && mark_due.size() != 0 && pipe >= mark_due[0]) begin
      void'(mark_due.pop_front());
      mark         = 1'b1;
      mark_index   = 4'(mark_for.pop_front());
      mark_changed = $urandom_range(31, 0) != 0;
      mark_total++;
      if (!mark_changed) begin
        unchanged++;
      end
      model_mark(int'(mark_index), mark_changed);
    end
    if (!hold && drain_due >= 0 && pipe >= drain_due) begin
      drained   = 1'b1;
      drain_due = -1;
    end

    if (issue_start && !hold) begin
      mark_due.push_back(pipe + MARK_DELAY);
      mark_for.push_back(int'(issue_index));
      if (issue_index == cfg_last) begin
        drain_due = pipe + DRAIN_DELAY;
      end
    end
    if (!hold) begin
      pipe++;
    end

    // voltages offered back to back
    sv_valid = running;
    transfer = sv_valid && sv_ready;
    if (transfer) begin
      beats_in_step++;
    end

    // rebuild choice against the rotating order
    if (rebuild_start) begin
      if (int'(rebuild_index) != model_next_choice()) begin
        fail($sformatf("step %0d: rebuild of %0d, expected %0d", model_steps, rebuild_index, model_next_choice()));
      end
      if (rebuild_bank !== model_bank[rebuild_index]) begin
        fail($sformatf("step %0d: rebuild bank %0d of transformer %0d", model_steps, rebuild_bank, rebuild_index));
      end
      model_rebuild(int'(rebuild_index));
    end

    // step boundary
    if (rst_n && pingpong !== pingpong_seen) begin
      if (transfer) begin
        beats_in_step--;
      end
      if (beats_in_step != 3 * (int'(cfg_last) + 1)) begin
        fail($sformatf("step %0d took %0d voltage beats", model_steps, beats_in_step));
      end
      beats_in_step = transfer ? 1 : 0;
      model_boundary();
      if (defer_count !== model_defer) begin
        fail($sformatf("step %0d: defer_count %0d, expected %0d", model_steps, defer_count, model_defer));
      end
      if (step_count !== model_steps || rebuild_count !== model_rebuilds) begin
        fail($sformatf("step %0d: step_count %0d rebuild_count %0d, expected %0d %0d", model_steps, step_count,
                       rebuild_count, model_steps, model_rebuilds));
      end
      if (pending !== model_pending_bits() || active_bank !== model_bank_bits()) begin
        fail($sformatf("step %0d: pending %h active_bank %h, expected %h %h", model_steps, pending, active_bank,
                       model_pending_bits(), model_bank_bits()));
      end
      if (int'(max_wait) != model_wait) begin
        fail($sformatf("step %0d: max_wait %0d, expected %0d", model_steps, max_wait, model_wait));
      end
      if (model_defer[14] && bit14_set_step < 0) begin
        bit14_set_step = int'(model_steps);
      end
      if (!model_defer[14] && bit14_set_step >= 0 && bit14_clear_step < 0) begin
        bit14_clear_step = int'(model_steps);
      end
      if (model_defer[16] && carry_step < 0) begin
        carry_step = int'(model_steps);
      end
      queue_reads();
    end
    pingpong_seen = pingpong;

    // register bus
    creg_req = 1'b0;
    if (read_open && creg_ack) begin
      read_open = 1'b0;
      reads_checked++;
      if (creg_err || creg_rdata !== read_value) begin
        fail($sformatf("step %0d: register %h read %h (error %b), expected %h", model_steps, read_address,
                       creg_rdata, creg_err, read_value));
      end
    end else if (read_open) begin
      fail("register read without an acknowledge");
      read_open = 1'b0;
    end else if (read_queue.size() != 0) begin
      read_address = read_queue.pop_front();
      read_value   = read_expected.pop_front();
      creg_req     = 1'b1;
      creg_addr    = read_address;
      read_open    = 1'b1;
    end

    if (cycles > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      $display("FAIL step_sequencer_tb: %0d errors", errors);
      $finish;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    for (int t = 0; t < TRANSFORMERS; t++) begin
      model_pending[t] = 1'b0;
      model_age[t]     = 0;
      model_bank[t]    = 1'b0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    close_n = 1'b1;
    repeat (4) @(negedge clk);

    cfg_last   = 4'd15;
    cfg_enable = 1'b1;
    running    = 1'b1;
    wait (int'(model_steps) >= MIN_STEPS && model_defer >= DEFER_TARGET);

    // stop at the end of the step and read the counters once more
    cfg_enable = 1'b0;
    wait (!busy);
    running = 1'b0;
    repeat (40) @(negedge clk);
    queue_reads();
    read_queue.push_back(STATUS);
    read_expected.push_back({28'd0, pingpong, 3'd0});
    repeat (20) @(negedge clk);
    if (read_queue.size() != 0 || read_open) begin
      fail("register reads left over");
    end

    $display("COVER %0d steps, %0d rebuilds, %0d marks (%0d without a change), %0d stall cycles", model_steps,
             model_rebuilds, mark_total, unchanged, stall_cycles);
    $display("COVER DEFER_COUNT %0d: bit 14 set at step %0d, cleared at step %0d, bit 16 set at step %0d",
             model_defer, bit14_set_step, bit14_clear_step, carry_step);
    $display("COVER %0d register reads checked, MAX_WAIT %0d", reads_checked, model_wait);
    if (bit14_set_step < 0 || bit14_clear_step < 0 || carry_step < 0) begin
      fail("the deferral count did not reach bit 16");
    end
    if (errors == 0) begin
      $display("PASS step_sequencer_tb");
    end else begin
      $display("FAIL step_sequencer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
