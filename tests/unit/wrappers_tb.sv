// ============================================================================
// wrappers_tb.sv : unit testbench for the SRAM and clock gate wrappers
// ============================================================================

`timescale 1ns/1ps

module wrappers_tb;

  localparam realtime HALF_PERIOD = 3.521ns;

  logic clk = 1'b0;

  initial begin
    forever begin
      #(HALF_PERIOD);
      clk = ~clk;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // ==========================================================================
  // SRAM wrapper
  // ==========================================================================

  logic        test_mode = 1'b0;
  logic        enable    = 1'b0;
  logic        write     = 1'b0;
  logic [7:0]  addr      = 8'd0;
  logic [63:0] wdata     = 64'd0;
  logic [63:0] rdata;
  logic        rvalid;

  sram_256x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (enable),
    .write     (write),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata),
    .rvalid    (rvalid)
  );

  // rvalid cycles seen
  int rvalid_cycle [$];
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rvalid) begin
      rvalid_cycle.push_back(cycle);
    end
  end

  // Stimulus and checks sit on falling edges, half a cycle from the clock.
  task automatic sram_write(input logic [7:0] address, input logic [63:0] data);
    enable = 1'b1;
    write  = 1'b1;
    addr   = address;
    wdata  = data;
    @(negedge clk);
    enable = 1'b0;
    write  = 1'b0;
  endtask

  // A read presented in cycle t must show rvalid in cycle t+2 only.
  task automatic sram_read_check(input logic [7:0] address, input logic [63:0] expected);
    enable = 1'b1;
    write  = 1'b0;
    addr   = address;
    @(negedge clk);
    enable = 1'b0;
    if (rvalid) begin
      fail("rvalid in cycle t+1");
    end
    @(negedge clk);
    if (!rvalid) begin
      fail("rvalid missing in cycle t+2");
    end
    if (rdata !== expected) begin
      fail($sformatf("read of word %0d returned %h, expected %h", address, rdata, expected));
    end
    @(negedge clk);
    if (rvalid) begin
      fail("rvalid longer than one cycle");
    end
    if (rdata !== expected) begin
      fail("read register did not hold its word");
    end
  endtask

  // ==========================================================================
  // Clock gate wrapper
  // ==========================================================================

  logic gate_enable  = 1'b0;
  logic gate_test_en = 1'b0;
  logic gclk;
  int   gclk_edges   = 0;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (gate_test_en),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    gclk_edges <= gclk_edges + 1;
  end

  // gclk must never rise except on a rising edge of clk
  always @(gclk) begin
    if (gclk && !clk) begin
      fail("gclk high while clk is low");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [63:0] pattern [4];
    int          edges_before;

    pattern[0] = 64'h0123_4567_89AB_CDEF;
    pattern[1] = 64'hFEDC_BA98_7654_3210;
    pattern[2] = 64'hFFFF_FFFF_FFFF_FFFF;
    pattern[3] = 64'h0000_0000_0000_0001;

    repeat (3) @(negedge clk);

    // whole-word writes and reads
    for (int i = 0; i < 4; i++) begin
      sram_write(8'(i * 63), pattern[i]);
    end
    for (int i = 0; i < 4; i++) begin
      sram_read_check(8'(i * 63), pattern[i]);
    end

    // a write does not disturb the read register
    sram_write(8'd10, 64'h5555_AAAA_5555_AAAA);
    repeat (2) @(negedge clk);
    if (rdata !== pattern[3]) begin
      fail("write changed the read register");
    end
    sram_read_check(8'd10, 64'h5555_AAAA_5555_AAAA);

    // back-to-back reads
    enable = 1'b1;
    write  = 1'b0;
    addr   = 8'd0;
    @(negedge clk);
    addr   = 8'd63;
    @(negedge clk);
    enable = 1'b0;
    if (!rvalid || rdata !== pattern[0]) begin
      fail("first of two reads");
    end
    @(negedge clk);
    if (!rvalid || rdata !== pattern[1]) begin
      fail("second of two reads");
    end

    // test mode holds the macro disabled
    test_mode = 1'b1;
    @(negedge clk);
    sram_write(8'd0, 64'hDEAD_BEEF_DEAD_BEEF);
    enable = 1'b1;
    write  = 1'b0;
    addr   = 8'd0;
    @(negedge clk);
    enable = 1'b0;
    repeat (3) @(negedge clk);
    if (rvalid_cycle.size() != 7) begin
      fail($sformatf("rvalid pulses %0d, expected 7 (none in test mode)", rvalid_cycle.size()));
    end
    test_mode = 1'b0;
    @(negedge clk);
    sram_read_check(8'd0, pattern[0]);
    if (u_sram.u_macro.access_in_bist != 0) begin
      fail("macro left functional mode");
    end

    // clock gate: off, on, enable changed while clk is high, test enable
    @(negedge clk);
    edges_before = gclk_edges;
    repeat (4) @(posedge clk);
    if (gclk_edges != edges_before) begin
      fail("gated clock ran while disabled");
    end
    @(negedge clk);
    gate_enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    if (gclk_edges != edges_before + 4) begin
      fail($sformatf("gated clock gave %0d edges, expected 4", gclk_edges - edges_before));
    end
    @(posedge clk);
    #1;
    gate_enable = 1'b0;
    #1;
    if (!gclk) begin
      fail("enable change in the high phase cut the pulse");
    end
    edges_before = gclk_edges;
    repeat (3) @(posedge clk);
    #1;
    if (gclk_edges != edges_before) begin
      fail("gated clock ran after enable fell");
    end
    @(negedge clk);
    gate_test_en = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    if (gclk_edges != edges_before + 3) begin
      fail("test enable did not open the gate");
    end

    if (errors == 0) begin
      $display("PASS wrappers_tb");
    end else begin
      $display("FAIL wrappers_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
