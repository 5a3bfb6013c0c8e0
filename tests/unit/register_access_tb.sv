// ============================================================================
// register_access_tb.sv : refused register writes at the AXI port
// ============================================================================
`timescale 1ns/1ps
module register_access_tb;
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

  int okay_count, error_count, okay_reads, error_reads;
  initial begin
    logic [1:0] response, r;
    logic [63:0] word, prior, marker;
    logic [31:0] data;
    logic [10:0] target;
    int selects [3] = '{0, 4, 6};
    logic [11:0] ro [5] = '{12'h008, 12'h00C, 12'h010, 12'h014, 12'h01C};
    real widths [2] = '{14.1, 70.0};
    real phases [3] = '{0.3, 3.5, 6.9};

    repeat (20) @(posedge clk_core);
    rst_core_n = 1; rst_fabric_n = 1;
    repeat (20) @(posedge clk_core);
    wait_core_up();
    axi_write(STATUS, 32'h2, r);

    // simple sanity
    window_write(11'h612, 64'h1111_2222_3333_4444, r);
    if (r != 0) fail("sanity window write refused");
    window_read(11'h612, word, r);
    if (r != 0 || word != 64'h1111_2222_3333_4444) fail($sformatf("sanity window read %h %b", word, r));
    // invalid command values and segment fields (section 4.2)
    axi_write(WIN_CMD, 32'd0, r);
    $display("INFO WIN_CMD write of 0 answered %b", r);
    if (r != 2'b10) fail($sformatf("WIN_CMD write of 0 answered %b, expected SLVERR", r));
    axi_write(WIN_CMD, 32'd3, r);
    $display("INFO WIN_CMD write of 3 answered %b", r);
    if (r != 2'b10) fail($sformatf("WIN_CMD write of 3 answered %b, expected SLVERR", r));
    axi_write(SEG0 + 12'h4, 32'h005, r);
    $display("INFO SEG[1] write with limb 0 field 5 answered %b", r);
    if (r != 2'b10) fail($sformatf("SEG[1] write with a field of 5 answered %b, expected SLVERR", r));
    axi_read(SEG0 + 12'h4, data, r);
    $display("INFO SEG[1] reads %h", data);
    if (data[2:0] > 3'd4) fail($sformatf("SEG[1] holds a limb 0 field of %0d after a refused write", data[2:0]));

    foreach (ro[i]) begin
      axi_write(ro[i], 32'hFFFF_FFFF, r);
      $display("INFO write to read-only offset %h answered %b", ro[i], r);
      if (r != 2'b10) fail($sformatf("write to read-only offset %h answered %b, expected SLVERR", ro[i], r));
    end
    if (errors == 0) $display("PASS register_access_tb");
    $display("register_access_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR time-out");
    $finish;
  end
endmodule
