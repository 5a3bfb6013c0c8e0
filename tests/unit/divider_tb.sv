// ============================================================================
// divider_tb.sv : pivot reciprocal values and handshake timing
// ============================================================================

module divider_tb;

  localparam int LATENCY = 17;

  logic               clk;
  logic               rst_n;
  logic               start;
  logic signed [15:0] divisor;
  logic               busy;
  logic               done;
  logic        [31:0] quotient;
  logic               negative;

  divider u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .divisor  (divisor),
    .busy     (busy),
    .done     (done),
    .quotient (quotient),
    .negative (negative)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // |q| and sign of q = trunc(2^30 / d), 2^31 - 1 for d = 0
  function automatic logic [32:0] golden(input logic signed [15:0] d);
    longint numerator;
    longint magnitude;
    numerator = 64'sd1 << 30;
    if (d == 0) return {1'b0, 32'h7FFF_FFFF};
    magnitude = numerator / longint'(d);
    if (magnitude < 0) return {1'b1, 32'(-magnitude)};
    return {1'b0, 32'(magnitude)};
  endfunction

  int errors;
  int latency_errors;

  // ==========================================================================
  // Cycle reference of the handshake
  // ==========================================================================

  // Every start begins a new division and abandons the one in progress.
  // The sixteenth iteration ends 16 edges after the start and loads the
  // result, and done marks it unless a start arrives at that same edge. The
  // result holds until the next sixteenth iteration, so it stays valid
  // through the following division.
  bit                 model_active   = 1'b0;
  int                 model_count    = 0;
  logic signed [15:0] model_divisor  = '0;
  bit                 model_done     = 1'b0;
  bit                 model_loaded   = 1'b0;
  logic        [32:0] model_result   = '0;
  int                 timing_errors  = 0;
  int                 model_loads    = 0;
  int                 restart_loads  = 0;
  int                 aborted        = 0;

  always @(posedge clk) begin
    bit load;
    if (!rst_n) begin
      model_active = 1'b0;
      model_done   = 1'b0;
    end else begin
      load       = model_active && model_count == 15;
      model_done = load && !start;
      if (load) begin
        model_result = golden(model_divisor);
        model_loaded = 1'b1;
        model_loads++;
        if (start) restart_loads++;
      end
      if (start) begin
        if (model_active && !load) aborted++;
        model_active  = 1'b1;
        model_count   = 0;
        model_divisor = divisor;
      end else if (model_active) begin
        if (model_count == 15) model_active = 1'b0;
        else model_count++;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (done !== model_done || busy !== model_active) begin
        timing_errors++;
        if (timing_errors < 10) begin
          $display("ERROR %0t: done %b busy %b, expected done %b busy %b", $realtime, done, busy, model_done,
                   model_active);
        end
      end
      if (model_loaded && {negative, quotient} !== model_result) begin
        timing_errors++;
        if (timing_errors < 10) begin
          $display("ERROR %0t: sign %0d |q|=%0d, expected sign %0d |q|=%0d (done %b busy %b)", $realtime, negative,
                   quotient, model_result[32], model_result[31:0], done, busy);
        end
      end
    end
  end

  // start for one cycle, then noise on the divisor
  task automatic divide(input logic signed [15:0] value);
    divisor = value;
    start   = 1'b1;
    @(negedge clk);
    start   = 1'b0;
    divisor = 16'($urandom);
  endtask

  function automatic logic signed [15:0] pick_divisor();
    case ($urandom_range(7, 0))
      0:       return 16'sd0;
      1:       return 16'sd1;
      2:       return -16'sd1;
      3:       return 16'sh8000;
      4:       return 16'sh7FFF;
      default: return 16'($urandom);
    endcase
  endfunction

  initial begin
    errors         = 0;
    latency_errors = 0;
    rst_n          = 1'b0;
    start          = 1'b0;
    divisor        = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int value = 0; value < 65536; value++) begin
      int cycles;
      logic        [32:0] expected;

      // the input is only valid in the start cycle
      divisor = 16'(value);
      start   = 1'b1;
      @(negedge clk);
      start   = 1'b0;
      divisor = 16'($urandom);
      expected = golden(16'(value));

      cycles = 1;
      while (!done && cycles < 40) begin
        if (!busy) latency_errors++;
        @(negedge clk);
        cycles++;
      end
      if (cycles != LATENCY) begin
        latency_errors++;
        if (latency_errors < 5) $display("ERROR d=%0d done after %0d cycles", $signed(16'(value)), cycles);
      end
      if ({negative, quotient} !== expected) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR d=%0d sign %0d |q|=%0d, expected sign %0d |q|=%0d", $signed(16'(value)), negative,
                   quotient, expected[32], expected[31:0]);
        end
      end

      // the result holds until the next start
      repeat ($urandom_range(0, 2)) begin
        @(negedge clk);
        if ({negative, quotient} !== expected || done || busy) errors++;
      end
    end

    // Restart at every edge of a division, from the first busy edge to two
    // edges after done. Offset 16 is the last busy edge and 17 the done
    // cycle, so the second division runs back to back with the first.
    for (int offset = 1; offset <= 18; offset++) begin
      for (int trial = 0; trial < 40; trial++) begin
        divide(pick_divisor());
        repeat (offset - 1) @(negedge clk);
        divide(pick_divisor());
        repeat ($urandom_range(20, 16)) @(negedge clk);
      end
    end

    // Chains of divisions, each started when the previous one ends
    for (int chain = 0; chain < 200; chain++) begin
      divide(pick_divisor());
      for (int link = 0; link < 4; link++) begin
        repeat ($urandom_range(1, 0) == 0 ? 15 : 16) @(negedge clk);
        divide(pick_divisor());
      end
      repeat (18) @(negedge clk);
    end

    // Random starts, sparse and dense
    for (int cycle = 0; cycle < 40000; cycle++) begin
      if ($urandom_range(cycle < 20000 ? 24 : 6, 0) == 0) begin
        divide(pick_divisor());
      end else begin
        @(negedge clk);
      end
    end
    repeat (20) @(negedge clk);

    $display("divider_tb: %0d results loaded, %0d at a restart, %0d divisions abandoned", model_loads, restart_loads,
             aborted);
    if (restart_loads == 0 || aborted == 0) begin
      $display("ERROR no restart at the last busy edge or earlier");
      timing_errors++;
    end

    if (errors == 0 && latency_errors == 0 && timing_errors == 0)
      $display("divider_tb: 65536 divisors, latency %0d, 1 passed, 0 failed", LATENCY);
    else
      $display("divider_tb: %0d value errors, %0d latency errors, %0d timing errors, 0 passed, 1 failed", errors,
               latency_errors, timing_errors);
    $finish;
  end

endmodule
