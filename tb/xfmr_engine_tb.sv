// ============================================================================
// xfmr_engine_tb.sv : self-checking testbench of the transformer engine
// ============================================================================

`timescale 1ns/1ps

module xfmr_engine_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] STEP_COUNT    = 12'h008;
  localparam logic [11:0] REBUILD_COUNT = 12'h00C;
  localparam logic [11:0] DEFER_COUNT   = 12'h010;
  localparam logic [11:0] MAX_WAIT      = 12'h014;
  localparam logic [11:0] ACTIVE_BANK   = 12'h018;
  localparam logic [11:0] PENDING       = 12'h01C;
  localparam logic [11:0] WIN_ADDR      = 12'h020;
  localparam logic [11:0] WIN_DATA_LO   = 12'h024;
  localparam logic [11:0] WIN_DATA_HI   = 12'h028;
  localparam logic [11:0] WIN_CMD       = 12'h02C;
  localparam logic [11:0] SEG_BASE      = 12'h040;

  localparam logic [1:0]  OKAY          = 2'b00;
  localparam logic [1:0]  SLVERR        = 2'b10;

  localparam logic [31:0] BUSY_BIT      = 32'h1;
  localparam logic [31:0] CORE_RESET    = 32'h2;
  localparam logic [31:0] SEQ_ERR       = 32'h4;
  localparam logic [31:0] PINGPONG      = 32'h8;

  localparam int META_WORDS   = 64;
  localparam int MEM_LINES    = 4096;
  localparam int BEAT_LINES   = 8192;
  localparam int MAT_LINES    = 2048;
  localparam int STATE_LINES  = 1024;
  localparam int TRANSFORMERS = BEAT_LINES / 3 + 1;

  // limits of the specification, section 3.2
  localparam int STEP_LIMIT    = 355;
  localparam int LATENCY_LIMIT = 23;
  localparam int REBUILD_LIMIT = 150;

  // watchdog and time-outs
  localparam int AXI_TIMEOUT   = 3000;
  localparam int IDLE_LIMIT    = 60000;
  localparam int CYCLE_LIMIT   = 400000;
  localparam int PRINT_LIMIT   = 40;
  localparam int ERROR_LIMIT   = 200;

  // an unused word of u_mag0 (transformer 15, word 15)
  localparam logic [2:0]  PROBE_SELECT  = 3'd4;
  localparam logic [7:0]  PROBE_ADDRESS = 8'hFF;

  localparam logic [63:0] SENTINEL      = 64'hDEAD_BEEF_0BAD_F00D;

  // ==========================================================================
  // Clocks and design ports
  // ==========================================================================

  real         period_ns = 7.042;

  logic        clk_core     = 1'b0;
  logic        clk_fabric   = 1'b0;
  logic        rst_core_n   = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in      = 8'h00;
  logic [7:0]  scan_out;

  logic [63:0] sv_data  = 64'h0;
  logic        sv_valid = 1'b0;
  logic        sv_ready;
  logic [3:0]  sv_index = 4'h0;
  logic        sv_first = 1'b0;

  logic [63:0] sh_data;
  logic        sh_valid;
  logic        sh_ready = 1'b0;
  logic [3:0]  sh_index;
  logic [1:0]  sh_beat;

  logic [63:0] sm_data;
  logic        sm_valid;
  logic        sm_ready = 1'b0;
  logic [3:0]  sm_index;
  logic [3:0]  sm_beat;

  logic [11:0] s_axi_awaddr  = 12'h0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = 32'h0;
  logic [3:0]  s_axi_wstrb   = 4'h0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = 12'h0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;

  // the fabric clock is the core clock divided by two, rising edges aligned
  initial begin : clock_source
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.042;
    forever begin
      #(period_ns / 2.0);
      clk_core   = 1'b1;
      clk_fabric = ~clk_fabric;
      #(period_ns / 2.0);
      clk_core   = 1'b0;
    end
  end

  xfmr_engine dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sv_data       (sv_data),
    .sv_valid      (sv_valid),
    .sv_ready      (sv_ready),
    .sv_index      (sv_index),
    .sv_first      (sv_first),
    .sh_data       (sh_data),
    .sh_valid      (sh_valid),
    .sh_ready      (sh_ready),
    .sh_index      (sh_index),
    .sh_beat       (sh_beat),
    .sm_data       (sm_data),
    .sm_valid      (sm_valid),
    .sm_ready      (sm_ready),
    .sm_index      (sm_index),
    .sm_beat       (sm_beat),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int errors     = 0;
  int core_cycle = 0;

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("ERROR count %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    else if (errors == PRINT_LIMIT + 1)
      $display("ERROR limit of %0d messages reached, further errors are counted only", PRINT_LIMIT);
    if (errors >= ERROR_LIMIT)
      finish_bench();
  endtask

  // xorshift, so that every simulator draws the same sequence
  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value;
    mixed = mixed ^ (mixed << 13);
    mixed = mixed ^ (mixed >> 17);
    mixed = mixed ^ (mixed << 5);
    return mixed;
  endfunction

  logic [31:0] sequence_random = 32'h1234_5678;

  function automatic int draw(input int range);
    sequence_random = shuffle(sequence_random);
    return int'(sequence_random % range);
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] meta        [0:META_WORDS-1];
  logic [79:0] mem_lines   [0:MEM_LINES-1];
  logic [63:0] volt        [0:BEAT_LINES-1];
  logic [63:0] hist        [0:BEAT_LINES-1];
  logic [67:0] mat         [0:MAT_LINES-1];
  logic [79:0] state_lines [0:STATE_LINES-1];

  string case_name      = "";
  int    mem_total      = 0;
  int    step_total     = 0;
  int    last_index     = 0;
  int    width          = 1;
  int    volt_total     = 0;
  int    hist_total     = 0;
  int    mat_total      = 0;
  int    state_total    = 0;
  int    beats_per_step = 3;

  // ==========================================================================
  // Monitor state
  // ==========================================================================

  int          hist_count      = 0;
  int          hist_epoch      = 0;
  int          last_hist_cycle = 0;
  int          worst_latency   = -1;
  int          hist_held       = 0;
  int          hist_stalls     [0:2];
  int          hist_resumes    = 0;
  logic        sh_ready_last   = 1'b0;
  logic        sh_hold         = 1'b0;
  logic [69:0] sh_last         = 70'h0;

  int          mat_count       = 0;
  int          mat_epoch       = 0;
  int          worst_rebuild   = -1;
  int          mat_held        = 0;
  int          mat_stalls      [0:8];
  int          mat_resumes     = 0;
  logic        sm_ready_last   = 1'b0;
  logic        sm_hold         = 1'b0;
  logic [71:0] sm_last         = 72'h0;

  int          fabric_cycle       = 0;
  int          fabric_reset_edges = 0;
  int          aw_count           = 0;
  int          w_count            = 0;
  int          b_count            = 0;
  int          ar_count           = 0;
  int          r_count            = 0;
  logic [1:0]  b_response         = 2'b00;
  logic [1:0]  r_response         = 2'b00;
  logic [31:0] r_data             = 32'h0;
  logic        b_hold             = 1'b0;
  logic        r_hold             = 1'b0;
  logic [1:0]  b_last             = 2'b00;
  logic [33:0] r_last             = 34'h0;

  // ==========================================================================
  // Voltage driver
  // ==========================================================================

  // written by the sequence on falling edges of clk_core
  int          bench_epoch   = 0;
  bit          volt_run      = 1'b0;
  bit          volt_abort    = 1'b0;
  int          volt_limit    = 0;
  bit          volt_gaps     = 1'b0;
  bit          volt_inject   = 1'b0;
  int          inject_index  = -1;
  int          inject_first  = -1;
  int          inject_other  = -1;
  bit          measure       = 1'b0;
  bit          link_checks   = 1'b0;
  bit          monitoring    = 1'b0;
  bit          link_quiet    = 1'b0;
  bit          sv_forbidden  = 1'b0;

  // owned by the driver
  int          volt_sent       = 0;
  int          volt_epoch      = 0;
  int          volt_gap        = 0;
  logic [31:0] volt_random     = 32'h0BAD_CAFE;
  int          first_beat_cycle [0:TRANSFORMERS-1];
  int          step_start_cycle = 0;
  int          worst_step      = -1;
  int          matrix_split    = 0;

  // a planned sequence names the transformer of each beat
  bit          planned = 1'b0;
  logic [3:0]  plan_index [0:BEAT_LINES-1];

  function automatic logic [3:0] beat_transformer(input int beat);
    return planned ? plan_index[beat] : 4'((beat / 3) % width);
  endfunction

  always @(posedge clk_core) begin : voltage_driver
    bit          accepted;
    int          next;
    int          gap;
    logic [3:0]  index;
    logic        first;

    accepted = sv_valid && sv_ready;
    if (volt_epoch != bench_epoch) begin
      volt_epoch <= bench_epoch;
      volt_sent  <= 0;
      volt_gap   <= 0;
      sv_valid   <= 1'b0;
    end else begin
      next = volt_sent;
      gap  = volt_gap;
      if (accepted) begin
        next = volt_sent + 1;
        if (volt_sent % 3 == 0)
          first_beat_cycle[volt_sent / 3] <= core_cycle;
        if (volt_sent % beats_per_step == 0 && volt_sent > 0) begin
          if (measure && core_cycle - step_start_cycle > worst_step)
            worst_step <= core_cycle - step_start_cycle;
          if ((mat_count + int'(sm_valid && sm_ready)) % 9 != 0)
            matrix_split <= matrix_split + 1;
        end
        if (volt_sent % beats_per_step == 0)
          step_start_cycle <= core_cycle;
        if (volt_gaps) begin
          volt_random = shuffle(volt_random);
          case (volt_random[3:0])
            4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6: gap = 0;
            4'd7, 4'd8, 4'd9, 4'd10:                   gap = 1 + int'(volt_random[9:8]);
            4'd11, 4'd12, 4'd13:                       gap = 4 + int'(volt_random[13:10]);
            default:                                   gap = 20 + int'(volt_random[21:16]);
          endcase
        end
        volt_sent <= next;
      end

      if (volt_abort) begin
        sv_valid <= 1'b0;
      end else if (sv_valid && !accepted) begin
        sv_valid <= 1'b1;
      end else if (volt_run && next < volt_limit && next < volt_total && gap == 0) begin
        index = beat_transformer(next);
        first = (index == 4'd0);
        if (volt_inject && next == inject_index)
          index = index ^ 4'h5;
        if (volt_inject && (next == inject_first || next == inject_other))
          first = ~first;
        sv_valid <= 1'b1;
        sv_data  <= volt[next];
        sv_index <= index;
        sv_first <= first;
      end else begin
        // idle beats carry noise, so that data taken without valid shows
        volt_random = shuffle(volt_random);
        sv_valid <= 1'b0;
        sv_data  <= {volt_random, ~volt_random};
        sv_index <= volt_random[7:4];
        sv_first <= volt_random[8];
        if (gap > 0)
          gap = gap - 1;
      end
      volt_gap <= gap;
    end
  end

  // ==========================================================================
  // Ready patterns of the output links
  // ==========================================================================

  // per link, 0 history and 1 matrix: 0 high, 1 random patterns, 2 low
  int          ready_mode   [0:1];
  logic [31:0] ready_random [0:1];
  int          ready_kind   [0:1];
  int          ready_left   [0:1];
  bit          ready_toggle [0:1];

  initial begin
    for (int link = 0; link < 2; link++) begin
      ready_mode[link]   = 2;
      ready_random[link] = 32'h9E37_79B9 + 32'(link);
      ready_kind[link]   = 0;
      ready_left[link]   = 0;
      ready_toggle[link] = 1'b0;
    end
  end

  always @(posedge clk_core) begin : ready_driver
    bit level [0:1];
    for (int link = 0; link < 2; link++) begin
      if (ready_mode[link] == 0) begin
        level[link] = 1'b1;
      end else if (ready_mode[link] == 2) begin
        level[link] = 1'b0;
      end else begin
        if (ready_left[link] <= 0) begin
          ready_random[link] = shuffle(ready_random[link]);
          ready_kind[link]   = int'(ready_random[link] % 7);
          ready_random[link] = shuffle(ready_random[link]);
          case (ready_kind[link])
            0:       ready_left[link] = 16 + int'(ready_random[link] % 256);
            1, 2:    ready_left[link] = 32 + int'(ready_random[link] % 256);
            3:       ready_left[link] = 1 + int'(ready_random[link] % 6);
            4:       ready_left[link] = 40 + int'(ready_random[link] % 360);
            5:       ready_left[link] = 4 + int'(ready_random[link] % 64);
            default: ready_left[link] = 1 + int'(ready_random[link] % 40);
          endcase
          // a matrix is nine beats long, so its patterns change sooner
          if (link == 1)
            ready_left[link] = 1 + ready_left[link] / 4;
        end
        ready_random[link] = shuffle(ready_random[link]);
        case (ready_kind[link])
          0:       level[link] = ready_random[link][7:0] < 8'd128;
          1:       level[link] = ready_random[link][7:0] < 8'd40;
          2:       level[link] = ready_random[link][7:0] < 8'd216;
          3, 4:    level[link] = 1'b0;
          5:       level[link] = ready_toggle[link];
          default: level[link] = 1'b1;
        endcase
        ready_toggle[link] = ~ready_toggle[link];
        ready_left[link]   = ready_left[link] - 1;
      end
    end
    sh_ready <= level[0];
    sm_ready <= level[1];
  end

  // ==========================================================================
  // Output link monitors
  // ==========================================================================

  always @(posedge clk_core) begin : history_monitor
    int          beat;
    logic [3:0]  index;
    if (hist_epoch != bench_epoch) begin
      hist_epoch <= bench_epoch;
      hist_count <= 0;
      sh_hold    <= 1'b0;
    end else begin
      if (sh_hold && link_checks) begin
        if (!sh_valid)
          fail($sformatf("sh_valid fell without a transfer (history beat %0d)", hist_count));
        else if ({sh_index, sh_beat, sh_data} !== sh_last)
          fail($sformatf("history beat %0d changed while sh_ready was low", hist_count));
      end
      if (sh_valid && sh_ready && monitoring) begin
        beat  = hist_count;
        index = beat_transformer(beat);
        if (beat >= hist_total) begin
          fail($sformatf("extra history beat %0d (index %0d, beat %0d, data %h)", beat, sh_index, sh_beat, sh_data));
        end else if (sh_data !== hist[beat] || sh_index !== index || sh_beat !== 2'(beat % 3)) begin
          fail($sformatf("history beat %0d (step %0d): got index %0d beat %0d data %h, expected index %0d beat %0d data %h",
                         beat, beat / beats_per_step, sh_index, sh_beat, sh_data, index, beat % 3, hist[beat]));
        end
        if (beat % 3 == 2 && beat / 3 < TRANSFORMERS) begin
          if (measure && core_cycle - first_beat_cycle[beat / 3] > worst_latency)
            worst_latency <= core_cycle - first_beat_cycle[beat / 3];
        end
        if ((beat + 1) % beats_per_step == 0)
          last_hist_cycle <= core_cycle;
        hist_count <= beat + 1;
      end
      if (sh_valid && !sh_ready)
        hist_held <= hist_held + 1;
      if (sh_valid && !sh_ready && sh_ready_last && sh_beat < 2'd3)
        hist_stalls[sh_beat] <= hist_stalls[sh_beat] + 1;
      if (sh_valid && sh_ready && !sh_ready_last)
        hist_resumes <= hist_resumes + 1;
      sh_ready_last <= sh_ready;
      sh_hold <= sh_valid && !sh_ready;
      sh_last <= {sh_index, sh_beat, sh_data};
    end
  end

  always @(posedge clk_core) begin : matrix_monitor
    int beat;
    if (mat_epoch != bench_epoch) begin
      mat_epoch <= bench_epoch;
      mat_count <= 0;
      sm_hold   <= 1'b0;
    end else begin
      if (sm_hold && link_checks) begin
        if (!sm_valid)
          fail($sformatf("sm_valid fell without a transfer (matrix beat %0d)", mat_count));
        else if ({sm_index, sm_beat, sm_data} !== sm_last)
          fail($sformatf("matrix beat %0d changed while sm_ready was low", mat_count));
      end
      if (sm_valid && sm_ready && monitoring) begin
        beat = mat_count;
        if (beat >= mat_total) begin
          fail($sformatf("extra matrix beat %0d (index %0d, beat %0d, data %h)", beat, sm_index, sm_beat, sm_data));
        end else if (sm_data !== mat[beat][63:0] || sm_index !== mat[beat][67:64] || sm_beat !== 4'(beat % 9)) begin
          fail($sformatf("matrix beat %0d (rebuild %0d): got index %0d beat %0d data %h, expected index %0d beat %0d data %h",
                         beat, beat / 9, sm_index, sm_beat, sm_data, mat[beat][67:64], beat % 9, mat[beat][63:0]));
        end
        if (beat % 9 == 8 && measure && core_cycle - last_hist_cycle > worst_rebuild)
          worst_rebuild <= core_cycle - last_hist_cycle;
        mat_count <= beat + 1;
      end
      if (sm_valid && !sm_ready)
        mat_held <= mat_held + 1;
      if (sm_valid && !sm_ready && sm_ready_last && sm_beat < 4'd9)
        mat_stalls[sm_beat] <= mat_stalls[sm_beat] + 1;
      if (sm_valid && sm_ready && !sm_ready_last)
        mat_resumes <= mat_resumes + 1;
      sm_ready_last <= sm_ready;
      sm_hold <= sm_valid && !sm_ready;
      sm_last <= {sm_index, sm_beat, sm_data};
    end
  end

  // ==========================================================================
  // Core reset and quiet link checks
  // ==========================================================================

  int core_reset_edges = 0;

  always @(posedge clk_core) begin : core_reset_monitor
    core_cycle <= core_cycle + 1;
    if (!rst_core_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;

    // low from the fourth edge after rst_core_n falls
    if ((!rst_core_n && core_reset_edges >= 3) || link_quiet) begin
      if (sv_ready)
        fail($sformatf("sv_ready high %s", rst_core_n ? "while the engine is disabled" : "three core cycles into core reset"));
      if (sh_valid)
        fail($sformatf("sh_valid high %s", rst_core_n ? "while the engine is disabled" : "three core cycles into core reset"));
      if (sm_valid)
        fail($sformatf("sm_valid high %s", rst_core_n ? "while the engine is disabled" : "three core cycles into core reset"));
    end
    if (sv_forbidden && sv_valid && sv_ready)
      fail("a voltage beat was accepted after the engine should have stopped");
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  int idle_cycles   = 0;
  int progress_seen = 0;
  int progress      = 0;

  always @(posedge clk_core) begin : watchdog
    progress = volt_sent + hist_count + mat_count + b_count + r_count;
    if (progress != progress_seen || (sv_valid && sv_ready) || (sh_valid && sh_ready) || (sm_valid && sm_ready)) begin
      progress_seen = progress;
      idle_cycles   = 0;
    end else begin
      idle_cycles = idle_cycles + 1;
    end
    if (idle_cycles > IDLE_LIMIT || core_cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: %s (voltage beats %0d of %0d, history beats %0d of %0d, matrix beats %0d of %0d)",
                     idle_cycles > IDLE_LIMIT ? "no progress" : "cycle limit reached",
                     volt_sent, volt_total, hist_count, hist_total, mat_count, mat_total));
      finish_bench();
    end
  end

  // ==========================================================================
  // AXI4-Lite monitor
  // ==========================================================================

  always @(posedge clk_fabric) begin : axi_monitor
    fabric_cycle <= fabric_cycle + 1;
    if (!rst_fabric_n) begin
      fabric_reset_edges <= fabric_reset_edges + 1;
      if (fabric_reset_edges >= 3) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail($sformatf("AXI ready or valid output high three fabric cycles into fabric reset (aw %b w %b b %b ar %b r %b)",
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end
      aw_count <= 0;
      w_count  <= 0;
      b_count  <= 0;
      ar_count <= 0;
      r_count  <= 0;
      b_hold   <= 1'b0;
      r_hold   <= 1'b0;
    end else begin
      fabric_reset_edges <= 0;

      // responses only to open accesses, held until taken
      if (s_axi_bvalid && (aw_count <= b_count || w_count <= b_count))
        fail("bvalid without an open write");
      if (s_axi_rvalid && ar_count <= r_count)
        fail("rvalid without an open read");
      if (b_hold && (!s_axi_bvalid || s_axi_bresp !== b_last))
        fail("write response changed or fell while bready was low");
      if (r_hold && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_last))
        fail("read response changed or fell while rready was low");

      if (s_axi_awvalid && s_axi_awready)
        aw_count <= aw_count + 1;
      if (s_axi_wvalid && s_axi_wready)
        w_count <= w_count + 1;
      if (s_axi_bvalid && s_axi_bready) begin
        b_count    <= b_count + 1;
        b_response <= s_axi_bresp;
      end
      if (s_axi_arvalid && s_axi_arready)
        ar_count <= ar_count + 1;
      if (s_axi_rvalid && s_axi_rready) begin
        r_count    <= r_count + 1;
        r_response <= s_axi_rresp;
        r_data     <= s_axi_rdata;
      end
      b_hold <= s_axi_bvalid && !s_axi_bready;
      r_hold <= s_axi_rvalid && !s_axi_rready;
      b_last <= s_axi_bresp;
      r_last <= {s_axi_rresp, s_axi_rdata};
    end
  end

  // core edge numbers, as in first_beat_cycle, of the last write handshake
  // and of the last edge with sv_ready high
  int write_edge      = -1;
  int ready_high_edge = -1;

  always @(posedge clk_fabric) begin : write_edge_monitor
    if (rst_fabric_n && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
      write_edge <= core_cycle;
  end

  always @(posedge clk_core) begin : ready_edge_monitor
    if (sv_ready)
      ready_high_edge <= core_cycle;
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // The master drives its outputs on the falling clk_core edge inside the
  // high phase of clk_fabric (a tick) and reads the handshake counters of the
  // monitor there, so that neither side races a clock edge.
  real         axi_tick_time = -1.0;
  bit          axi_slow      = 1'b0;
  bit          axi_dropped   = 1'b0;
  int          aw_edge       = 0;
  int          ar_edge       = 0;
  int          core_reads    = 0;
  int          core_writes   = 0;

  task automatic axi_tick();
    do
      @(negedge clk_core);
    while (clk_fabric !== 1'b1);
  endtask

  task automatic axi_quiet();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  function automatic bit is_core_register(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return (word >= STATUS && word <= PENDING) || word == WIN_CMD || (word >= SEG_BASE && word <= SEG_BASE + 12'h03C);
  endfunction

  bit          window_known   = 1'b0;
  logic [10:0] window_address = 11'h0;
  logic [63:0] window_data    = 64'h0;

  // one request at a time, served by the process below
  int          request_number  = 0;
  int          served_number   = 0;
  bit          request_write   = 1'b0;
  logic [11:0] request_waddr   = 12'h0;
  logic [31:0] request_wdata   = 32'h0;
  logic [3:0]  request_strobe  = 4'h0;
  bit          request_read    = 1'b0;
  logic [11:0] request_raddr   = 12'h0;
  logic [1:0]  result_write    = 2'b00;
  logic [1:0]  result_read     = 2'b00;
  logic [31:0] result_data     = 32'h0;

  task automatic axi_access(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [3:0] strobe, input bit do_read, input logic [11:0] read_address,
                            output logic [1:0] write_response, output logic [1:0] read_response,
                            output logic [31:0] read_data);
    // any write near the window registers spoils the cached window contents
    if (do_write && write_address >= WIN_ADDR && write_address <= WIN_CMD + 12'h3)
      window_known = 1'b0;
    request_write  = do_write;
    request_waddr  = write_address;
    request_wdata  = write_data;
    request_strobe = strobe;
    request_read   = do_read;
    request_raddr  = read_address;
    request_number = request_number + 1;
    wait (served_number == request_number);
    write_response = result_write;
    read_response  = result_read;
    read_data      = result_data;
  endtask

  initial begin : axi_server
    int aw_start;
    int w_start;
    int b_start;
    int ar_start;
    int r_start;
    int waited;
    int b_delay;
    int r_delay;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;

    forever begin
      wait (request_number != served_number);
      if ($realtime != axi_tick_time)
        axi_tick();
      aw_start = aw_count;
      w_start  = w_count;
      b_start  = b_count;
      ar_start = ar_count;
      r_start  = r_count;
      aw_done  = !request_write;
      w_done   = !request_write;
      b_done   = !request_write;
      ar_done  = !request_read;
      r_done   = !request_read;
      axi_dropped  = 1'b0;
      result_write = 2'b11;
      result_read  = 2'b11;
      result_data  = 32'h0;
      b_delay = axi_slow ? draw(5) : 0;
      r_delay = axi_slow ? draw(5) : 0;

      if (request_write) begin
        s_axi_awaddr  = request_waddr;
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = request_wdata;
        s_axi_wstrb   = request_strobe;
        s_axi_wvalid  = 1'b1;
        core_writes   = core_writes + int'(is_core_register(request_waddr));
      end
      if (request_read) begin
        s_axi_araddr  = request_raddr;
        s_axi_arvalid = 1'b1;
        core_reads    = core_reads + int'(is_core_register(request_raddr));
      end
      s_axi_bready = (b_delay == 0);
      s_axi_rready = (r_delay == 0);

      waited = 0;
      while (!(b_done && r_done)) begin
        axi_tick();
        if (!rst_fabric_n) begin
          axi_quiet();
          axi_dropped = 1'b1;
          break;
        end
        if (!aw_done && aw_count != aw_start) begin
          aw_done       = 1'b1;
          aw_edge       = fabric_cycle;
          s_axi_awvalid = 1'b0;
        end
        if (!w_done && w_count != w_start) begin
          w_done       = 1'b1;
          s_axi_wvalid = 1'b0;
        end
        if (!ar_done && ar_count != ar_start) begin
          ar_done       = 1'b1;
          ar_edge       = fabric_cycle;
          s_axi_arvalid = 1'b0;
        end
        if (!b_done && b_count != b_start) begin
          b_done       = 1'b1;
          result_write = b_response;
        end
        if (!r_done && r_count != r_start) begin
          r_done      = 1'b1;
          result_read = r_response;
          result_data = r_data;
        end
        if (!b_done && s_axi_bvalid && !s_axi_bready) begin
          b_delay      = b_delay - 1;
          s_axi_bready = (b_delay <= 0);
        end
        if (!r_done && s_axi_rvalid && !s_axi_rready) begin
          r_delay      = r_delay - 1;
          s_axi_rready = (r_delay <= 0);
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI access timed out (write %b at %h, read %b at %h)", request_write, request_waddr,
                         request_read, request_raddr));
          finish_bench();
        end
      end
      if (!axi_dropped) begin
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
      axi_tick_time = $realtime;
      served_number = request_number;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [1:0]  unused_response;
    logic [31:0] unused_data;
    axi_access(1'b1, address, data, strobe, 1'b0, 12'h0, response, unused_response, unused_data);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic [1:0] unused_response;
    axi_access(1'b0, 12'h0, 32'h0, 4'h0, 1'b1, address, unused_response, response, data);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input string what);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== expected)
      fail($sformatf("%s: write of %h to %h answered %s, expected %s", what, data, address,
                     response == OKAY ? "OKAY" : response == SLVERR ? "SLVERR" : $sformatf("%b", response),
                     expected == OKAY ? "OKAY" : "SLVERR"));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input string what);
    write_expect(address, data, OKAY, what);
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data, input string what);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("%s: read of %h answered %b, expected OKAY", what, address, response));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(address, data, what);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // ==========================================================================
  // Memory window
  // ==========================================================================

  task automatic window_write(input logic [2:0] select, input logic [7:0] address, input logic [63:0] data,
                              input bit reuse);
    if (!(reuse && window_known && window_address == {select, address}))
      write_ok(WIN_ADDR, {21'h0, select, address}, "window address");
    if (!(reuse && window_known && window_data[31:0] == data[31:0]))
      write_ok(WIN_DATA_LO, data[31:0], "window data");
    if (!(reuse && window_known && window_data[63:32] == data[63:32]))
      write_ok(WIN_DATA_HI, data[63:32], "window data");
    write_ok(WIN_CMD, 32'd1, $sformatf("window write of memory %0d word %h", select, address));
    window_known   = 1'b1;
    window_address = {select, address};
    window_data    = data;
  endtask

  task automatic window_read(input logic [2:0] select, input logic [7:0] address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    write_ok(WIN_ADDR, {21'h0, select, address}, "window address");
    write_ok(WIN_CMD, 32'd2, $sformatf("window read of memory %0d word %h", select, address));
    read_ok(WIN_DATA_LO, low, "window data");
    read_ok(WIN_DATA_HI, high, "window data");
    data         = {high, low};
    window_known = 1'b0;
  endtask

  task automatic window_check(input logic [2:0] select, input logic [7:0] address, input logic [63:0] expected,
                              input string what);
    logic [63:0] data;
    window_read(select, address, data);
    if (data !== expected)
      fail($sformatf("%s: memory %0d word %h reads %h, expected %h", what, select, address, data, expected));
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================

  task automatic read_case(input string name);
    string folder;
    bit    intact;
    case_name = name;
    folder    = {"tests/cases/", name, "/"};
    for (int i = 0; i < META_WORDS; i++)
      meta[i] = SENTINEL[31:0];
    for (int i = 0; i < MEM_LINES; i++)
      mem_lines[i] = {16'h0, SENTINEL};
    for (int i = 0; i < BEAT_LINES; i++) begin
      volt[i] = SENTINEL;
      hist[i] = SENTINEL;
    end
    for (int i = 0; i < MAT_LINES; i++)
      mat[i] = {4'h0, SENTINEL};
    for (int i = 0; i < STATE_LINES; i++)
      state_lines[i] = {16'h0, SENTINEL};
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "mem.hex"}, mem_lines);
    $readmemh({folder, "volt.hex"}, volt);
    $readmemh({folder, "hist.hex"}, hist);
    $readmemh({folder, "mat.hex"}, mat);
    $readmemh({folder, "state.hex"}, state_lines);

    mem_total      = int'(meta[0]);
    step_total     = int'(meta[1]);
    last_index     = int'(meta[2]);
    width          = last_index + 1;
    beats_per_step = 3 * width;
    volt_total     = step_total * beats_per_step;
    hist_total     = int'(meta[3]);
    mat_total      = 9 * int'(meta[4]);
    state_total    = int'(meta[44]);

    // every file as long as meta.hex says, and no longer
    intact = meta[44] != SENTINEL[31:0] && last_index < 16 && step_total > 0
          && mem_total > 0 && mem_total < MEM_LINES && volt_total < BEAT_LINES && hist_total == volt_total
          && mat_total < MAT_LINES && state_total > 0 && state_total < STATE_LINES;
    if (intact) begin
      intact = mem_lines[mem_total - 1][63:0] != SENTINEL && mem_lines[mem_total][63:0] == SENTINEL
            && volt[volt_total - 1] != SENTINEL && volt[volt_total] == SENTINEL
            && hist[hist_total - 1] != SENTINEL && hist[hist_total] == SENTINEL
            && mat[mat_total][63:0] == SENTINEL && (mat_total == 0 || mat[mat_total - 1][63:0] != SENTINEL)
            && state_lines[state_total - 1][63:0] != SENTINEL && state_lines[state_total][63:0] == SENTINEL;
    end
    if (!intact) begin
      fail({"case ", name, " is missing or its files do not match meta.hex"});
      finish_bench();
    end
    $display("INFO case %s: %0d steps of %0d transformers, %0d rebuilds, %0d memory words", name, step_total, width,
             mat_total / 9, mem_total);
  endtask

  // words that a step or a rebuild writes: state words and Norton matrix words
  function automatic bit is_volatile_line(input logic [79:0] line);
    return line[74:72] >= 3'd6 || (line[74:72] <= 3'd3 && line[67:64] <= 4'd4);
  endfunction

  task automatic program_case(input bit volatile_only);
    @(negedge clk_core);
    link_quiet = 1'b1;
    for (int i = 0; i < mem_total; i++) begin
      if (!volatile_only || is_volatile_line(mem_lines[i]))
        window_write(mem_lines[i][74:72], mem_lines[i][71:64], mem_lines[i][63:0], 1'b1);
    end
    write_ok(ACTIVE_BANK, meta[5], "initial ACTIVE_BANK");
    for (int t = 0; t < 16; t++)
      write_ok(SEG_BASE + 12'(4 * t), meta[6 + t], $sformatf("initial SEG[%0d]", t));
    read_check(ACTIVE_BANK, meta[5] & 32'hFFFF, "ACTIVE_BANK after loading");
    for (int t = 0; t < 16; t++)
      read_check(SEG_BASE + 12'(4 * t), meta[6 + t] & 32'h1FF, $sformatf("SEG[%0d] after loading", t));
    @(negedge clk_core);
    link_quiet = 1'b0;
  endtask

  task automatic restart_links();
    @(negedge clk_core);
    volt_run    = 1'b0;
    volt_abort  = 1'b0;
    volt_limit  = volt_total;
    bench_epoch = bench_epoch + 1;
    @(negedge clk_core);
    @(negedge clk_core);
    link_checks = 1'b1;
  endtask

  task automatic enable_engine();
    write_ok(CTRL, (32'(last_index) << 16) | 32'h1, "CTRL enable");
  endtask

  task automatic disable_engine();
    write_ok(CTRL, 32'(last_index) << 16, "CTRL disable");
  endtask

  // ==========================================================================
  // End of a case
  // ==========================================================================

  // Clears ENABLE once the last step has begun, since the engine samples it
  // at the step boundary and would otherwise wait for another step.
  task automatic stop_after_last_step(input bit poll);
    logic [31:0] data;
    logic [31:0] previous;
    int          last_start;
    last_start = (step_total - 1) * beats_per_step;
    previous   = 32'h0;
    while (volt_sent <= last_start) begin
      if (poll && volt_sent + 2 * beats_per_step < last_start) begin
        read_ok(STEP_COUNT, data, "STEP_COUNT while running");
        if (data < previous || data > 32'(step_total))
          fail($sformatf("STEP_COUNT reads %0d after %0d while running", data, previous));
        previous = data;
        read_ok(STATUS, data, "STATUS while running");
        if ((data & BUSY_BIT) == 0)
          fail("STATUS.BUSY clear while the engine runs");
        repeat (draw(40)) @(negedge clk_core);
      end else begin
        @(negedge clk_core);
      end
    end
    disable_engine();
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_ok(STATUS, status, what);
      polls++;
    end while ((status & BUSY_BIT) != 0 && polls < 1000);
    if ((status & BUSY_BIT) != 0)
      fail({what, ": STATUS.BUSY stays set"});
  endtask

  task automatic check_quiet_links(input int cycles, input string what);
    repeat (cycles) begin
      @(negedge clk_core);
      if (sv_ready || sh_valid || sm_valid)
        fail($sformatf("%s: link activity after the end (sv_ready %b sh_valid %b sm_valid %b)", what, sv_ready, sh_valid, sm_valid));
    end
  endtask

  task automatic check_end(input logic [31:0] status_expected);
    int waited;
    waited = 0;
    while ((hist_count < hist_total || mat_count < mat_total) && waited < 200000) begin
      @(negedge clk_core);
      waited++;
    end
    if (hist_count != hist_total || mat_count != mat_total)
      fail($sformatf("history beats %0d of %0d, matrix beats %0d of %0d at the end", hist_count, hist_total, mat_count, mat_total));
    if (volt_sent != volt_total)
      fail($sformatf("voltage beats %0d of %0d accepted at the end", volt_sent, volt_total));
    wait_idle("end of case");
    check_quiet_links(64, "end of case");
    if (matrix_split != 0)
      fail($sformatf("%0d steps began while a rebuilt matrix was still being sent", matrix_split));

    read_check(CTRL,          32'(last_index) << 16,                         "CTRL at the end");
    read_check(STATUS,        status_expected | (meta[22][0] ? PINGPONG : 0), "STATUS at the end");
    read_check(STEP_COUNT,    meta[22],                                       "STEP_COUNT at the end");
    read_check(REBUILD_COUNT, meta[23],                                       "REBUILD_COUNT at the end");
    read_check(DEFER_COUNT,   meta[24],                                       "DEFER_COUNT at the end");
    read_check(MAX_WAIT,      meta[25],                                       "MAX_WAIT at the end");
    read_check(ACTIVE_BANK,   meta[26],                                       "ACTIVE_BANK at the end");
    read_check(PENDING,       meta[27],                                       "PENDING at the end");
    for (int t = 0; t < 16; t++)
      read_check(SEG_BASE + 12'(4 * t), meta[28 + t], $sformatf("SEG[%0d] at the end", t));
    for (int i = 0; i < state_total; i++)
      window_check(state_lines[i][74:72], state_lines[i][71:64], state_lines[i][63:0], "state at the end");
  endtask

  // magnetizing tables and leakage words, which no step writes
  task automatic check_static_memories(input string what);
    for (int i = 0; i < mem_total; i++) begin
      if (!is_volatile_line(mem_lines[i]))
        window_check(mem_lines[i][74:72], mem_lines[i][71:64], mem_lines[i][63:0], what);
    end
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  task automatic power_on_reset();
    logic [31:0] status;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (12) @(negedge clk_core);
    rst_fabric_n = 1'b1;
    rst_core_n   = 1'b1;
    repeat (40) @(negedge clk_core);
    monitoring    = 1'b1;
    link_checks   = 1'b1;
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    read_ok(STATUS, status, "STATUS after power-on reset");
    $display("INFO STATUS after power-on reset %h", status);
    write_ok(STATUS, CORE_RESET | SEQ_ERR, "clearing STATUS after power-on reset");
    read_check(STATUS, 32'h0, "STATUS after clearing");
  endtask

  // adds reads and writes of STATUS until the counts have the given parity
  task automatic set_parity(input int reads, input int writes);
    logic [31:0] data;
    if (core_reads % 2 != reads)
      read_ok(STATUS, data, "parity read");
    if (core_writes % 2 != writes)
      write_ok(STATUS, 32'h0, "parity write");
  endtask

  // ==========================================================================
  // Plain runs
  // ==========================================================================

  task automatic run_case(input bit figures, input bit poll, input logic [31:0] status_expected);
    restart_links();
    program_case(1'b0);
    measure = figures;
    enable_engine();
    @(negedge clk_core);
    volt_run = 1'b1;
    stop_after_last_step(poll);
    check_end(status_expected);
    measure = 1'b0;
  endtask

  task automatic test_workload();
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    run_case(1'b1, 1'b0, 32'h0);
    $display("FIGURE step_cycles %0d", worst_step);
    $display("FIGURE hist_latency_cycles %0d", worst_latency);
    $display("FIGURE rebuild_cycles %0d", worst_rebuild);
    if (worst_step < 0 || worst_latency < 0 || worst_rebuild < 0)
      fail("a figure was not measured");
    if (worst_step > STEP_LIMIT)
      fail($sformatf("step_cycles %0d exceeds %0d", worst_step, STEP_LIMIT));
    if (worst_latency > LATENCY_LIMIT)
      fail($sformatf("hist_latency_cycles %0d exceeds %0d", worst_latency, LATENCY_LIMIT));
    if (worst_rebuild > REBUILD_LIMIT)
      fail($sformatf("rebuild_cycles %0d exceeds %0d", worst_rebuild, REBUILD_LIMIT));
  endtask

  task automatic test_plain();
    run_case(1'b0, 1'b0, 32'h0);
    $display("INFO STEP_COUNT %0d REBUILD_COUNT %0d DEFER_COUNT %0d MAX_WAIT %0d", meta[22], meta[23], meta[24], meta[25]);
  endtask

  task automatic test_backpressure();
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    axi_slow      = 1'b1;
    run_case(1'b0, 1'b1, 32'h0);
    $display("INFO history beats held %0d cycles, matrix beats held %0d cycles", hist_held, mat_held);
    $display("INFO sh_ready fell on history beat 0, 1, 2: %0d %0d %0d times", hist_stalls[0], hist_stalls[1], hist_stalls[2]);
    $display("INFO sm_ready fell on matrix beat 0 to 8: %0d %0d %0d %0d %0d %0d %0d %0d %0d times", mat_stalls[0], mat_stalls[1],
             mat_stalls[2], mat_stalls[3], mat_stalls[4], mat_stalls[5], mat_stalls[6], mat_stalls[7], mat_stalls[8]);
    $display("INFO beats taken in the cycle in which ready rose: history %0d, matrix %0d", hist_resumes, mat_resumes);
    if (hist_resumes == 0 || (mat_total > 0 && mat_resumes == 0))
      fail("backpressure never released a held beat");
    for (int i = 0; i < 3; i++)
      if (hist_stalls[i] == 0)
        fail($sformatf("backpressure never stopped history beat %0d", i));
    for (int i = 0; i < 9; i++)
      if (mat_total > 0 && mat_stalls[i] == 0)
        fail($sformatf("backpressure never stopped matrix beat %0d", i));
  endtask

  task automatic test_svgaps();
    logic [31:0] status;
    int          step;
    int          other;
    step  = step_total > 3 ? 2 : step_total - 1;
    other = width > 1 ? 1 : 0;
    inject_index = step * beats_per_step + 3 * other + 2;
    inject_first = (step_total > 3 ? 3 : step) * beats_per_step + 1;
    inject_other = width > 1 ? (step_total > 3 ? 3 : step) * beats_per_step + 3 * (width - 1) : -1;
    volt_inject  = 1'b1;
    volt_gaps    = 1'b1;
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    restart_links();
    program_case(1'b0);
    enable_engine();
    @(negedge clk_core);
    volt_run = 1'b1;

    // no sideband fault before the first injected beat
    while (volt_sent < beats_per_step && volt_sent < inject_index)
      @(negedge clk_core);
    read_ok(STATUS, status, "STATUS before sideband faults");
    if ((status & SEQ_ERR) != 0)
      fail("STATUS.SEQ_ERR set before any sideband fault");

    stop_after_last_step(1'b0);
    check_end(SEQ_ERR);
    write_ok(STATUS, CORE_RESET | BUSY_BIT | PINGPONG, "STATUS write without SEQ_ERR");
    read_check(STATUS, SEQ_ERR | (meta[22][0] ? PINGPONG : 32'h0), "SEQ_ERR after writing other bits");
    write_ok(STATUS, SEQ_ERR, "SEQ_ERR clear");
    read_check(STATUS, meta[22][0] ? PINGPONG : 32'h0, "STATUS after clearing SEQ_ERR");
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  logic [63:0] probe_value = 64'h0;
  logic [1:0]  open_response = 2'b00;
  bit          open_done = 1'b0;

  task automatic open_access(input bit do_write, input logic [11:0] address, input logic [31:0] data);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    open_done = 1'b0;
    axi_access(do_write, address, data, 4'hF, !do_write, address, write_response, read_response, read_data);
    open_response = do_write ? write_response : read_response;
    open_done     = 1'b1;
  endtask

  task automatic wait_open_access(input string what);
    int waited;
    waited = 0;
    while (!open_done && waited < 4 * AXI_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    if (!open_done)
      fail({what, ": the open access never ended"});
  endtask

  // Episodes 0 to 2 interrupt traffic with a beat held on the history,
  // matrix and voltage link in turn; episode 3 interrupts a window write of
  // the idle engine. The reset falls as the access is offered (0, 3), one
  // core cycle later (2) or after the slave has taken it (1).
  task automatic core_reset_episode(input int episode);
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  burst [0:5];
    logic [31:0] seg_five;
    logic [63:0] marker;
    logic [63:0] word;
    int          pause;
    int          waited;
    int          release_cycle;
    int          handshakes;

    $display("INFO core reset episode %0d", episode);
    restart_links();
    if (episode == 0) begin
      program_case(1'b0);
      window_write(PROBE_SELECT, PROBE_ADDRESS, 64'h0123_4567_89AB_CDEF, 1'b0);
      probe_value = 64'h0123_4567_89AB_CDEF;
    end else if (episode < 3) begin
      program_case(1'b1);
    end
    ready_mode[0] = 0;
    ready_mode[1] = episode == 1 ? 2 : 0;
    pause = beats_per_step + 3 * (width > 1 ? 1 : 0) + 2;
    volt_limit = episode == 2 ? pause : volt_total;
    if (episode < 3) begin
      enable_engine();
      @(negedge clk_core);
      volt_run = 1'b1;
    end

    // a beat held on the link, and an access in flight
    waited = 0;
    case (episode)
      0: begin
        while (hist_count < beats_per_step + 4)
          @(negedge clk_core);
        ready_mode[0] = 2;
        while (!sh_valid && waited < 100000) begin
          @(negedge clk_core);
          waited++;
        end
        repeat (3) @(negedge clk_core);
        if (!sh_valid)
          fail("core reset: no history beat held at the reset");
        set_parity(1, 0);
        handshakes = ar_count;
        fork
          open_access(1'b0, STEP_COUNT, 32'h0);
        join_none
      end
      1: begin
        while (!sm_valid && waited < 100000) begin
          @(negedge clk_core);
          waited++;
        end
        repeat (3) @(negedge clk_core);
        if (!sm_valid)
          fail("core reset: no matrix beat held at the reset");
        set_parity(0, 0);
        handshakes = aw_count;
        // a replayed W1C of CORE_RESET would clear the bit after the release
        fork
          open_access(1'b1, STATUS, CORE_RESET);
        join_none
      end
      2: begin
        while (volt_sent < pause && waited < 100000) begin
          @(negedge clk_core);
          waited++;
        end
        repeat (6) @(negedge clk_core);
        set_parity(0, 0);
        handshakes = ar_count;
        fork
          open_access(1'b0, PENDING, 32'h0);
        join_none
      end
      default: begin
        marker = 64'h7E57_0000_0000_0003;
        write_ok(WIN_ADDR, {21'h0, PROBE_SELECT, PROBE_ADDRESS}, "window address before core reset");
        write_ok(WIN_DATA_LO, marker[31:0], "window data before core reset");
        write_ok(WIN_DATA_HI, marker[63:32], "window data before core reset");
        set_parity(1, 1);
        handshakes = aw_count;
        fork
          open_access(1'b1, WIN_CMD, 32'd1);
        join_none
      end
    endcase

    // reset against the access
    waited = 0;
    while (!s_axi_awvalid && !s_axi_arvalid && waited < 20) begin
      @(negedge clk_core);
      waited++;
    end
    if (episode == 1) begin
      waited = 0;
      while (aw_count == handshakes && waited < 200) begin
        @(negedge clk_core);
        waited++;
      end
    end
    if (episode == 2) begin
      @(negedge clk_core);
      volt_limit = volt_total;
    end
    @(posedge clk_core);
    #(period_ns * (0.3 + 0.2 * (episode % 3)));
    rst_core_n  = 1'b0;
    link_checks = 1'b0;
    @(negedge clk_core);
    ready_mode[0] = 0;
    ready_mode[1] = 0;

    // accesses while the core is in reset
    wait_open_access("core reset");
    $display("INFO core reset: the open access answered %b", open_response);
    if (open_response !== OKAY && open_response !== SLVERR)
      fail($sformatf("core reset: the open access answered %b", open_response));
    if (episode == 3 && open_response == OKAY)
      probe_value = marker;
    repeat (8) axi_tick();
    axi_read(STEP_COUNT, data, response);
    if (response !== SLVERR)
      fail($sformatf("core reset: read of STEP_COUNT in reset answered %b, expected SLVERR", response));
    write_ok(CTRL, 32'(last_index) << 16, "CTRL in core reset");
    write_expect(SEG_BASE + 12'h14, 32'h1A5, SLVERR, "SEG[5] write in core reset");
    write_expect(ACTIVE_BANK, 32'hFFFF, SLVERR, "ACTIVE_BANK write in core reset");
    axi_read(SEG_BASE + 12'h14, data, response);
    if (response !== SLVERR)
      fail($sformatf("core reset: read of SEG[5] in reset answered %b, expected SLVERR", response));
    read_check(CTRL, 32'(last_index) << 16, "CTRL in core reset");
    marker = 64'hA5A5_0000_5A5A_0000 + 64'(episode);
    write_ok(WIN_ADDR, {21'h0, PROBE_SELECT, PROBE_ADDRESS}, "window address in core reset");
    write_ok(WIN_DATA_LO, marker[31:0], "window data in core reset");
    write_ok(WIN_DATA_HI, marker[63:32], "window data in core reset");
    repeat (10) @(negedge clk_core);

    // release, with an access that needs the core in the first fabric cycle
    case (episode % 3)
      0: axi_tick();
      1: begin
        do
          @(negedge clk_core);
        while (clk_fabric !== 1'b0);
      end
      default: begin
        @(posedge clk_core);
        #(period_ns * 0.2);
      end
    endcase
    rst_core_n    = 1'b1;
    link_quiet    = 1'b1;
    release_cycle = fabric_cycle;
    axi_tick_time = $realtime;
    seg_five      = 32'h0;
    case (episode)
      0: begin
        axi_write(SEG_BASE + 12'h14, 32'h1A5, 4'hF, response);
        seg_five = response == OKAY ? 32'h1A5 : 32'h0;
      end
      1, 3: begin
        axi_write(WIN_CMD, 32'd1, 4'hF, response);
        if (response == OKAY)
          probe_value = marker;
      end
      default: begin
        axi_write(WIN_CMD, 32'd2, 4'hF, response);
      end
    endcase
    $display("INFO core reset: the access in the first fabric cycle after release answered %b", response);
    if (response !== OKAY && response !== SLVERR)
      fail($sformatf("core reset: the first access after release answered %b", response));

    // back-to-back writes across the window in which the core comes back
    for (int i = 0; i < 6; i++)
      axi_write(SEG_BASE + 12'(4 * (7 + i)), seg_legal(32'h100 + 32'(i)), 4'hF, burst[i]);
    $display("INFO core reset: writes after release answered %b %b %b %b %b %b", burst[0], burst[1], burst[2], burst[3],
             burst[4], burst[5]);
    while (fabric_cycle < release_cycle + 9)
      @(negedge clk_core);
    if (episode == 2) begin
      read_ok(WIN_DATA_LO, data, "window data after release");
      word[31:0] = data;
      read_ok(WIN_DATA_HI, data, "window data after release");
      word[63:32] = data;
      if (word !== (response == OKAY ? probe_value : marker))
        fail($sformatf("core reset: WIN_DATA reads %h after a window read answered %b", word, response));
    end

    // state after the reset
    read_check(STATUS, CORE_RESET, "STATUS after core reset");
    read_check(STEP_COUNT, 32'h0, "STEP_COUNT after core reset");
    read_check(REBUILD_COUNT, 32'h0, "REBUILD_COUNT after core reset");
    read_check(DEFER_COUNT, 32'h0, "DEFER_COUNT after core reset");
    read_check(MAX_WAIT, 32'h0, "MAX_WAIT after core reset");
    read_check(ACTIVE_BANK, 32'h0, "ACTIVE_BANK after core reset");
    read_check(PENDING, 32'h0, "PENDING after core reset");
    for (int t = 0; t < 16; t++) begin
      if (t == 5)
        data = seg_five;
      else if (t >= 7 && t <= 12)
        data = burst[t - 7] == OKAY ? seg_legal(32'h100 + 32'(t - 7)) : 32'h0;
      else
        data = 32'h0;
      read_check(SEG_BASE + 12'(4 * t), data, $sformatf("SEG[%0d] after core reset", t));
    end
    for (int i = 0; i < 6; i++) begin
      if (burst[i] !== OKAY && burst[i] !== SLVERR)
        fail($sformatf("core reset: write %0d after release answered %b", i, burst[i]));
      if (i > 0 && burst[i - 1] == OKAY && burst[i] != OKAY)
        fail("core reset: a write after release was refused after an earlier one completed");
    end
    if (burst[5] !== OKAY)
      fail("core reset: writes are still refused near the end of the release window");

    // a replayed window write would now store the other marker
    write_ok(WIN_DATA_LO, 32'hBAD0_BAD0, "window data after release");
    write_ok(WIN_DATA_HI, 32'hBAD1_BAD1, "window data after release");
    repeat (20) @(negedge clk_core);
    window_check(PROBE_SELECT, PROBE_ADDRESS, probe_value, "probe word after core reset");

    // held disabled while CORE_RESET is set, whatever ENABLE says
    restart_links();
    volt_run = 1'b1;
    enable_engine();
    repeat (150) @(negedge clk_core);
    read_check(STATUS, CORE_RESET, "STATUS with ENABLE set after core reset");
    write_expect(SEG_BASE + 12'h18, 32'h1, SLVERR, "SEG[6] write while enabled");
    read_check(SEG_BASE + 12'h18, 32'h0, "SEG[6] after a refused write");
    read_check(STEP_COUNT, 32'h0, "STEP_COUNT with the engine held");
    disable_engine();
    write_ok(STATUS, SEQ_ERR | BUSY_BIT | PINGPONG, "STATUS write without CORE_RESET");
    read_check(STATUS, CORE_RESET, "CORE_RESET after writing other bits");
    write_ok(STATUS, CORE_RESET, "CORE_RESET clear");
    read_check(STATUS, 32'h0, "STATUS after clearing CORE_RESET");
    repeat (20) @(negedge clk_core);
    @(negedge clk_core);
    volt_run   = 1'b0;
    link_quiet = 1'b0;
  endtask

  task automatic test_core_reset();
    if (step_total < 3) begin
      fail("core reset: the case needs three steps");
      return;
    end
    for (int episode = 0; episode < 4; episode++)
      core_reset_episode(episode);

    // reload and run to a bit-exact end
    $display("INFO core reset: rerun of the case");
    restart_links();
    program_case(1'b1);
    enable_engine();
    @(negedge clk_core);
    volt_run = 1'b1;
    stop_after_last_step(1'b0);
    check_end(32'h0);
    check_static_memories("tables after core resets");
    window_check(PROBE_SELECT, PROBE_ADDRESS, probe_value, "probe word at the end");
  endtask

  // ==========================================================================
  // Fabric reset alone
  // ==========================================================================

  task automatic fabric_reset_episode(input int episode, input int step);
    logic [31:0] data;
    logic [1:0]  response;
    int          pause;
    int          waited;
    int          release_cycle;
    int          handshake;
    int          handshakes;
    int          stop_beats;

    $display("INFO fabric reset episode %0d in step %0d", episode, step);
    pause      = step * beats_per_step + (beats_per_step + 1) / 2;
    stop_beats = (step + 1) * beats_per_step;
    @(negedge clk_core);
    volt_limit = pause;
    waited = 0;
    while (volt_sent < pause && waited < 200000) begin
      @(negedge clk_core);
      waited++;
    end
    if (volt_sent != pause)
      fail($sformatf("fabric reset: stream stopped at beat %0d, expected %0d", volt_sent, pause));

    // fabric registers that the reset must clear
    write_ok(WIN_ADDR, 32'h5A5, "WIN_ADDR before fabric reset");
    write_ok(WIN_DATA_LO, 32'h1234_5678, "WIN_DATA_LO before fabric reset");
    write_ok(WIN_DATA_HI, 32'h9ABC_DEF0, "WIN_DATA_HI before fabric reset");

    // an access left open by the reset, after an even or odd count
    axi_slow = 1'b1;
    handshakes = episode == 1 ? aw_count : ar_count;
    case (episode)
      0: begin
        set_parity(0, 0);
        handshakes = ar_count;
        fork
          open_access(1'b0, CTRL, 32'h0);
        join_none
      end
      1: begin
        set_parity(1, 0);
        handshakes = aw_count;
        fork
          open_access(1'b1, WIN_DATA_HI, 32'h0BAD_0BAD);
        join_none
      end
      default: begin
        set_parity(0, 1);
        handshakes = ar_count;
        fork
          open_access(1'b0, STATUS, 32'h0);
        join_none
      end
    endcase
    waited = 0;
    while ((episode == 1 ? aw_count : ar_count) == handshakes && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    @(posedge clk_core);
    #(period_ns * (0.4 + 0.15 * episode));
    rst_fabric_n = 1'b0;
    @(negedge clk_core);
    volt_limit = volt_total;
    wait_open_access("fabric reset");
    axi_slow = 1'b0;
    $display("INFO fabric reset: the open access was %s", axi_dropped ? "dropped" : "answered before the reset");
    core_reads  = 0;
    core_writes = 0;

    // the core finishes the step while the fabric is held, in the last episode
    if (episode == 2) begin
      waited = 0;
      while ((hist_count < stop_beats || mat_count % 9 != 0) && waited < 100000) begin
        @(negedge clk_core);
        waited++;
      end
      repeat (300) @(negedge clk_core);
    end else begin
      repeat (12) @(negedge clk_core);
    end

    // release, with an access in the first fabric cycle
    case (episode)
      0: axi_tick();
      1: begin
        do
          @(negedge clk_core);
        while (clk_fabric !== 1'b0);
      end
      default: begin
        @(posedge clk_core);
        #(period_ns * 0.6);
      end
    endcase
    rst_fabric_n  = 1'b1;
    release_cycle = fabric_cycle;
    axi_tick_time = $realtime;
    case (episode)
      0: begin
        axi_write(WIN_DATA_LO, 32'hCAFE_0001, 4'hF, response);
        handshake = aw_edge - release_cycle;
      end
      1: begin
        axi_read(STEP_COUNT, data, response);
        handshake = ar_edge - release_cycle;
      end
      default: begin
        axi_read(STATUS, data, response);
        handshake = ar_edge - release_cycle;
        if ((data & BUSY_BIT) != 0)
          fail("fabric reset: STATUS.BUSY set after the step finished in fabric reset");
      end
    endcase
    if (response !== OKAY)
      fail($sformatf("fabric reset: the access in the first cycle after release answered %b", response));
    if (handshake > 6)
      fail($sformatf("fabric reset: address accepted %0d fabric cycles after release", handshake));
    $display("INFO fabric reset: first access after release accepted at fabric edge %0d", handshake);

    // cleared fabric registers
    read_check(CTRL,        32'h0, "CTRL after fabric reset");
    read_check(WIN_ADDR,    32'h0, "WIN_ADDR after fabric reset");
    read_check(WIN_DATA_LO, episode == 0 ? 32'hCAFE_0001 : 32'h0, "WIN_DATA_LO after fabric reset");
    read_check(WIN_DATA_HI, 32'h0, "WIN_DATA_HI after fabric reset");

    // the step in flight ends, and then the engine stops
    wait_idle("fabric reset");
    if (hist_count != stop_beats || volt_sent != stop_beats)
      fail($sformatf("fabric reset: the engine stopped after %0d voltage and %0d history beats, expected %0d",
                     volt_sent, hist_count, stop_beats));
    read_check(STEP_COUNT, 32'(step + 1), "STEP_COUNT after the stop");
    @(negedge clk_core);
    sv_forbidden = 1'b1;
    repeat (200) @(negedge clk_core);
    read_ok(STATUS, data, "STATUS after the stop");
    $display("INFO fabric reset: STATUS after the stop %h", data);
    if ((data & (BUSY_BIT | SEQ_ERR)) != 0)
      fail($sformatf("fabric reset: STATUS reads %h after the stop", data));
    if ((data & CORE_RESET) != 0)
      write_ok(STATUS, CORE_RESET, "CORE_RESET clear after fabric reset");
    @(negedge clk_core);
    sv_forbidden = 1'b0;
    enable_engine();
  endtask

  task automatic test_fabric_reset();
    if (step_total < 5) begin
      fail("fabric reset: the case needs five steps");
      return;
    end
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    restart_links();
    program_case(1'b0);
    enable_engine();
    @(negedge clk_core);
    volt_run = 1'b1;
    for (int episode = 0; episode < 3; episode++)
      fabric_reset_episode(episode, 1 + episode);
    stop_after_last_step(1'b0);
    check_end(32'h0);
    check_static_memories("tables after fabric resets");

    // window commands of the stopped engine, cut at several points
    for (int delay = 0; delay < 6; delay += 2) begin
      fabric_reset_window(1'b0, delay);
      fabric_reset_window(1'b1, delay);
    end
  endtask

  // The reset falls a given number of core cycles after the command is
  // offered, so that it meets the command before, during and after the core
  // side works on it.
  task automatic fabric_reset_window(input bit command_read, input int delay);
    logic [63:0] original;
    logic [63:0] marker;
    logic [63:0] word;
    int          waited;

    $display("INFO fabric reset in a window %0s, %0d core cycles after the command", command_read ? "read" : "write", delay);
    original = 64'h0B5E_55ED_0000_0000 + 64'(delay);
    marker   = 64'h7E57_1DEA_0000_0000 + 64'(delay);
    window_write(PROBE_SELECT, PROBE_ADDRESS, original, 1'b0);
    if (!command_read) begin
      write_ok(WIN_DATA_LO, marker[31:0], "window data before fabric reset");
      write_ok(WIN_DATA_HI, marker[63:32], "window data before fabric reset");
    end
    fork
      open_access(1'b1, WIN_CMD, command_read ? 32'd2 : 32'd1);
    join_none
    waited = 0;
    while (!s_axi_awvalid && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (delay) @(negedge clk_core);
    #(period_ns * 0.3);
    rst_fabric_n = 1'b0;
    wait_open_access("fabric reset in a window command");
    $display("INFO fabric reset: the window command was %0s", axi_dropped ? "dropped" : "answered before the reset");
    if (!axi_dropped && open_response !== OKAY)
      fail($sformatf("fabric reset: window command of the stopped engine answered %b", open_response));
    core_reads  = 0;
    core_writes = 0;
    repeat (12) @(negedge clk_core);

    // release, with a core register access at once
    axi_tick();
    rst_fabric_n  = 1'b1;
    axi_tick_time = $realtime;
    read_check(STEP_COUNT,  meta[22], "STEP_COUNT after a fabric reset in a window command");
    read_check(WIN_DATA_LO, 32'h0,    "WIN_DATA_LO after a fabric reset in a window command");
    read_check(WIN_DATA_HI, 32'h0,    "WIN_DATA_HI after a fabric reset in a window command");
    read_check(WIN_ADDR,    32'h0,    "WIN_ADDR after a fabric reset in a window command");

    // the command took effect as a whole or not at all
    window_read(PROBE_SELECT, PROBE_ADDRESS, word);
    if (command_read && word !== original)
      fail($sformatf("fabric reset: probe word reads %h after a cut window read, expected %h", word, original));
    if (!command_read && word !== original && word !== marker)
      fail($sformatf("fabric reset: probe word reads %h after a cut window write, expected %h or %h", word, original, marker));
    if (!command_read && !axi_dropped && word !== marker)
      fail($sformatf("fabric reset: probe word reads %h after an answered window write, expected %h", word, marker));
  endtask

  // ==========================================================================
  // Registers and memory window
  // ==========================================================================

  // a test value with each segment field brought into the legal range 0 to 4
  function automatic logic [31:0] seg_legal(input logic [31:0] value);
    seg_legal = value & 32'hFFFF_FE00;
    for (int limb = 0; limb < 3; limb++)
      seg_legal |= 32'(value[3 * limb +: 3] % 3'd5) << (3 * limb);
  endfunction

  function automatic logic [63:0] pattern(input logic [2:0] select, input logic [7:0] address);
    logic [31:0] mixed;
    mixed = shuffle({13'h1ACE, select, address, 8'h5B});
    mixed = shuffle(mixed);
    return {mixed, shuffle(mixed ^ 32'hFFFF_0000)};
  endfunction

  task automatic test_window();
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [63:0] word;
    logic [7:0]  addresses [0:11];
    logic [11:0] unknown [0:11];
    logic [3:0]  strobes [0:4];
    logic [31:0] status;

    // reset values
    read_check(CTRL, 32'h0, "CTRL after reset");
    read_check(STEP_COUNT, 32'h0, "STEP_COUNT after reset");
    read_check(REBUILD_COUNT, 32'h0, "REBUILD_COUNT after reset");
    read_check(DEFER_COUNT, 32'h0, "DEFER_COUNT after reset");
    read_check(MAX_WAIT, 32'h0, "MAX_WAIT after reset");
    read_check(ACTIVE_BANK, 32'h0, "ACTIVE_BANK after reset");
    read_check(PENDING, 32'h0, "PENDING after reset");
    read_check(WIN_ADDR, 32'h0, "WIN_ADDR after reset");
    read_check(WIN_DATA_LO, 32'h0, "WIN_DATA_LO after reset");
    read_check(WIN_DATA_HI, 32'h0, "WIN_DATA_HI after reset");
    for (int t = 0; t < 16; t++)
      read_check(SEG_BASE + 12'(4 * t), 32'h0, $sformatf("SEG[%0d] after reset", t));

    // fields and unused bits
    write_ok(WIN_ADDR, 32'hFFFF_FFFF, "WIN_ADDR ones");
    read_check(WIN_ADDR, 32'h7FF, "WIN_ADDR ones");
    write_ok(WIN_ADDR, 32'hA5A5_A5A5, "WIN_ADDR pattern");
    read_check(WIN_ADDR, 32'h5A5, "WIN_ADDR pattern");
    write_ok(WIN_DATA_LO, 32'hFFFF_FFFF, "WIN_DATA_LO ones");
    read_check(WIN_DATA_LO, 32'hFFFF_FFFF, "WIN_DATA_LO ones");
    write_ok(WIN_DATA_LO, 32'h5A5A_C3C3, "WIN_DATA_LO pattern");
    read_check(WIN_DATA_LO, 32'h5A5A_C3C3, "WIN_DATA_LO pattern");
    write_ok(WIN_DATA_HI, 32'hFFFF_FFFF, "WIN_DATA_HI ones");
    read_check(WIN_DATA_HI, 32'hFFFF_FFFF, "WIN_DATA_HI ones");
    write_ok(WIN_DATA_HI, 32'h3C3C_A5A5, "WIN_DATA_HI pattern");
    read_check(WIN_DATA_HI, 32'h3C3C_A5A5, "WIN_DATA_HI pattern");
    write_ok(CTRL, 32'hFFFF_FFFE, "CTRL ones without ENABLE");
    read_check(CTRL, 32'h000F_0000, "CTRL ones without ENABLE");
    write_ok(CTRL, 32'h0005_0000, "CTRL LAST");
    read_check(CTRL, 32'h0005_0000, "CTRL LAST");
    write_ok(ACTIVE_BANK, 32'hFFFF_FFFF, "ACTIVE_BANK ones");
    read_check(ACTIVE_BANK, 32'h0000_FFFF, "ACTIVE_BANK ones");
    write_ok(ACTIVE_BANK, 32'h1234_5A5A, "ACTIVE_BANK pattern");
    read_check(ACTIVE_BANK, 32'h0000_5A5A, "ACTIVE_BANK pattern");
    for (int t = 0; t < 16; t++)
      write_ok(SEG_BASE + 12'(4 * t), seg_legal(32'hFFFF_FE00 | 32'((37 * t + 17) % 512)), $sformatf("SEG[%0d] pattern", t));
    for (int t = 0; t < 16; t++)
      read_check(SEG_BASE + 12'(4 * t), seg_legal(32'((37 * t + 17) % 512)), $sformatf("SEG[%0d] pattern", t));
    write_expect(SEG_BASE + 12'h3C, 32'hFFFF_FFFF, SLVERR, "SEG[15] ones, fields above 4");
    read_check(SEG_BASE + 12'h3C, seg_legal(32'((37 * 15 + 17) % 512)), "SEG[15] after a refused write");
    write_ok(SEG_BASE + 12'h3C, 32'hFFFF_FF24, "SEG[15] fields of 4");
    read_check(SEG_BASE + 12'h3C, 32'h124, "SEG[15] fields of 4");

    // address bits 1 and 0 are ignored
    write_ok(SEG_BASE + 12'h0F, 32'h0A3, "SEG[3] at an unaligned address");
    read_check(SEG_BASE + 12'h0D, 32'h0A3, "SEG[3] at an unaligned address");
    read_check(SEG_BASE + 12'h0C, 32'h0A3, "SEG[3] aligned");
    write_ok(WIN_DATA_LO + 12'h2, 32'h0F0F_1234, "WIN_DATA_LO at an unaligned address");
    read_check(WIN_DATA_LO + 12'h3, 32'h0F0F_1234, "WIN_DATA_LO at an unaligned address");

    // unknown addresses
    unknown = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h080, 12'h0C0, 12'h100, 12'h200, 12'h400, 12'h800, 12'h840, 12'hFFC};
    for (int i = 0; i < 12; i++) begin
      axi_read(unknown[i], data, response);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read of unknown address %h answered %b with %h, expected SLVERR and zero", unknown[i], response, data));
      write_expect(unknown[i], 32'hFFFF_FFFE, SLVERR, "write to an unknown address");
    end
    read_check(CTRL, 32'h0005_0000, "CTRL after writes to unknown addresses");
    read_check(WIN_ADDR, 32'h5A5, "WIN_ADDR after writes to unknown addresses");
    read_check(SEG_BASE, seg_legal(32'((17) % 512)), "SEG[0] after writes to unknown addresses");
    read_check(ACTIVE_BANK, 32'h5A5A, "ACTIVE_BANK after writes to unknown addresses");

    // partial strobes change nothing
    strobes = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8};
    for (int i = 0; i < 5; i++) begin
      axi_write(WIN_DATA_LO, 32'hFFFF_FFFF, strobes[i], response);
      if (response !== SLVERR)
        fail($sformatf("WIN_DATA_LO write with strobes %h answered %b", strobes[i], response));
      axi_write(SEG_BASE + 12'h08, 32'h0, strobes[i], response);
      if (response !== SLVERR)
        fail($sformatf("SEG[2] write with strobes %h answered %b", strobes[i], response));
      axi_write(ACTIVE_BANK, 32'h0, strobes[i], response);
      if (response !== SLVERR)
        fail($sformatf("ACTIVE_BANK write with strobes %h answered %b", strobes[i], response));
      axi_write(CTRL, 32'h0000_0001, strobes[i], response);
      if (response !== SLVERR)
        fail($sformatf("CTRL write with strobes %h answered %b", strobes[i], response));
      axi_write(STATUS, 32'hFFFF_FFFF, strobes[i], response);
      if (response !== SLVERR)
        fail($sformatf("STATUS write with strobes %h answered %b", strobes[i], response));
    end
    read_check(WIN_DATA_LO, 32'h0F0F_1234, "WIN_DATA_LO after partial strobes");
    read_check(SEG_BASE + 12'h08, seg_legal(32'((37 * 2 + 17) % 512)), "SEG[2] after partial strobes");
    read_check(ACTIVE_BANK, 32'h5A5A, "ACTIVE_BANK after partial strobes");
    read_check(CTRL, 32'h0005_0000, "CTRL after partial strobes");

    // every memory, with addresses that differ in each bit
    addresses = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'hFF, 8'h7E, 8'hC3};
    axi_slow = 1'b1;
    for (int select = 0; select < 8; select++)
      for (int i = 0; i < 12; i++)
        window_write(3'(select), addresses[i], i == 10 ? 64'hFFFF_FFFF_FFFF_FFFF : i == 11 ? 64'h0 : pattern(3'(select), addresses[i]), 1'b0);
    for (int select = 0; select < 8; select++)
      for (int i = 0; i < 12; i++)
        window_check(3'(select), addresses[i], i == 10 ? 64'hFFFF_FFFF_FFFF_FFFF : i == 11 ? 64'h0 : pattern(3'(select), addresses[i]),
                     "window pattern");
    axi_slow = 1'b0;

    // a window write with partial strobes leaves the word alone
    write_ok(WIN_ADDR, {21'h0, 3'd5, 8'h10}, "window address");
    write_ok(WIN_DATA_LO, 32'h0, "window data");
    write_ok(WIN_DATA_HI, 32'h0, "window data");
    axi_write(WIN_CMD, 32'd1, 4'h1, response);
    if (response !== SLVERR)
      fail($sformatf("WIN_CMD with strobes 1 answered %b", response));
    window_check(3'd5, 8'h10, pattern(3'd5, 8'h10), "word after a refused window write");

    // a write and a read of one register offered together
    axi_access(1'b1, WIN_DATA_LO, 32'h7777_1111, 4'hF, 1'b1, WIN_DATA_LO, response, read_response, data);
    if (response !== OKAY || read_response !== OKAY || data !== 32'h7777_1111)
      fail($sformatf("WIN_DATA_LO write and read together: %b %b %h", response, read_response, data));
    axi_access(1'b1, SEG_BASE + 12'h10, 32'h0114, 4'hF, 1'b1, SEG_BASE + 12'h10, response, read_response, data);
    if (response !== OKAY || read_response !== OKAY || data !== 32'h0114)
      fail($sformatf("SEG[4] write and read together: %b %b %h", response, read_response, data));
    axi_access(1'b1, ACTIVE_BANK, 32'hC003, 4'hF, 1'b1, ACTIVE_BANK, response, read_response, data);
    if (response !== OKAY || read_response !== OKAY || data !== 32'hC003)
      fail($sformatf("ACTIVE_BANK write and read together: %b %b %h", response, read_response, data));
    axi_access(1'b1, CTRL, 32'h0009_0000, 4'hF, 1'b1, CTRL, response, read_response, data);
    if (response !== OKAY || read_response !== OKAY || data !== 32'h0009_0000)
      fail($sformatf("CTRL write and read together: %b %b %h", response, read_response, data));

    // W1C bits with none set, and read-only bits
    write_ok(STATUS, 32'hFFFF_FFFF, "STATUS ones");
    read_check(STATUS, 32'h0, "STATUS after writing ones");
    write_expect(STEP_COUNT, 32'hFFFF_FFFF, SLVERR, "STEP_COUNT write, read-only");
    read_check(STEP_COUNT, 32'h0, "STEP_COUNT after a write");
    write_expect(PENDING, 32'hFFFF_FFFF, SLVERR, "PENDING write, read-only");
    read_check(PENDING, 32'h0, "PENDING after a write");
    write_expect(WIN_CMD, 32'd3, SLVERR, "WIN_CMD write of 3");
    write_expect(SEG_BASE + 12'h4, 32'h005, SLVERR, "SEG[1] write with a field of 5");

    // refused while enabled and while busy
    restart_links();
    program_case(1'b0);
    window_write(PROBE_SELECT, PROBE_ADDRESS, 64'h0F1E_2D3C_4B5A_6978, 1'b0);
    enable_engine();
    repeat (20) @(negedge clk_core);
    read_ok(STATUS, status, "STATUS with the engine enabled");
    if ((status & BUSY_BIT) == 0)
      fail("STATUS.BUSY clear with the engine enabled");
    for (int phase = 0; phase < 2; phase++) begin
      write_expect(ACTIVE_BANK, ~meta[5], SLVERR, phase == 0 ? "ACTIVE_BANK while enabled" : "ACTIVE_BANK while busy");
      read_check(ACTIVE_BANK, meta[5] & 32'hFFFF, "ACTIVE_BANK after a refused write");
      write_expect(SEG_BASE + 12'h4, ~meta[7], SLVERR, phase == 0 ? "SEG[1] while enabled" : "SEG[1] while busy");
      read_check(SEG_BASE + 12'h4, meta[7] & 32'h1FF, "SEG[1] after a refused write");
      write_ok(WIN_ADDR, {21'h0, PROBE_SELECT, PROBE_ADDRESS}, "window address while running");
      write_ok(WIN_DATA_LO, 32'h1111_2222, "window data while running");
      write_ok(WIN_DATA_HI, 32'h3333_4444, "window data while running");
      write_expect(WIN_CMD, 32'd1, SLVERR, phase == 0 ? "window write while enabled" : "window write while busy");
      write_expect(WIN_CMD, 32'd2, SLVERR, phase == 0 ? "window read while enabled" : "window read while busy");
      read_check(WIN_DATA_LO, 32'h1111_2222, "WIN_DATA_LO after a refused window read");
      read_check(WIN_DATA_HI, 32'h3333_4444, "WIN_DATA_HI after a refused window read");
      // The engine stays busy with ENABLE clear only once a step has taken
      // a beat, so the solver sends transformer 0 and holds back the rest,
      // and sh_ready stays low so that a step of one transformer cannot end.
      if (phase == 0) begin
        ready_mode[0] = 2;
        volt_limit    = 3;
        @(negedge clk_core);
        volt_run = 1'b1;
        while (volt_sent < 3)
          @(negedge clk_core);
        disable_engine();
        read_ok(STATUS, status, "STATUS with ENABLE cleared during a step");
        if ((status & BUSY_BIT) == 0)
          fail("STATUS.BUSY cleared before the step ended");
      end
    end
    enable_engine();
    @(negedge clk_core);
    ready_mode[0] = 0;
    volt_limit    = volt_total;
    stop_after_last_step(1'b1);
    check_end(32'h0);
    window_check(PROBE_SELECT, PROBE_ADDRESS, 64'h0F1E_2D3C_4B5A_6978, "probe word after refused writes");
    window_check(3'd5, 8'h10, pattern(3'd5, 8'h10), "unused word after the run");
    write_ok(STATUS, 32'hFFFF_FFFF, "STATUS ones after the run");
    read_check(STATUS, meta[22][0] ? PINGPONG : 32'h0, "STATUS after writing ones");
  endtask

  // ==========================================================================
  // Configuration sampling
  // ==========================================================================

  // The parts run transformers 0 to 4 of a wider case on planned beat
  // sequences. None of these transformers changes segment in the case steps
  // used, so no rebuild runs and a transformer's history currents depend
  // only on its own state and voltages. PENDING is read to confirm it.
  localparam int SAMPLED_TRANSFORMERS = 5;
  localparam int SETTLE_CYCLES        = 150;
  localparam int SETTLE_LIMIT         = 4000;

  // A CTRL write takes effect in the first or second core cycle after its
  // handshake, so a first beat transferred at one of those two edges may
  // meet either configuration.
  localparam int SEEN_FIRST = 1;
  localparam int SEEN_LAST  = 2;

  logic [63:0] case_volt [0:BEAT_LINES-1];
  logic [63:0] case_hist [0:BEAT_LINES-1];
  int          case_width   = 1;
  int          plan_beats   = 0;
  int          request_lead = 0;
  int          first_offset = 0;
  int          start_offset = 0;

  function automatic logic [31:0] ctrl_value(input bit enable, input int last);
    return (32'(last) << 16) | 32'(enable);
  endfunction

  task automatic plan_start();
    planned        = 1'b1;
    plan_beats     = 0;
    beats_per_step = 6;
    volt_total     = 0;
    hist_total     = 0;
    mat_total      = 0;
  endtask

  // the beats and history currents of a transformer in a case step
  task automatic plan_transformer(input int transformer, input int step);
    int source;
    source = 3 * (step * case_width + transformer);
    for (int beat = 0; beat < 3; beat++) begin
      volt[plan_beats]       = case_volt[source + beat];
      hist[plan_beats]       = case_hist[source + beat];
      plan_index[plan_beats] = 4'(transformer);
      plan_beats++;
    end
    volt_total = plan_beats;
    hist_total = plan_beats;
  endtask

  // initial state words of transformers first to last into one state memory
  task automatic load_state(input int first, input int last, input bit memory);
    int transformer;
    for (int i = 0; i < mem_total; i++) begin
      transformer = int'(mem_lines[i][71:68]);
      if (mem_lines[i][74:72] == 3'd6 && transformer >= first && transformer <= last)
        window_write(3'd6 + 3'(memory), mem_lines[i][71:64], mem_lines[i][63:0], 1'b1);
    end
  endtask

  task automatic load_sampled_transformers();
    @(negedge clk_core);
    link_quiet = 1'b1;
    for (int i = 0; i < mem_total; i++) begin
      if (int'(mem_lines[i][71:68]) < SAMPLED_TRANSFORMERS)
        window_write(mem_lines[i][74:72], mem_lines[i][71:64], mem_lines[i][63:0], 1'b1);
    end
    write_ok(ACTIVE_BANK, meta[5], "initial ACTIVE_BANK");
    for (int t = 0; t < 16; t++)
      write_ok(SEG_BASE + 12'(4 * t), meta[6 + t], $sformatf("initial SEG[%0d]", t));
    @(negedge clk_core);
    link_quiet = 1'b0;
  endtask

  // A part that failed can leave the engine busy. A core reset stops it, and
  // the registers that the reset clears are written again.
  task automatic sampling_recover(input string what);
    $display("INFO configuration sampling, %s: the engine is busy at the start, core reset", what);
    write_ok(CTRL, 32'h0, "CTRL before a core reset");
    @(negedge clk_core);
    volt_run    = 1'b0;
    link_checks = 1'b0;
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (24) @(negedge clk_core);
    write_ok(STATUS, CORE_RESET | SEQ_ERR, "STATUS clear after a core reset");
    write_ok(ACTIVE_BANK, meta[5], "ACTIVE_BANK after a core reset");
    for (int t = 0; t < 16; t++)
      write_ok(SEG_BASE + 12'(4 * t), meta[6 + t], $sformatf("SEG[%0d] after a core reset", t));
    restart_links();
  endtask

  // Stops the links and loads the initial state of transformers 0 and 1
  // where the next step reads it, and that of transformers 2 to last into
  // both state memories.
  task automatic sampling_begin(input string what, input int last, output logic [31:0] steps);
    logic [31:0] status;
    restart_links();
    sv_forbidden = 1'b0;
    read_ok(STATUS, status, what);
    if ((status & BUSY_BIT) != 0) begin
      sampling_recover(what);
      read_ok(STATUS, status, what);
    end
    if ((status & SEQ_ERR) != 0)
      write_ok(STATUS, SEQ_ERR, "SEQ_ERR clear");
    @(negedge clk_core);
    link_quiet = 1'b1;
    load_state(0, 1, (status & PINGPONG) != 0);
    if (last >= 2) begin
      load_state(2, last, 1'b0);
      load_state(2, last, 1'b1);
    end
    read_ok(STEP_COUNT, steps, what);
    @(negedge clk_core);
    link_quiet = 1'b0;
    plan_start();
    volt_limit = 0;
  endtask

  // waits until no beat moves on any link for SETTLE_CYCLES
  task automatic sampling_settle();
    int quiet;
    int waited;
    int seen;
    quiet  = 0;
    waited = 0;
    seen   = volt_sent + hist_count + mat_count;
    while (quiet < SETTLE_CYCLES && waited < SETTLE_LIMIT) begin
      @(negedge clk_core);
      waited++;
      if (volt_sent + hist_count + mat_count != seen) begin
        seen  = volt_sent + hist_count + mat_count;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic wait_history(input int beats, input string what);
    int waited;
    waited = 0;
    while (hist_count < beats && waited < SETTLE_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (hist_count < beats)
      fail($sformatf("%s: %0d of %0d history beats after %0d core cycles (%0d voltage beats taken)", what, hist_count,
                     beats, waited, volt_sent));
  endtask

  task automatic wait_ready(input string what);
    int waited;
    waited = 0;
    while (!sv_ready && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (!sv_ready)
      fail({what, ": sv_ready stays low with the engine enabled"});
  endtask

  // ENABLE cleared with no beat of a further step offered stops the engine
  // at once
  task automatic check_halted(input string what);
    logic [31:0] status;
    repeat (20) @(negedge clk_core);
    read_ok(STATUS, status, what);
    if ((status & BUSY_BIT) != 0)
      fail($sformatf("%s: STATUS.BUSY set after ENABLE was cleared with no beat of a further step offered", what));
  endtask

  // The engine is stopped by edge stop: not busy, no beat taken, guarded
  // writes accepted
  task automatic check_stopped(input string what, input int stop, input int beats, input logic [31:0] ctrl,
                               input logic [31:0] steps);
    logic [31:0] status;
    read_ok(STATUS, status, what);
    if ((status & BUSY_BIT) != 0)
      fail($sformatf("%s: STATUS.BUSY set at core cycle %0d, expected the engine stopped from edge %0d", what,
                     core_cycle, stop));
    if ((status & SEQ_ERR) != 0)
      fail($sformatf("%s: STATUS.SEQ_ERR set", what));
    if (ready_high_edge > stop)
      fail($sformatf("%s: sv_ready high at edge %0d, expected low from edge %0d", what, ready_high_edge, stop));

    // beats offered to the stopped engine
    @(negedge clk_core);
    sv_forbidden = 1'b1;
    volt_limit   = volt_total;
    volt_run     = 1'b1;
    repeat (100) @(negedge clk_core);
    if (volt_sent != beats)
      fail($sformatf("%s: %0d voltage beats taken, expected %0d", what, volt_sent, beats));
    sv_forbidden = 1'b0;

    write_ok(ACTIVE_BANK, meta[5], {what, ": ACTIVE_BANK"});
    write_ok(SEG_BASE, meta[6], {what, ": SEG[0]"});
    window_write(PROBE_SELECT, PROBE_ADDRESS, 64'h5EED_0000_0000_0000 + 64'(core_cycle), 1'b0);
    window_check(PROBE_SELECT, PROBE_ADDRESS, window_data, {what, ": probe word"});
    read_check(CTRL, ctrl, what);
    read_check(STEP_COUNT, steps, what);
    read_check(PENDING, 32'h0, what);
    @(negedge clk_core);
    volt_run = 1'b0;
  endtask

  // ENABLE cleared while the engine waits for the first beat, after it was
  // enabled (0) or after a completed step (1)
  task automatic sampling_stop_waiting(input int variant);
    string       what;
    logic [31:0] steps;
    int          write;

    what = variant == 0 ? "ENABLE cleared before the first beat" : "ENABLE cleared after a step, before the next beat";
    $display("INFO configuration sampling: %s", what);
    sampling_begin(what, 1, steps);
    plan_transformer(0, 0);
    plan_transformer(1, 0);
    if (variant == 1) begin
      plan_transformer(0, 1);
      plan_transformer(1, 1);
    end
    write_ok(CTRL, ctrl_value(1'b1, 1), {what, ": CTRL enable"});
    if (variant == 0) begin
      repeat (40) @(negedge clk_core);
    end else begin
      volt_limit = 6;
      volt_run   = 1'b1;
      wait_history(6, what);
      repeat (20) @(negedge clk_core);
    end
    write_ok(CTRL, ctrl_value(1'b0, 1), {what, ": CTRL disable"});
    write = write_edge;
    repeat (60) @(negedge clk_core);
    check_stopped(what, write + SEEN_LAST, variant == 0 ? 0 : 6, ctrl_value(1'b0, 1), steps + 32'(variant));
  endtask

  // LAST raised after a step boundary, before the next first beat
  task automatic sampling_last_after_boundary();
    string       what;
    logic [31:0] steps;
    logic [31:0] status;

    what = "LAST written after a step boundary";
    $display("INFO configuration sampling: %s", what);
    sampling_begin(what, 4, steps);
    plan_transformer(0, 0);
    plan_transformer(1, 0);
    plan_transformer(0, 1);
    plan_transformer(1, 1);
    for (int t = 2; t < 5; t++)
      plan_transformer(t, 0);
    write_ok(CTRL, ctrl_value(1'b1, 1), {what, ": CTRL enable"});
    volt_limit = 6;
    volt_run   = 1'b1;
    wait_history(6, what);
    repeat (20) @(negedge clk_core);
    write_ok(CTRL, ctrl_value(1'b1, 4), {what, ": CTRL LAST 4"});
    repeat (10) @(negedge clk_core);
    volt_limit = volt_total;
    wait_history(volt_total, what);
    sampling_settle();
    if (volt_sent != volt_total || hist_count != hist_total)
      fail($sformatf("%s: %0d voltage and %0d history beats, expected %0d of each", what, volt_sent, hist_count,
                     volt_total));
    write_ok(CTRL, ctrl_value(1'b0, 4), {what, ": CTRL disable"});
    check_halted(what);
    read_ok(STATUS, status, what);
    if ((status & SEQ_ERR) != 0)
      fail($sformatf("%s: STATUS.SEQ_ERR set after a step of five transformers", what));
    read_check(STEP_COUNT, steps + 2, what);
    read_check(PENDING, 32'h0, what);
    @(negedge clk_core);
    volt_run = 1'b0;
  endtask

  // Fabric reset while the engine waits for the first beat
  task automatic sampling_fabric_reset();
    string       what;
    logic [31:0] steps;
    int          stop_edge;

    what = "fabric reset before the first beat";
    $display("INFO configuration sampling: %s", what);
    sampling_begin(what, 1, steps);
    plan_transformer(0, 0);
    plan_transformer(1, 0);
    plan_transformer(0, 1);
    plan_transformer(1, 1);
    write_ok(CTRL, ctrl_value(1'b1, 1), {what, ": CTRL enable"});
    volt_limit = 6;
    volt_run   = 1'b1;
    wait_history(6, what);
    repeat (20) @(negedge clk_core);

    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_fabric_n = 1'b0;
    #(period_ns * 6.0);
    rst_fabric_n = 1'b1;
    window_known = 1'b0;
    repeat (12) @(negedge clk_core);

    // stopped by the time the fabric side is back
    stop_edge = core_cycle;
    read_check(CTRL, 32'h0, {what, ": CTRL"});
    check_stopped(what, stop_edge, 6, 32'h0, steps + 1);
  endtask

  // Reference: two steps of two transformers without a CTRL write between
  // them. Measures the lead of a CTRL write from its request on a tick, the
  // first beat of the second step from that of the first, and the last beat
  // of the first step from the first beat of the second.
  task automatic sampling_reference();
    string       what;
    logic [31:0] steps;
    int          request;
    int          last_beat;

    what = "reference steps";
    sampling_begin(what, 1, steps);
    plan_transformer(0, 0);
    plan_transformer(1, 0);
    plan_transformer(0, 1);
    plan_transformer(1, 1);
    volt_run = 1'b1;
    do
      @(negedge clk_core);
    while (clk_fabric !== 1'b1);
    request = core_cycle;
    write_ok(CTRL, ctrl_value(1'b1, 1), {what, ": CTRL enable"});
    request_lead = write_edge - request;
    wait_ready(what);
    volt_limit = volt_total;
    while (volt_sent < 6)
      @(negedge clk_core);
    last_beat = core_cycle - 1;
    wait_history(12, what);
    first_offset = first_beat_cycle[2] - first_beat_cycle[0];
    start_offset = last_beat - first_beat_cycle[2];
    write_ok(CTRL, ctrl_value(1'b0, 1), {what, ": CTRL disable"});
    check_halted(what);
    read_check(STEP_COUNT, steps + 2, what);
    $display("INFO configuration sampling: CTRL writes land %0d core cycles after their request, the second step starts %0d cycles after the first, %0d cycles after the last beat of the first",
             request_lead, first_offset, -start_offset);
    if (volt_sent != 12 || first_offset <= 0 || start_offset >= 0)
      fail($sformatf("%s: %0d voltage beats, second step %0d cycles after the first", what, volt_sent, first_offset));
  endtask

  // Starts the planned beats so that a CTRL write requested on a tick lands
  // offset cycles from the first beat of the second step, and returns the
  // edge that it must land on.
  task automatic sampling_start(input string what, input int offset, input int limit, output int target);
    bit level;
    int request;

    level = ((1 + first_offset + offset - request_lead) % 2) == 0;
    wait_ready(what);
    do
      @(negedge clk_core);
    while (clk_fabric !== level);
    volt_limit = limit;
    while (volt_sent < 1)
      @(negedge clk_core);
    target  = first_beat_cycle[0] + first_offset + offset;
    request = target - request_lead;
    if (core_cycle > request)
      fail($sformatf("%s: the CTRL write cannot be requested in time for edge %0d", what, target));
    while (core_cycle < request)
      @(negedge clk_core);
    if (clk_fabric !== 1'b1)
      fail($sformatf("%s: the CTRL write for edge %0d falls between ticks", what, target));
  endtask

  // Which configuration a step whose first beat is transferred at edge
  // first must run on, with CTRL written at edge write
  function automatic string sampling_rule(input int first, input int write);
    if (first < write + SEEN_FIRST)
      return "old";
    if (first > write + SEEN_LAST)
      return "new";
    return "either";
  endfunction

  // ENABLE cleared offset cycles from the first beat of the second step
  task automatic sampling_enable_point(input int offset);
    string       what;
    logic [31:0] steps;
    logic [31:0] status;
    int          target;
    int          write;
    int          first;
    string       rule;
    bit          ran;

    what = $sformatf("ENABLE cleared %0d cycles from the first beat", offset);
    sampling_begin(what, 1, steps);
    plan_transformer(0, 0);
    plan_transformer(1, 0);
    plan_transformer(0, 1);
    plan_transformer(1, 1);
    plan_transformer(0, 2);
    plan_transformer(1, 2);
    write_ok(CTRL, ctrl_value(1'b1, 1), {what, ": CTRL enable"});
    volt_run = 1'b1;
    sampling_start(what, offset, volt_total, target);
    write_ok(CTRL, ctrl_value(1'b0, 1), {what, ": CTRL disable"});
    write = write_edge;
    if (write != target)
      fail($sformatf("%s: the CTRL write landed at edge %0d, planned %0d", what, write, target));
    sampling_settle();

    // the second step either ran on the old configuration or never began
    ran   = volt_sent > 6;
    first = ran ? first_beat_cycle[2] : first_beat_cycle[0] + first_offset;
    rule  = sampling_rule(first, write);
    if (ran)
      $display("INFO configuration sampling: %s (edge %0d, first beat at edge %0d): the step ran", what, write, first);
    else
      $display("INFO configuration sampling: %s (edge %0d, first beat due at edge %0d): stopped", what, write, first);
    if (volt_sent != 6 && volt_sent != 12)
      fail($sformatf("%s: %0d voltage beats taken, expected 6 (stopped) or 12 (one more step)", what, volt_sent));
    else if (ran && rule == "new")
      fail($sformatf("%s: the first beat of the next step was taken at edge %0d, %0d cycles after ENABLE was cleared at edge %0d; expected no beat",
                     what, first, first - write, write));
    else if (!ran && rule == "old")
      fail($sformatf("%s: no beat of the next step was taken, whose first beat was due at edge %0d, before ENABLE was cleared at edge %0d; expected the step to run",
                     what, first, write));
    if (hist_count != volt_sent)
      fail($sformatf("%s: %0d history beats for %0d voltage beats", what, hist_count, volt_sent));
    read_ok(STATUS, status, what);
    if ((status & BUSY_BIT) != 0)
      fail($sformatf("%s: STATUS.BUSY set after the engine stopped", what));
    if ((status & SEQ_ERR) != 0)
      fail($sformatf("%s: STATUS.SEQ_ERR set", what));
    read_check(STEP_COUNT, steps + (ran ? 2 : 1), what);
  endtask

  // LAST raised from 1 to 2 offset cycles from the first beat of the second
  // step. The solver holds back the beats after transformer 1 until
  // STEP_COUNT tells whether the step ended there.
  task automatic sampling_last_point(input int offset);
    string       what;
    logic [31:0] steps;
    logic [31:0] status;
    logic [31:0] count;
    int          target;
    int          write;
    int          first;
    string       rule;
    bit          wide;

    what = $sformatf("LAST written %0d cycles from the first beat", offset);
    sampling_begin(what, 2, steps);
    plan_transformer(0, 0);
    plan_transformer(1, 0);
    plan_transformer(0, 1);
    plan_transformer(1, 1);
    write_ok(CTRL, ctrl_value(1'b1, 1), {what, ": CTRL enable"});
    volt_run = 1'b1;
    sampling_start(what, offset, 12, target);
    write_ok(CTRL, ctrl_value(1'b1, 2), {what, ": CTRL LAST 2"});
    write = write_edge;
    if (write != target)
      fail($sformatf("%s: the CTRL write landed at edge %0d, planned %0d", what, write, target));
    wait_history(12, what);
    sampling_settle();
    read_ok(STEP_COUNT, count, what);
    wide  = count == steps + 1;
    first = first_beat_cycle[2];
    rule  = sampling_rule(first, write);
    $display("INFO configuration sampling: %s (edge %0d, first beat at edge %0d): %0d transformers", what, write,
             first, wide ? 3 : 2);
    if (count != steps + 1 && count != steps + 2)
      fail($sformatf("%s: STEP_COUNT reads %0d after the second step's transformers 0 and 1, expected %0d or %0d", what,
                     count, steps + 1, steps + 2));
    else if (wide && rule == "old")
      fail($sformatf("%s: the step whose first beat was taken at edge %0d ran with LAST 2 written at edge %0d; expected LAST 1",
                     what, first, write));
    else if (!wide && rule == "new")
      fail($sformatf("%s: the step whose first beat was taken at edge %0d, %0d cycles after LAST 2 was written at edge %0d, ran with LAST 1",
                     what, first, first - write, write));

    // the rest of the step, or a further step of three
    if (!wide) begin
      plan_transformer(0, 2);
      plan_transformer(1, 2);
    end
    plan_transformer(2, 0);
    volt_limit = volt_total;
    wait_history(volt_total, what);
    sampling_settle();
    if (volt_sent != volt_total)
      fail($sformatf("%s: %0d voltage beats taken, expected %0d", what, volt_sent, volt_total));
    write_ok(CTRL, ctrl_value(1'b0, 2), {what, ": CTRL disable"});
    check_halted(what);
    read_ok(STATUS, status, what);
    if ((status & SEQ_ERR) != 0)
      fail($sformatf("%s: STATUS.SEQ_ERR set", what));
    read_check(STEP_COUNT, steps + (wide ? 2 : 3), what);
    read_check(PENDING, 32'h0, what);
  endtask

  task automatic test_ctrl_sampling();
    string failed;
    int    previous;

    if (width < SAMPLED_TRANSFORMERS || step_total < 3) begin
      fail("configuration sampling: the case needs five transformers and three steps");
      return;
    end
    for (int i = 0; i < BEAT_LINES; i++) begin
      case_volt[i] = volt[i];
      case_hist[i] = hist[i];
    end
    case_width    = width;
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    restart_links();
    load_sampled_transformers();

    sampling_stop_waiting(0);
    sampling_stop_waiting(1);
    sampling_last_after_boundary();
    sampling_fabric_reset();

    // every offset from the last beat of a step to just past the next first beat
    sampling_reference();
    failed = "";
    for (int offset = start_offset; offset <= SEEN_LAST; offset++) begin
      previous = errors;
      sampling_enable_point(offset);
      if (errors != previous)
        failed = {failed, $sformatf(" %0d", offset)};
    end
    if (failed != "")
      $display("INFO configuration sampling: ENABLE sweep failed at offsets%s", failed);
    failed = "";
    for (int offset = start_offset; offset <= SEEN_LAST; offset++) begin
      previous = errors;
      sampling_last_point(offset);
      if (errors != previous)
        failed = {failed, $sformatf(" %0d", offset)};
    end
    if (failed != "")
      $display("INFO configuration sampling: LAST sweep failed at offsets%s", failed);
    planned = 1'b0;
  endtask

  // ==========================================================================
  // Configuration under a stall
  // ==========================================================================

  // The history link holds the last beat of a step for STALL_CYCLES from the
  // edge at which that beat is presented, and a CTRL write is requested a
  // given number of cycles after that edge. STATUS and STEP_COUNT are read
  // during the stall too, ahead of the write when PROBE_CYCLES fit before
  // it, else after it.
  localparam int STALL_CYCLES = 160;
  localparam int PROBE_CYCLES = 64;

  // BUSY is read this many core cycles after the held beat is transferred
  localparam int STOP_CYCLES  = 3;

  localparam int STALL_DISABLE = 0;
  localparam int STALL_TOGGLE  = 1;
  localparam int STALL_LAST    = 2;

  // Drops sh_ready while the second last history beat of the step is
  // presented, so that the last beat is held from the cycle in which it
  // appears. No stall then precedes the push of that beat, and the step
  // boundary does not wait for it. Returns the edge at which sh_ready falls
  // and the edge at which the held beat appeared.
  task automatic stall_last_beat(input string what, input int beats, output int trigger, output int held);
    int waited;

    waited = 0;
    while (!(sh_valid && hist_count == beats - 2) && waited < SETTLE_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (!(sh_valid && hist_count == beats - 2))
      fail($sformatf("%s: history beat %0d never presented (%0d beats taken)", what, beats - 2, hist_count));
    ready_mode[0] = 2;
    trigger       = core_cycle;
    sv_forbidden  = 1'b1;
    volt_limit    = volt_total;

    waited = 0;
    while (!(sh_valid && hist_count == beats - 1) && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    held = core_cycle - 1;
    if (!(sh_valid && hist_count == beats - 1))
      fail($sformatf("%s: the last history beat of the step is not held (%0d beats taken, sh_valid %b)", what,
                     hist_count, sh_valid));
  endtask

  // The boundary has passed with the last beat held, and the engine that
  // sampled ENABLE as 1 there stays busy until the stall clears
  task automatic stall_probe(input string what, input int beats, input logic [31:0] steps);
    logic [31:0] status;

    read_ok(STATUS, status, what);
    if ((status & BUSY_BIT) == 0)
      fail($sformatf("%s: STATUS.BUSY clear while the stall holds the engine after the boundary", what));
    read_check(STEP_COUNT, steps + 1, {what, ": STEP_COUNT with the last history beat held"});
    if (!(sh_valid && hist_count == beats - 1))
      fail($sformatf("%s: the stall ended before its registers were read", what));
  endtask

  // One stall after the boundary of a step of two transformers, with a CTRL
  // write requested offset cycles after the held beat is presented
  task automatic stall_point(input int variant, input int offset);
    string       what;
    logic [31:0] steps;
    logic [31:0] status;
    int          last;
    int          trigger;
    int          held;
    int          write;
    int          transfer;
    bit          probe_first;

    case (variant)
      STALL_DISABLE: what = $sformatf("ENABLE cleared %0d cycles into a stall", offset);
      STALL_TOGGLE:  what = $sformatf("ENABLE cleared and set %0d cycles into a stall", offset);
      default:       what = $sformatf("LAST raised %0d cycles into a stall", offset);
    endcase
    last = variant == STALL_LAST ? 2 : 1;
    sampling_begin(what, last, steps);
    plan_transformer(0, 0);
    plan_transformer(1, 0);
    plan_transformer(0, 1);
    plan_transformer(1, 1);
    if (variant == STALL_LAST)
      plan_transformer(2, 0);
    ready_mode[0] = 0;
    write_ok(CTRL, ctrl_value(1'b1, 1), {what, ": CTRL enable"});
    volt_limit = 6;
    volt_run   = 1'b1;
    stall_last_beat(what, 6, trigger, held);

    // CTRL written while the stall holds
    probe_first = offset >= PROBE_CYCLES;
    if (probe_first)
      stall_probe(what, 6, steps);
    if (core_cycle > held + offset)
      fail($sformatf("%s: the CTRL write cannot be requested at edge %0d", what, held + offset));
    while (core_cycle < held + offset)
      @(negedge clk_core);
    if (variant == STALL_LAST) begin
      write_ok(CTRL, ctrl_value(1'b1, 2), {what, ": CTRL LAST 2"});
    end else begin
      write_ok(CTRL, ctrl_value(1'b0, 1), {what, ": CTRL disable"});
      if (variant == STALL_TOGGLE)
        write_ok(CTRL, ctrl_value(1'b1, 1), {what, ": CTRL enable again"});
    end
    write = write_edge;
    if (!probe_first)
      stall_probe(what, 6, steps);

    // stall cleared
    if (core_cycle > held + STALL_CYCLES)
      fail($sformatf("%s: the stall cannot be cleared at edge %0d", what, held + STALL_CYCLES));
    while (core_cycle < held + STALL_CYCLES)
      @(negedge clk_core);
    ready_mode[0] = 0;
    wait_history(6, what);
    transfer = core_cycle - 1;
    $display("INFO configuration under a stall: %s (last history beat held from edge %0d to %0d, CTRL written at edge %0d)",
             what, held, transfer, write);
    if (write + SEEN_LAST > transfer)
      fail($sformatf("%s: the CTRL write landed at edge %0d, too late for the stall that ends at edge %0d", what, write,
                     transfer));
    if (volt_sent != 6)
      fail($sformatf("%s: %0d voltage beats taken by the end of the stall, expected 6", what, volt_sent));
    if (ready_high_edge > trigger)
      fail($sformatf("%s: sv_ready high at edge %0d, during the stall from edge %0d to %0d", what, ready_high_edge, held,
                     transfer));

    // stopped at once
    if (variant == STALL_DISABLE) begin
      while (core_cycle < transfer + STOP_CYCLES)
        @(negedge clk_core);
      read_ok(STATUS, status, what);
      if ((status & BUSY_BIT) != 0)
        fail($sformatf("%s: STATUS.BUSY set in a read requested %0d cycles after the held beat was transferred at edge %0d",
                       what, STOP_CYCLES, transfer));
      check_stopped(what, trigger, 6, ctrl_value(1'b0, 1), steps + 1);
      return;
    end

    // the next step on the configuration written during the stall
    sv_forbidden = 1'b0;
    wait_history(volt_total, what);
    sampling_settle();
    if (volt_sent != volt_total || hist_count != hist_total)
      fail($sformatf("%s: %0d voltage and %0d history beats, expected %0d of each", what, volt_sent, hist_count,
                     volt_total));
    write_ok(CTRL, ctrl_value(1'b0, last), {what, ": CTRL disable"});
    check_halted(what);
    read_ok(STATUS, status, what);
    if ((status & SEQ_ERR) != 0)
      fail($sformatf("%s: STATUS.SEQ_ERR set", what));
    read_check(STEP_COUNT, steps + 2, what);
    read_check(PENDING, 32'h0, what);
    @(negedge clk_core);
    volt_run = 1'b0;
  endtask

  task automatic test_ctrl_stall();
    string failed [0:2];
    int    previous;
    int    spacing;
    int    limit;

    if (width < SAMPLED_TRANSFORMERS || step_total < 3) begin
      fail("configuration under a stall: the case needs five transformers and three steps");
      return;
    end
    for (int i = 0; i < BEAT_LINES; i++) begin
      case_volt[i] = volt[i];
      case_hist[i] = hist[i];
    end
    case_width    = width;
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    restart_links();
    load_sampled_transformers();

    // write offsets across the stall
    for (int variant = STALL_DISABLE; variant <= STALL_LAST; variant++) begin
      case (variant)
        STALL_DISABLE: spacing = 6;
        STALL_TOGGLE:  spacing = 11;
        default:       spacing = 23;
      endcase
      // the last write lands SEEN_LAST cycles or more before the stall clears
      limit = STALL_CYCLES - (variant == STALL_TOGGLE ? 32 : 20);
      failed[variant] = "";
      for (int offset = 1; offset <= limit; offset += spacing) begin
        previous = errors;
        stall_point(variant, offset);
        if (errors != previous)
          failed[variant] = {failed[variant], $sformatf(" %0d", offset)};
      end
    end
    if (failed[STALL_DISABLE] != "")
      $display("INFO configuration under a stall: ENABLE cleared failed at offsets%s", failed[STALL_DISABLE]);
    if (failed[STALL_TOGGLE] != "")
      $display("INFO configuration under a stall: ENABLE cleared and set failed at offsets%s", failed[STALL_TOGGLE]);
    if (failed[STALL_LAST] != "")
      $display("INFO configuration under a stall: LAST raised failed at offsets%s", failed[STALL_LAST]);
    planned = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : test_sequence
    string test;
    string name;
    int    seed;

    for (int i = 0; i < TRANSFORMERS; i++)
      first_beat_cycle[i] = 0;
    for (int i = 0; i < 3; i++)
      hist_stalls[i] = 0;
    for (int i = 0; i < 9; i++)
      mat_stalls[i] = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    sequence_random    = shuffle(32'h1234_5678 ^ 32'(seed));
    volt_random        = shuffle(32'h0BAD_CAFE ^ (32'(seed) << 8));
    ready_random[0]    = shuffle(32'h9E37_79B9 ^ (32'(seed) << 16));
    ready_random[1]    = shuffle(32'h7F4A_7C15 ^ (32'(seed) << 4));
    case (test)
      "backpressure":                           name = "deferral";
      "svgaps", "core_reset", "fabric_reset":   name = "traffic";
      "window":                                 name = "smoke";
      "ctrl_sampling":                          name = "traffic";
      "ctrl_stall":                             name = "traffic";
      default:                                  name = test;
    endcase
    void'($value$plusargs("case=%s", name));
    $display("INFO test %s, case %s, seed %0d, core period %0.3f ns", test, name, seed, period_ns);

    read_case(name);
    power_on_reset();
    case (test)
      "workload":     test_workload();
      "smoke":        test_plain();
      "limits":       test_plain();
      "deferral":     test_plain();
      "backpressure": test_backpressure();
      "svgaps":       test_svgaps();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "window":       test_window();
      "ctrl_sampling": test_ctrl_sampling();
      "ctrl_stall":   test_ctrl_stall();
      default:        fail({"unknown test ", test});
    endcase
    $display("INFO %0d core cycles", core_cycle);
    finish_bench();
  end

endmodule
