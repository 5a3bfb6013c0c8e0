// ============================================================================
// xstate_tb.sv : four-state reset check of the engine
// ============================================================================

`timescale 1ns/1ps

module xstate_tb;

  localparam real CORE_HALF    = 3.521;
  localparam int  RESET_CYCLES = 16;
  localparam int  RUN_CYCLES   = 100;
  localparam int  CLOSE_EDGES  = 3;
  localparam int  CONTROLS     = 8;
  localparam int  DATA         = 10;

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
  // Clocks
  // ==========================================================================

  // Both clocks come from one process, so their rising edges fall in the
  // same time step, as they do behind the clock divider.
  initial begin
    clk_core   = 1'b0;
    clk_fabric = 1'b0;
    forever begin
      #(CORE_HALF);
      clk_core = ~clk_core;
      if (clk_core) begin
        clk_fabric = ~clk_fabric;
      end
    end
  end

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  initial begin
    rst_core_n    = 1'b0;
    rst_fabric_n  = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    sv_data       = '0;
    sv_valid      = 1'b0;
    sv_index      = '0;
    sv_first      = 1'b0;
    sh_ready      = 1'b1;
    sm_ready      = 1'b1;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
  end

  // ==========================================================================
  // Observed outputs
  // ==========================================================================

  logic [CONTROLS-1:0] control;
  logic [CONTROLS-1:0] control_on_fabric;
  logic [DATA-1:0]     data_unknown;

  assign control = {s_axi_rvalid,  s_axi_arready, s_axi_bvalid, s_axi_wready,
                    s_axi_awready, sm_valid,      sh_valid,     sv_ready};

  assign control_on_fabric = 8'b1111_1000;

  assign data_unknown = {$isunknown(scan_out),     $isunknown(s_axi_rresp),
                         $isunknown(s_axi_rdata),  $isunknown(s_axi_bresp),
                         $isunknown(sm_beat),      $isunknown(sm_index),
                         $isunknown(sm_data),      $isunknown(sh_beat),
                         $isunknown(sh_index),     $isunknown(sh_data)};

  function automatic string control_name(int index);
    case (index)
      0:       return "sv_ready";
      1:       return "sh_valid";
      2:       return "sm_valid";
      3:       return "s_axi_awready";
      4:       return "s_axi_wready";
      5:       return "s_axi_bvalid";
      6:       return "s_axi_arready";
      default: return "s_axi_rvalid";
    endcase
  endfunction

  function automatic string data_name(int index);
    case (index)
      0:       return "sh_data";
      1:       return "sh_index";
      2:       return "sh_beat";
      3:       return "sm_data";
      4:       return "sm_index";
      5:       return "sm_beat";
      6:       return "s_axi_bresp";
      7:       return "s_axi_rdata";
      8:       return "s_axi_rresp";
      default: return "scan_out";
    endcase
  endfunction

  // ==========================================================================
  // Sampling
  // ==========================================================================

  int  core_edges;
  int  fabric_edges;
  bit  released;
  bit  finished;
  int  reset_samples    [CONTROLS];
  int  reset_misses     [CONTROLS];
  real reset_first_miss [CONTROLS];
  int  run_samples      [CONTROLS];
  int  run_misses       [CONTROLS];
  real run_first_miss   [CONTROLS];
  int  data_x_samples   [DATA];

  initial begin
    core_edges   = 0;
    fabric_edges = 0;
    released     = 1'b0;
    finished     = 1'b0;
    for (int index = 0; index < CONTROLS; index++) begin
      reset_samples[index] = 0;
      reset_misses[index]  = 0;
      run_samples[index]   = 0;
      run_misses[index]    = 0;
    end
    for (int index = 0; index < DATA; index++) begin
      data_x_samples[index] = 0;
    end
  end

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge clk_fabric) begin
    fabric_edges <= fabric_edges + 1;
  end

  // Outputs are sampled in the middle of each core cycle. In reset a control
  // must be low from its own clock's third edge on, after the release it
  // must be known.
  always @(negedge clk_core) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if (!released) begin
        if ((control_on_fabric[index] ? fabric_edges : core_edges) >= CLOSE_EDGES) begin
          reset_samples[index]++;
          if (control[index] !== 1'b0) begin
            if (reset_misses[index] == 0) begin
              reset_first_miss[index] = $realtime;
            end
            reset_misses[index]++;
          end
        end
      end else if (!finished) begin
        run_samples[index]++;
        if ($isunknown(control[index])) begin
          if (run_misses[index] == 0) begin
            run_first_miss[index] = $realtime;
          end
          run_misses[index]++;
        end
      end
    end

    if (released && !finished) begin
      for (int index = 0; index < DATA; index++) begin
        if (data_unknown[index]) begin
          data_x_samples[index]++;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence and verdicts
  // ==========================================================================

  initial begin
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    released     = 1'b1;
    $display("INFO resets released at %0.3f ns after %0d core and %0d fabric edges",
             $realtime, core_edges, fabric_edges);

    repeat (RUN_CYCLES) @(negedge clk_core);
    finished = 1'b1;

    for (int index = 0; index < CONTROLS; index++) begin
      if (reset_samples[index] == 0) begin
        $display("FAIL %s low in reset: never sampled", control_name(index));
      end else if (reset_misses[index] != 0) begin
        $display("FAIL %s low in reset: %0d of %0d samples not 0, first at %0.3f ns",
                 control_name(index), reset_misses[index], reset_samples[index],
                 reset_first_miss[index]);
      end else begin
        $display("PASS %s low in reset: %0d samples", control_name(index), reset_samples[index]);
      end
    end

    for (int index = 0; index < CONTROLS; index++) begin
      if (run_samples[index] == 0) begin
        $display("FAIL %s known after reset: never sampled", control_name(index));
      end else if (run_misses[index] != 0) begin
        $display("FAIL %s known after reset: %0d of %0d samples X or Z, first at %0.3f ns",
                 control_name(index), run_misses[index], run_samples[index],
                 run_first_miss[index]);
      end else begin
        $display("PASS %s known after reset: %0d samples", control_name(index), run_samples[index]);
      end
    end

    for (int index = 0; index < DATA; index++) begin
      if (data_x_samples[index] != 0) begin
        $display("INFO %s has X or Z in %0d of %0d samples after reset, %s at the end",
                 data_name(index), data_x_samples[index], run_samples[0],
                 data_unknown[index] ? "still unknown" : "known");
      end else begin
        $display("INFO %s known after reset", data_name(index));
      end
    end

    $display("END xstate_tb at %0.3f ns", $realtime);
    $finish;
  end

endmodule
