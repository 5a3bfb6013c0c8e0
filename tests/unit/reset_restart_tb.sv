// ============================================================================
// reset_restart_tb.sv : engine stays disabled after a short core reset
// ============================================================================
`timescale 1ns/1ps
module reset_restart_tb;
  localparam real CORE_NS = 7.042;
  localparam logic [11:0] STATUS = 12'h004, WIN_ADDR = 12'h020, WIN_LO = 12'h024, WIN_HI = 12'h028, WIN_CMD = 12'h02C;
  localparam logic [11:0] CTRL = 12'h000, SEG0 = 12'h040;

  logic clk_core = 0, clk_fabric = 0;
  logic rst_core_n = 0, rst_fabric_n = 0;
  logic [11:0] awaddr = 0, araddr = 0;
  logic awvalid = 0, wvalid = 0, bready = 0, arvalid = 0, rready = 0;
  logic [31:0] wdata = 0;
  logic [3:0] wstrb = 4'hF;
  wire awready, wready, bvalid, arready, rvalid;
  wire [1:0] bresp, rresp;
  wire [31:0] rdata;
  wire sv_ready, sh_valid, sm_valid;
  wire [63:0] sh_data, sm_data;
  wire [3:0] sh_index, sm_index, sm_beat;
  wire [1:0] sh_beat;
  wire [7:0] scan_out;

  xfmr_engine dut (
    .clk_core(clk_core), .clk_fabric(clk_fabric), .rst_core_n(rst_core_n), .rst_fabric_n(rst_fabric_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .sv_data(64'd0), .sv_valid(1'b0), .sv_ready(sv_ready), .sv_index(4'd0), .sv_first(1'b0),
    .sh_data(sh_data), .sh_valid(sh_valid), .sh_ready(1'b1), .sh_index(sh_index), .sh_beat(sh_beat),
    .sm_data(sm_data), .sm_valid(sm_valid), .sm_ready(1'b1), .sm_index(sm_index), .sm_beat(sm_beat),
    .s_axi_awaddr(awaddr), .s_axi_awvalid(awvalid), .s_axi_awready(awready), .s_axi_wdata(wdata), .s_axi_wstrb(wstrb),
    .s_axi_wvalid(wvalid), .s_axi_wready(wready), .s_axi_bresp(bresp), .s_axi_bvalid(bvalid), .s_axi_bready(bready),
    .s_axi_araddr(araddr), .s_axi_arvalid(arvalid), .s_axi_arready(arready), .s_axi_rdata(rdata), .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid), .s_axi_rready(rready));

  // fabric clock is the core clock divided by two, rising edges aligned
  // both clocks change in one process, no delta between their rising edges
  initial begin
    forever begin
      #(CORE_NS / 2);
      clk_core   = 1'b1;
      clk_fabric = ~clk_fabric;
      #(CORE_NS / 2);
      clk_core   = 1'b0;
    end
  end

  int errors = 0;
  task automatic fail(string text);
    errors++;
    if (errors < 40) $display("ERROR %s", text);
  endtask

  // AXI master, driven just after a fabric edge
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(posedge clk_fabric); #1;
    awaddr = address; wdata = data; awvalid = 1; wvalid = 1; bready = 1;
    fork
      begin : aw
        do @(posedge clk_fabric); while (!(awready && wready));
        #1; awvalid = 0; wvalid = 0;
      end
    join
    do @(posedge clk_fabric); while (!bvalid);
    response = bresp;
    #1; bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge clk_fabric); #1;
    araddr = address; arvalid = 1; rready = 1;
    do @(posedge clk_fabric); while (!arready);
    #1; arvalid = 0;
    do @(posedge clk_fabric); while (!rvalid);
    data = rdata; response = rresp;
    #1; rready = 0;
  endtask

  task automatic wait_core_up();
    logic [31:0] data;
    logic [1:0] response;
    int tries = 0;
    do begin
      axi_read(STATUS, data, response);
      tries++;
    end while (response != 2'b00 && tries < 100);
    if (response != 2'b00) fail("core never came back");
  endtask

  task automatic window_read(input logic [10:0] select_address, output logic [63:0] word, output logic [1:0] response);
    logic [31:0] data;
    logic [1:0] r;
    axi_write(WIN_ADDR, 32'(select_address), r);
    axi_write(WIN_CMD, 32'd2, response);
    axi_read(WIN_LO, data, r); word[31:0] = data;
    axi_read(WIN_HI, data, r); word[63:32] = data;
  endtask

  task automatic window_write(input logic [10:0] select_address, input logic [63:0] word, output logic [1:0] response);
    logic [1:0] r;
    axi_write(WIN_ADDR, 32'(select_address), r);
    axi_write(WIN_LO, word[31:0], r);
    axi_write(WIN_HI, word[63:32], r);
    axi_write(WIN_CMD, 32'd1, response);
  endtask

  // reset pulse, launched a number of core cycles after a trigger, at a phase
  real pulse_ns;
  real phase_ns;
  int  delay_cycles;
  event fire;
  always @(fire) begin
    repeat (delay_cycles) @(posedge clk_core);
    #(phase_ns);
    rst_core_n = 0;
    #(pulse_ns);
    rst_core_n = 1;
  end


  int restarts, sv_rises, trials, ignored = 0, guard_last;
  initial begin
    logic [1:0] r;
    logic [31:0] data;
    restarts = 0; sv_rises = 0; trials = 0;
    repeat (20) @(posedge clk_core);
    rst_core_n = 1; rst_fabric_n = 1;
    repeat (20) @(posedge clk_core);
    wait_core_up();
    for (int offset = 0; offset < 2; offset++) for (int p = 0; p < 10; p++) for (int w = 0; w < 3; w++) begin
      real width;
      width = (w == 0) ? 3.0 : (w == 1) ? 7.0 : 10.5;
      axi_write(STATUS, 32'h2, r);
      axi_write(CTRL, 32'h1, r);
      repeat (20) @(posedge clk_core);
      if (!dut.u_sequencer.busy) fail("engine did not start");
      // pulse at a core edge of either fabric parity
      @(posedge clk_fabric);
      repeat (offset) @(posedge clk_core);
      #(0.2 + p * 0.68);
      rst_core_n = 0;
      #(width);
      rst_core_n = 1;
      trials++;
      // the engine must stay stopped while CORE_RESET is set
      fork
        begin
          bit seen_busy, seen_ready;
          int guard;
          seen_busy = 0; seen_ready = 0;
          guard = 0;
          while (dut.u_sequencer.rst_n !== 1'b0 && guard < 10) begin @(posedge clk_core); guard++; end
          guard_last = guard;
          if (guard == 10) ignored++;
          while (dut.u_sequencer.rst_n !== 1'b1) @(posedge clk_core);
          repeat (60) begin
            @(posedge clk_core);
            if (dut.u_sequencer.rst_n === 1'b1 && dut.u_sequencer.busy === 1'b1 && dut.u_sequencer.mode !== 0) seen_busy = 1;
            if (sv_ready === 1'b1) seen_ready = 1;
          end
          if (seen_busy && guard_last != 10) begin
            restarts++;
            fail($sformatf("offset %0d phase %0.2f width %0.1f: engine restarted after a core reset with CORE_RESET set", offset, 0.2 + p * 0.68, width));
          end
          if (seen_ready && guard_last != 10) sv_rises++;
        end
      join
      axi_write(CTRL, 32'h0, r);
      wait_core_up();
      axi_read(STATUS, data, r);
      if (!data[1] && guard_last != 10) fail($sformatf("offset %0d phase %0.2f: CORE_RESET not set after the pulse", offset, 0.2 + p * 0.68));
      repeat (10) @(posedge clk_core);
    end
    $display("restart: %0d ignored", ignored);
    $display("restart: %0d pulses, %0d restarts, %0d with sv_ready raised, %0d errors", trials, restarts, sv_rises, errors);
    if (errors == 0) $display("PASS reset_restart_tb");
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR time-out");
    $finish;
  end
endmodule
