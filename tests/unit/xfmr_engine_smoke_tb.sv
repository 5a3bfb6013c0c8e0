// ============================================================================
// xfmr_engine_smoke_tb.sv : integration smoke test of the engine top
// ============================================================================

`timescale 1ns/1ps

module xfmr_engine_smoke_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam realtime CORE_HALF_PERIOD = 3.521ns;
  localparam int      MAX_LINES        = 8192;

  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;

  // Both clocks change in one process, so every clk_fabric rising edge
  // falls on a clk_core rising edge.
  initial begin
    forever begin
      #(CORE_HALF_PERIOD);
      clk_core   = 1'b1;
      clk_fabric = ~clk_fabric;
      #(CORE_HALF_PERIOD);
      clk_core   = 1'b0;
    end
  end

  // ==========================================================================
  // Device
  // ==========================================================================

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
  logic [7:0]  scan_out;

  xfmr_engine u_dut (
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
  // Case files
  // ==========================================================================

  logic [31:0] meta      [64];
  logic [79:0] mem_lines [MAX_LINES];
  logic [63:0] volt      [MAX_LINES];
  logic [63:0] hist      [MAX_LINES];
  logic [67:0] mat       [MAX_LINES];
  logic [79:0] state     [MAX_LINES];

  string case_name;
  string folder;
  int    backpressure;
  int    gaps;
  int    seed;
  int    bad_beat;
  int    reset_beat;
  real   reset_ns;
  real   reset_phase_ns;
  bit    quiet_done;
  int    errors;
  int    steps;
  int    last;
  int    volt_count;
  int    hist_count;
  int    mat_count;

  task automatic error(input string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  // ==========================================================================
  // AXI master
  // ==========================================================================

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(posedge clk_fabric);
    s_axi_awaddr  <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hF;
    s_axi_wvalid  <= 1'b1;
    s_axi_bready  <= 1'b1;
    do @(posedge clk_fabric); while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    while (!s_axi_bvalid) @(posedge clk_fabric);
    response = s_axi_bresp;
    @(posedge clk_fabric);
    s_axi_bready  <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge clk_fabric);
    s_axi_araddr  <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready  <= 1'b1;
    do @(posedge clk_fabric); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    while (!s_axi_rvalid) @(posedge clk_fabric);
    data     = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge clk_fabric);
    s_axi_rready  <= 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response != 2'b00) begin
      error($sformatf("write 0x%03x = 0x%08x answered %0d", address, data, response));
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != 2'b00) begin
      error($sformatf("read 0x%03x answered %0d", address, response));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_ok(address, value);
    if (value !== expected) begin
      error($sformatf("%s = 0x%08x, expected 0x%08x", name, value, expected));
    end
  endtask

  // ==========================================================================
  // Voltage source
  // ==========================================================================

  int  volt_sent;
  int  cycle;
  bit  source_on;
  int  first_beat_cycle [MAX_LINES];
  int  step_start_cycle [MAX_LINES];

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  assign sv_data  = volt[volt_sent];
  assign sv_index = 4'((volt_sent / 3) % (last + 1)) ^ 4'(volt_sent == bad_beat);
  assign sv_first = sv_index == 4'd0;

  always @(posedge clk_core) begin
    if (sv_valid && sv_ready) begin
      if (volt_sent % 3 == 0) begin
        first_beat_cycle[volt_sent / 3] = cycle;
      end
      if (volt_sent % (3 * (last + 1)) == 0) begin
        step_start_cycle[volt_sent / (3 * (last + 1))] = cycle;
      end
      volt_sent <= volt_sent + 1;
      if (volt_sent + 1 < volt_count && (gaps == 0 || $urandom_range(99) >= gaps)) begin
        sv_valid <= 1'b1;
      end else begin
        sv_valid <= 1'b0;
      end
    end else if (!sv_valid && source_on && volt_sent < volt_count) begin
      sv_valid <= gaps == 0 || $urandom_range(99) >= gaps;
    end
  end

  // ==========================================================================
  // History and matrix sinks
  // ==========================================================================

  int hist_seen;
  int mat_seen;
  int last_hist_cycle;
  int worst_latency;
  int worst_step;
  int worst_rebuild;

  always @(posedge clk_core) begin
    sh_ready <= backpressure == 0 || $urandom_range(99) >= backpressure;
    sm_ready <= backpressure == 0 || $urandom_range(99) >= backpressure;
  end

  always @(posedge clk_core) begin
    if (sh_valid && sh_ready) begin
      if (hist_seen >= hist_count) begin
        error($sformatf("history beat %0d beyond the case", hist_seen));
      end else begin
        if (sh_data !== hist[hist_seen]) begin
          error($sformatf("history beat %0d = %016x, expected %016x", hist_seen, sh_data, hist[hist_seen]));
        end
        if (sh_beat !== 2'(hist_seen % 3) || sh_index !== 4'((hist_seen / 3) % (last + 1))) begin
          error($sformatf("history beat %0d sideband %0d/%0d", hist_seen, sh_index, sh_beat));
        end
      end
      if (hist_seen % 3 == 2) begin
        if (cycle - first_beat_cycle[hist_seen / 3] > worst_latency) begin
          worst_latency = cycle - first_beat_cycle[hist_seen / 3];
        end
        if ((hist_seen + 1) % (3 * (last + 1)) == 0) begin
          last_hist_cycle = cycle;
        end
      end
      hist_seen <= hist_seen + 1;
    end
  end

  always @(posedge clk_core) begin
    if (sm_valid && sm_ready) begin
      if (mat_seen >= mat_count) begin
        error($sformatf("matrix beat %0d beyond the case", mat_seen));
      end else if ({sm_index, sm_data} !== mat[mat_seen] || sm_beat !== 4'(mat_seen % 9)) begin
        error($sformatf("matrix beat %0d = %x/%0d, expected %x", mat_seen, {sm_index, sm_data}, sm_beat, mat[mat_seen]));
      end
      if (mat_seen % 9 == 8 && cycle - last_hist_cycle > worst_rebuild) begin
        worst_rebuild = cycle - last_hist_cycle;
      end
      mat_seen <= mat_seen + 1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic load_case();
    logic [79:0] line;
    logic [31:0] value;
    write_ok(12'h004, 32'h2);
    for (int index = 0; index < meta[0]; index++) begin
      line = mem_lines[index];
      write_ok(12'h020, 32'(line[74:64]));
      write_ok(12'h024, line[31:0]);
      write_ok(12'h028, line[63:32]);
      write_ok(12'h02C, 32'd1);
    end
    write_ok(12'h018, meta[5]);
    for (int index = 0; index < 16; index++) begin
      write_ok(12'h040 + 12'(4 * index), meta[6 + index]);
    end

    // window read back of one loaded word
    line = mem_lines[0];
    write_ok(12'h020, 32'(line[74:64]));
    write_ok(12'h02C, 32'd2);
    read_ok(12'h024, value);
    if (value !== line[31:0]) error($sformatf("window read back 0x%08x, expected 0x%08x", value, line[31:0]));
  endtask

  // Link handshake outputs stay low from the third core edge after the
  // reset falls until the second edge after it rises, the earliest edge at
  // which a synchronizer can release the logic
  task automatic check_link_quiet();
    int high_edges;
    high_edges = 0;
    repeat (3) @(posedge clk_core);
    forever begin
      #1;
      if (sv_ready !== 1'b0 || sh_valid !== 1'b0 || sm_valid !== 1'b0) begin
        error($sformatf("link handshake open during a core reset of %0.1f ns (sv_ready %b sh_valid %b sm_valid %b)",
                        reset_ns, sv_ready, sh_valid, sm_valid));
      end
      if (high_edges == 2) break;
      @(posedge clk_core);
      if (rst_core_n) high_edges++;
    end
    quiet_done = 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    logic [79:0] line;
    logic [1:0]  response;

    sv_valid      = 1'b0;
    sh_ready      = 1'b1;
    sm_ready      = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_araddr  = '0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    errors        = 0;
    volt_sent     = 0;
    hist_seen     = 0;
    mat_seen      = 0;
    cycle         = 0;
    source_on     = 1'b0;
    worst_latency = 0;
    worst_step    = 0;
    worst_rebuild = 0;

    if (!$value$plusargs("case=%s", case_name)) case_name = "smoke";
    if (!$value$plusargs("backpressure=%d", backpressure)) backpressure = 0;
    if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("bad_beat=%d", bad_beat)) bad_beat = -1;
    if (!$value$plusargs("reset_beat=%d", reset_beat)) reset_beat = -1;
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 0.0;
    if (!$value$plusargs("reset_phase_ns=%f", reset_phase_ns)) reset_phase_ns = 0.0;
    if (!$value$plusargs("folder=%s", folder)) folder = {"tests/cases/", case_name, "/"};

    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "mem.hex"}, mem_lines);
    $readmemh({folder, "volt.hex"}, volt);
    $readmemh({folder, "hist.hex"}, hist);
    $readmemh({folder, "mat.hex"}, mat);
    $readmemh({folder, "state.hex"}, state);
    if (meta[0] === 'x) begin
      $display("ERROR case %s not found", case_name);
      $finish;
    end
    steps      = meta[1];
    last       = meta[2];
    volt_count = meta[3];
    hist_count = meta[3];
    mat_count  = 9 * meta[4];
    $display("case %s: %0d steps, %0d transformers, %0d rebuilds, backpressure %0d%%, gaps %0d%%",
             case_name, steps, last + 1, meta[4], backpressure, gaps);

    // reset
    repeat (10) @(posedge clk_core);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (40) @(posedge clk_core);

    // Core reset in mid-traffic: the links close within three cycles, the
    // engine stops with CORE_RESET set, and the case then runs from a reload.
    if (reset_beat >= 0) begin
      load_case();
      write_ok(12'h000, 32'h1 | (32'(last) << 16));
      source_on = 1'b1;
      wait (volt_sent == reset_beat);
      quiet_done = 1'b0;
      if (reset_ns > 0.0) begin
        @(posedge clk_core);
        #(reset_phase_ns * 1ns);
        rst_core_n = 1'b0;
        fork
          begin
            #(reset_ns * 1ns);
            rst_core_n = 1'b1;
          end
          check_link_quiet();
        join_none
      end else begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
      end
      repeat (3) @(posedge clk_core);
      #1;
      if (sv_ready !== 1'b0 || sh_valid !== 1'b0 || sm_valid !== 1'b0) begin
        error("link handshake not closed three cycles into the core reset");
      end
      source_on = 1'b0;
      sv_valid  = 1'b0;
      write_ok(12'h000, 32'(last) << 16);
      if (reset_ns > 0.0) begin
        wait (quiet_done);
      end else begin
        repeat (5) @(posedge clk_core);
        rst_core_n = 1'b1;
      end
      repeat (40) @(posedge clk_core);
      read_ok(12'h004, value);
      if (value[1:0] !== 2'b10) error($sformatf("STATUS after core reset 0x%08x", value));
      read_ok(12'h008, value);
      if (value !== 0) error("STEP_COUNT not cleared by the core reset");
      volt_sent = 0;
      hist_seen = 0;
      mat_seen  = 0;
      worst_latency = 0;
      worst_rebuild = 0;
    end

    load_case();

    // run
    write_ok(12'h000, 32'h1 | (32'(last) << 16));
    source_on = 1'b1;
    wait (volt_sent > (steps - 1) * 3 * (last + 1));
    axi_write(12'h018, 32'hFFFF, response);
    if (response != 2'b10) error("ACTIVE_BANK write while enabled not refused");
    write_ok(12'h000, 32'(last) << 16);
    axi_write(12'h040, 32'h1FF, response);
    if (response != 2'b10) error("SEG write while busy not refused");
    fork
      begin
        wait (hist_seen == hist_count && mat_seen == mat_count);
        do read_ok(12'h004, value); while (value[0]);
      end
      begin
        repeat (200 * (steps + 2) * 355) @(posedge clk_core);
        error("time-out");
      end
    join_any
    disable fork;

    // figures
    for (int step = 1; step < steps; step++) begin
      if (step_start_cycle[step] - step_start_cycle[step - 1] > worst_step) begin
        worst_step = step_start_cycle[step] - step_start_cycle[step - 1];
      end
    end
    $display("FIGURE hist_latency_cycles %0d", worst_latency);
    $display("FIGURE step_cycles %0d", worst_step);
    $display("FIGURE rebuild_cycles %0d", worst_rebuild);

    // registers
    check_register(12'h008, meta[22], "STEP_COUNT");
    check_register(12'h00C, meta[23], "REBUILD_COUNT");
    check_register(12'h010, meta[24], "DEFER_COUNT");
    check_register(12'h014, meta[25], "MAX_WAIT");
    check_register(12'h018, meta[26], "ACTIVE_BANK");
    check_register(12'h01C, meta[27], "PENDING");
    for (int index = 0; index < 16; index++) begin
      check_register(12'h040 + 12'(4 * index), meta[28 + index], $sformatf("SEG[%0d]", index));
    end
    read_ok(12'h004, value);
    if (value[2] != (bad_beat >= 0)) error($sformatf("STATUS.SEQ_ERR = %0d", value[2]));
    if (value[2]) begin
      write_ok(12'h004, 32'h4);
      read_ok(12'h004, value);
      if (value[2]) error("STATUS.SEQ_ERR not cleared");
    end

    // final state through the window
    for (int index = 0; index < meta[44]; index++) begin
      logic [31:0] high;
      line = state[index];
      write_ok(12'h020, 32'(line[74:64]));
      write_ok(12'h02C, 32'd2);
      read_ok(12'h024, value);
      read_ok(12'h028, high);
      if ({high, value} !== line[63:0]) begin
        error($sformatf("state %0d word %0d = %016x, expected %016x", line[74:72], line[71:64], {high, value}, line[63:0]));
      end
    end

    if (errors == 0) begin
      $display("PASS xfmr_engine_smoke_tb %s", case_name);
    end else begin
      $display("FAIL xfmr_engine_smoke_tb %s: %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
