// ============================================================================
// xfmr_engine_deferral_tb.sv : deferral counters over a long segment run
// ============================================================================

`timescale 1ns/1ps

module xfmr_engine_deferral_tb;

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

  localparam int          TRANSFORMERS  = 16;
  localparam int          BEATS         = 3 * TRANSFORMERS;
  localparam int          CYCLE_LIMIT   = 600000;

  // Limb voltages repeat A, 0, -A, 0, so the trapezoidal flux runs A, 2A,
  // A, 0 and crosses a breakpoint in every step. Breakpoints compare with
  // the flux shifted right by 8.
  localparam logic signed [31:0] AMPLITUDE   = 32'sh0010_0000;
  localparam logic        [31:0] BREAK_LOW   = 32'h0000_0800;
  localparam logic        [31:0] BREAK_HIGH  = 32'h0000_1800;
  localparam logic        [31:0] BREAK_NEVER = 32'h7FFF_FFFF;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real         period_ns  = 7.042;

  logic        clk_core     = 1'b0;
  logic        clk_fabric   = 1'b0;
  logic        rst_core_n   = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic [7:0]  scan_out;

  logic [63:0] sv_data  = '0;
  logic        sv_valid = 1'b0;
  logic        sv_ready;
  logic [3:0]  sv_index = '0;
  logic        sv_first = 1'b0;
  logic [63:0] sh_data;
  logic        sh_valid;
  logic [3:0]  sh_index;
  logic [1:0]  sh_beat;
  logic [63:0] sm_data;
  logic        sm_valid;
  logic [3:0]  sm_index;
  logic [3:0]  sm_beat;

  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;

  // the fabric clock is the core clock divided by two, rising edges aligned
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.042;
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .sv_data       (sv_data),
    .sv_valid      (sv_valid),
    .sv_ready      (sv_ready),
    .sv_index      (sv_index),
    .sv_first      (sv_first),
    .sh_data       (sh_data),
    .sh_valid      (sh_valid),
    .sh_ready      (1'b1),
    .sh_index      (sh_index),
    .sh_beat       (sh_beat),
    .sm_data       (sm_data),
    .sm_valid      (sm_valid),
    .sm_ready      (1'b1),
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
  // Errors and watchdog
  // ==========================================================================

  int errors = 0;
  int cycle  = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at core cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("ERROR count %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      finish_bench();
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Outputs change on the falling clk_core edge inside the high phase of
  // clk_fabric. A ready seen there is the one that the next fabric edge
  // samples, so the valid is dropped at the following tick.
  task automatic axi_tick();
    do @(negedge clk_core); while (clk_fabric !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    axi_tick();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    forever begin
      address_taken  = s_axi_awvalid && s_axi_awready;
      data_taken     = s_axi_wvalid && s_axi_wready;
      response_taken = s_axi_bvalid && s_axi_bready;
      response       = s_axi_bresp;
      axi_tick();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (response_taken) break;
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit response_taken;
    axi_tick();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    forever begin
      address_taken  = s_axi_arvalid && s_axi_arready;
      response_taken = s_axi_rvalid && s_axi_rready;
      response       = s_axi_rresp;
      data           = s_axi_rdata;
      axi_tick();
      if (address_taken) s_axi_arvalid = 1'b0;
      if (response_taken) break;
    end
    s_axi_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== 2'b00) fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== 2'b00 || data !== expected) begin
      fail($sformatf("%s reads %0d (%h), response %b, expected %0d (%h)", name, data, data, response, expected,
                     expected));
    end
  endtask

  task automatic window_write(input logic [2:0] select, input logic [7:0] address, input logic [63:0] data);
    write_ok(WIN_ADDR, {21'd0, select, address});
    write_ok(WIN_DATA_LO, data[31:0]);
    write_ok(WIN_DATA_HI, data[63:32]);
    write_ok(WIN_CMD, 32'd1);
  endtask

  // ==========================================================================
  // Voltage source
  // ==========================================================================

  int steps      = 1100;
  int beat_total = 0;
  int beats_sent = 0;
  bit source_on  = 1'b0;

  function automatic logic signed [31:0] limb_voltage(input int step);
    case (step % 4)
      0:       return AMPLITUDE;
      2:       return -AMPLITUDE;
      default: return 32'sd0;
    endcase
  endfunction

  // terminals 0 to 2 drive the limbs, the winding 2 terminals stay at zero
  function automatic logic [63:0] beat_data(input int beat);
    logic [31:0] voltage;
    voltage = limb_voltage(beat / BEATS);
    case (beat % 3)
      0:       return {voltage, voltage};
      1:       return {32'd0, voltage};
      default: return 64'd0;
    endcase
  endfunction

  always @(posedge clk_core) begin
    int next;
    next = beats_sent + int'(sv_valid && sv_ready);
    beats_sent <= next;
    if (source_on && next < beat_total) begin
      sv_valid <= 1'b1;
      sv_data  <= beat_data(next);
      sv_index <= 4'((next / 3) % TRANSFORMERS);
      sv_first <= (next / 3) % TRANSFORMERS == 0;
    end else begin
      sv_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Output links
  // ==========================================================================

  int history_beats = 0;
  int matrix_beats  = 0;
  int rebuild_order [$];

  always @(posedge clk_core) begin
    if (sh_valid) begin
      if (sh_index !== 4'((history_beats / 3) % TRANSFORMERS) || sh_beat !== 2'(history_beats % 3)) begin
        fail($sformatf("history beat %0d carries index %0d beat %0d", history_beats, sh_index, sh_beat));
      end
      history_beats <= history_beats + 1;
    end
    if (sm_valid) begin
      if (sm_beat !== 4'(matrix_beats % 9)) begin
        fail($sformatf("matrix beat %0d carries beat %0d", matrix_beats, sm_beat));
      end
      if (matrix_beats % 9 == 0) begin
        rebuild_order.push_back(int'(sm_index));
      end
      matrix_beats <= matrix_beats + 1;
    end
  end

  // ==========================================================================
  // Reference of sections 5.3 and 5.5
  // ==========================================================================

  logic [31:0] expected_defer;
  logic [31:0] expected_rebuilds;
  logic [15:0] expected_pending;
  logic [15:0] expected_bank;
  int          expected_wait;
  int          expected_order [$];

  task automatic reference();
    longint flux;
    longint previous;
    int     segment;
    int     old_segment;
    int     last;
    int     age [TRANSFORMERS];
    bit     marked [TRANSFORMERS];
    expected_defer    = '0;
    expected_rebuilds = '0;
    expected_pending  = '0;
    expected_bank     = '0;
    expected_wait     = 0;
    flux              = 0;
    previous          = 0;
    old_segment       = 0;
    last              = TRANSFORMERS - 1;
    for (int t = 0; t < TRANSFORMERS; t++) begin
      age[t]    = 0;
      marked[t] = 1'b0;
    end
    for (int step = 0; step < steps; step++) begin
      flux     = flux + longint'(limb_voltage(step)) + previous;
      previous = longint'(limb_voltage(step));
      segment  = int'((flux >>> 8) >= longint'(BREAK_LOW)) + int'((flux >>> 8) >= longint'(BREAK_HIGH));
      if (segment != old_segment) begin
        for (int t = 0; t < TRANSFORMERS; t++) begin
          if (!marked[t]) begin
            marked[t] = 1'b1;
            age[t]    = 0;
          end
        end
      end
      old_segment = segment;

      // one rebuild after the drain, in the rotating order
      for (int offset = 1; offset <= TRANSFORMERS; offset++) begin
        int t;
        t = (last + offset) % TRANSFORMERS;
        if (marked[t]) begin
          marked[t] = 1'b0;
          last      = t;
          if (age[t] > expected_wait) expected_wait = age[t];
          expected_bank[t] = ~expected_bank[t];
          expected_rebuilds++;
          expected_order.push_back(t);
          break;
        end
      end

      // step boundary
      for (int t = 0; t < TRANSFORMERS; t++) begin
        if (marked[t]) begin
          expected_defer++;
          if (age[t] < 31) age[t]++;
        end
      end
    end
    for (int t = 0; t < TRANSFORMERS; t++) begin
      expected_pending[t] = marked[t];
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] status;
    logic [1:0]  response;
    int          polls;

    void'($value$plusargs("steps=%d", steps));
    beat_total = steps * BEATS;
    reference();
    $display("INFO %0d steps, expected DEFER_COUNT %0d", steps, expected_defer);

    repeat (12) @(negedge clk_core);
    rst_fabric_n = 1'b1;
    rst_core_n   = 1'b1;
    repeat (40) @(negedge clk_core);
    write_ok(STATUS, 32'h0000_0006);

    // breakpoints of every limb, and zero voltages and fluxes to start from
    for (int t = 0; t < TRANSFORMERS; t++) begin
      for (int limb = 0; limb < 3; limb++) begin
        window_write(3'd4, 8'(16 * t + limb), {BREAK_HIGH, BREAK_LOW});
        window_write(3'd5, 8'(16 * t + limb), {BREAK_NEVER, BREAK_NEVER});
      end
      for (int word = 0; word < 8; word++) begin
        window_write(3'd6, 8'(16 * t + word), 64'd0);
      end
    end

    write_ok(CTRL, 32'h000F_0001);
    source_on = 1'b1;
    wait (beats_sent == beat_total);
    write_ok(CTRL, 32'h000F_0000);
    polls = 0;
    do begin
      axi_read(STATUS, status, response);
      polls++;
    end while (status[0] && polls < 1000);
    repeat (20) @(negedge clk_core);

    read_check(STEP_COUNT, 32'(steps), "STEP_COUNT");
    read_check(DEFER_COUNT, expected_defer, "DEFER_COUNT");
    read_check(REBUILD_COUNT, expected_rebuilds, "REBUILD_COUNT");
    read_check(MAX_WAIT, 32'(expected_wait), "MAX_WAIT");
    read_check(PENDING, {16'd0, expected_pending}, "PENDING");
    read_check(ACTIVE_BANK, {16'd0, expected_bank}, "ACTIVE_BANK");
    read_check(STATUS, {28'd0, 1'(steps % 2), 3'd0}, "STATUS");
    if (history_beats != beat_total) fail($sformatf("%0d history beats, expected %0d", history_beats, beat_total));
    if (matrix_beats != 9 * int'(expected_rebuilds)) fail($sformatf("%0d matrix beats", matrix_beats));
    if (rebuild_order != expected_order) fail("matrices left in another order than the rotating one");
    $display("INFO DEFER_COUNT %0d after %0d steps, %0d core cycles", expected_defer, steps, cycle);
    finish_bench();
  end

endmodule
