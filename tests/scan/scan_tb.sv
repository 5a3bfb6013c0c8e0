// ============================================================================
// scan_tb.sv : scan shift of the gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam real HALF_PERIOD = 25.0;
  localparam int  MAX_CYCLES  = 65536;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core;
  logic        clk_fabric;
  logic        rst_core_n;
  logic        rst_fabric_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [63:0] sv_data;
  logic        sv_valid;
  logic        sv_ready;
  logic [3:0]  sv_index;
  logic        sv_first;
  logic [63:0] sh_data;
  logic        sh_valid;
  logic        sh_ready;
  logic [3:0]  sh_index;
  logic [1:0]  sh_beat;
  logic [63:0] sm_data;
  logic        sm_valid;
  logic        sm_ready;
  logic [3:0]  sm_index;
  logic [3:0]  sm_beat;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  xfmr_engine dut (.*);

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [7:0] stimulus [MAX_CYCLES];
  string      stimulus_file;
  string      trace_file;
  int         cycles;
  int         trace;

  // The resets stay asserted through the shift, since test_mode must hold
  // the logic out of reset whatever the reset ports do.
  initial begin
    clk_core      = 1'b0;
    clk_fabric    = 1'b0;
    rst_core_n    = 1'b0;
    rst_fabric_n  = 1'b0;
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    scan_in       = '0;
    sv_data       = '0;
    sv_valid      = 1'b0;
    sv_index      = '0;
    sv_first      = 1'b0;
    sh_ready      = 1'b0;
    sm_ready      = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;

    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("trace=%s", trace_file) ||
        !$value$plusargs("cycles=%d", cycles) ||
        cycles > MAX_CYCLES) begin
      $display("ERROR scan_tb needs +stimulus, +trace and +cycles up to %0d", MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    // scan_out is sampled a quarter period before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(HALF_PERIOD / 2);
      $fdisplay(trace, "%02h %02h", scan_in, scan_out);
      #(HALF_PERIOD / 2);
      clk_core   = 1'b1;
      clk_fabric = 1'b1;
      #(HALF_PERIOD);
      clk_core   = 1'b0;
      clk_fabric = 1'b0;
    end

    $fclose(trace);
    $display("END scan_tb after %0d cycles", cycles);
    $finish;
  end

endmodule
