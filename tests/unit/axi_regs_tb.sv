// ============================================================================
// axi_regs_tb.sv : unit testbench for the AXI register slave
// ============================================================================

`timescale 1ns/1ps

module axi_regs_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam realtime CORE_HALF_PERIOD = 3.521ns;

  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;

  // Both clocks change in one process, so every clk_fabric rising edge falls
  // on a clk_core rising edge with no delta between them.
  initial begin
    forever begin
      #(CORE_HALF_PERIOD);
      clk_core   = 1'b1;
      clk_fabric = ~clk_fabric;
      #(CORE_HALF_PERIOD);
      clk_core   = 1'b0;
    end
  end

  logic core_close_n;
  logic core_rst_n;
  logic fabric_close_n;
  logic fabric_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .close_n   (core_close_n),
    .rst_n     (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (1'b0),
    .close_n   (fabric_close_n),
    .rst_n     (fabric_rst_n)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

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

  logic        cfg_enable;
  logic [3:0]  cfg_last;
  logic        core_reset_flag;
  logic        fabric_down;

  logic        creg_req;
  logic        creg_write;
  logic [11:0] creg_addr;
  logic [31:0] creg_wdata;
  logic [10:0] creg_win_addr;
  logic [63:0] creg_win_wdata;
  logic        creg_ack       = 1'b0;
  logic        creg_err       = 1'b0;
  logic [31:0] creg_rdata     = '0;
  logic [63:0] creg_win_rdata = '0;

  axi_regs dut (
    .clk_fabric      (clk_fabric),
    .clk_core        (clk_core),
    .fabric_rst_n    (fabric_rst_n),
    .fabric_close_n  (fabric_close_n),
    .core_rst_n      (core_rst_n),
    .core_close_n    (core_close_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .cfg_enable      (cfg_enable),
    .cfg_last        (cfg_last),
    .core_reset_flag (core_reset_flag),
    .fabric_down     (fabric_down),
    .creg_req        (creg_req),
    .creg_write      (creg_write),
    .creg_addr       (creg_addr),
    .creg_wdata      (creg_wdata),
    .creg_win_addr   (creg_win_addr),
    .creg_win_wdata  (creg_win_wdata),
    .creg_ack        (creg_ack),
    .creg_err        (creg_err),
    .creg_rdata      (creg_rdata),
    .creg_win_rdata  (creg_win_rdata)
  );

  // ==========================================================================
  // Error count
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
    if (errors > 20) begin
      $display("FAIL axi_regs_tb: too many errors");
      $finish;
    end
  endtask

  // ==========================================================================
  // Register addresses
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

  function automatic bit guarded(input logic [11:0] address);
    return address[11:2] == ACTIVE_BANK[11:2]
        || address[11:2] == WIN_CMD[11:2]
        || (address[11:2] >= SEG_BASE[11:2] && address[11:2] <= 10'h01F);
  endfunction

  // ==========================================================================
  // Core register file model
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [10:0] win_address;
    logic [63:0] win_wdata;
    bit          error;
  } served_t;

  served_t     served [$];

  int unsigned latency_min = 1;
  int unsigned latency_max = 3;
  bit          file_busy   = 1'b0;
  bit          raise_seq_err;
  bit          preload;
  logic [31:0] preload_value [6];

  logic        seq_err;
  logic [15:0] active_bank;
  logic [8:0]  seg [16];
  logic [31:0] step_count;
  logic [31:0] rebuild_count;
  logic [31:0] defer_count;
  logic [4:0]  max_wait;
  logic [15:0] pending_bits;

  bit          serving;
  int unsigned countdown;
  bit          serve_write;
  logic [11:0] serve_address;
  logic [31:0] serve_wdata;
  logic [10:0] serve_win_address;
  logic [63:0] serve_win_wdata;
  bit          serve_window_read;
  bit          memory_word_seen;
  bit          file_error;

  logic        memory_enable  = 1'b0;
  logic        memory_write   = 1'b0;
  logic [7:0]  memory_address = '0;
  logic [63:0] memory_wdata   = '0;
  logic [63:0] memory_rdata;
  logic        memory_rvalid;

  sram_256x64 u_window_memory (
    .clk       (clk_core),
    .test_mode (1'b0),
    .enable    (memory_enable),
    .write     (memory_write),
    .addr      (memory_address),
    .wdata     (memory_wdata),
    .rdata     (memory_rdata),
    .rvalid    (memory_rvalid)
  );

  function automatic logic [31:0] file_read(input logic [11:0] address);
    case (address)
      STATUS:        return {28'd0, 1'b0, seq_err, 1'b0, file_busy};
      STEP_COUNT:    return step_count;
      REBUILD_COUNT: return rebuild_count;
      DEFER_COUNT:   return defer_count;
      MAX_WAIT:      return {27'd0, max_wait};
      ACTIVE_BANK:   return {16'd0, active_bank};
      PENDING:       return {16'd0, pending_bits};
      default: begin
        if (address >= SEG_BASE && address < SEG_BASE + 12'h040) begin
          return {23'd0, seg[address[5:2]]};
        end
        return 32'd0;
      end
    endcase
  endfunction

  // The model follows the contract of the core register bus: one request at
  // a time, fields stable until the acknowledge, effect at the acknowledge,
  // and nothing acknowledged once its own reset is seen.
  always @(posedge clk_core) begin
    creg_ack      <= 1'b0;
    creg_err      <= 1'b0;
    memory_enable <= 1'b0;
    memory_write  <= 1'b0;

    if (!core_rst_n) begin
      serving       <= 1'b0;
      seq_err       <= 1'b0;
      active_bank   <= '0;
      step_count    <= '0;
      rebuild_count <= '0;
      defer_count   <= '0;
      max_wait      <= '0;
      pending_bits  <= '0;
      for (int t = 0; t < 16; t++) begin
        seg[t] <= '0;
      end
    end else begin
      if (raise_seq_err) begin
        seq_err <= 1'b1;
      end
      if (preload) begin
        step_count    <= preload_value[0];
        rebuild_count <= preload_value[1];
        defer_count   <= preload_value[2];
        max_wait      <= preload_value[3][4:0];
        pending_bits  <= preload_value[4][15:0];
      end

      if (creg_req) begin
        if (serving) begin
          fail("request while the previous one is open");
        end
        if (creg_addr[1:0] != 2'b00) begin
          fail("request address bits 1:0 not zero");
        end
        serving           <= 1'b1;
        serve_write       <= creg_write;
        serve_address     <= creg_addr;
        serve_wdata       <= creg_wdata;
        serve_win_address <= creg_win_addr;
        serve_win_wdata   <= creg_win_wdata;
        serve_window_read <= creg_write && creg_addr == WIN_CMD && creg_wdata[1:0] == 2'd2;
        memory_word_seen  <= 1'b0;
        countdown         <= $urandom_range(latency_max, latency_min);
        if (creg_write && creg_addr == WIN_CMD && creg_wdata[1:0] == 2'd2) begin
          memory_enable  <= 1'b1;
          memory_write   <= 1'b0;
          memory_address <= creg_win_addr[7:0];
          countdown      <= $urandom_range(latency_max + 2, 3);
        end
      end else if (serving) begin
        if (creg_write !== serve_write || creg_addr !== serve_address || creg_wdata !== serve_wdata
            || creg_win_addr !== serve_win_address || creg_win_wdata !== serve_win_wdata) begin
          fail("request fields changed before the acknowledge");
        end
        if (memory_rvalid) begin
          memory_word_seen <= 1'b1;
        end
        if (countdown > 1) begin
          countdown <= countdown - 1;
        end else begin
          file_error = serve_write && guarded(serve_address) && file_busy;
          if (serve_window_read && !memory_word_seen && !memory_rvalid) begin
            fail("window read acknowledged before the memory word");
          end
          creg_ack       <= 1'b1;
          creg_err       <= file_error;
          creg_rdata     <= serve_write ? 32'hDEAD_0000 : file_read(serve_address);
          creg_win_rdata <= memory_rdata;
          serving        <= 1'b0;
          served.push_back('{serve_write, serve_address, serve_wdata, serve_win_address, serve_win_wdata, file_error});
          if (serve_write && !file_error) begin
            if (serve_address == STATUS && serve_wdata[2]) begin
              seq_err <= 1'b0;
            end
            if (serve_address == ACTIVE_BANK) begin
              active_bank <= serve_wdata[15:0];
            end
            if (serve_address >= SEG_BASE && serve_address < SEG_BASE + 12'h040) begin
              seg[serve_address[5:2]] <= serve_wdata[8:0];
            end
            if (serve_address == WIN_CMD && serve_wdata[1:0] == 2'd1) begin
              memory_enable  <= 1'b1;
              memory_write   <= 1'b1;
              memory_address <= serve_win_address[7:0];
              memory_wdata   <= serve_win_wdata;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Clock ratio and alignment
  realtime last_core_edge = 0;
  int      core_edges     = 0;
  int      fabric_edges   = 0;

  always @(posedge clk_core) begin
    last_core_edge = $realtime;
    core_edges++;
  end

  always @(posedge clk_fabric) begin
    #0;
    fabric_edges++;
    if (last_core_edge != $realtime) begin
      fail("clk_fabric edge without a clk_core edge");
    end
    if (fabric_edges > 1 && core_edges != 2 * fabric_edges - 1) begin
      fail($sformatf("clock ratio: %0d core edges for %0d fabric edges", core_edges, fabric_edges));
    end
  end

  // Core bus requests only from an open, running core side
  always @(posedge clk_core) begin
    if (creg_req && (!core_rst_n || fabric_down)) begin
      fail("request issued into a core or fabric reset");
    end
  end

  // Fabric reset: AXI ready and valid outputs low within three fabric cycles
  int fabric_edges_in_reset = 0;

  always @(posedge clk_fabric) begin
    #0.1;
    if (!rst_fabric_n) begin
      fabric_edges_in_reset++;
      if (fabric_edges_in_reset >= 3
          && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail("AXI handshake output high three fabric cycles into reset");
      end
    end else begin
      fabric_edges_in_reset = 0;
    end
  end

  // Response channels hold until taken
  bit          master_reset = 1'b0;
  logic        last_bvalid  = 1'b0;
  logic        last_bready  = 1'b0;
  logic [1:0]  last_bresp   = '0;
  logic        last_rvalid  = 1'b0;
  logic        last_rready  = 1'b0;
  logic [1:0]  last_rresp   = '0;
  logic [31:0] last_rdata   = '0;

  always @(posedge clk_fabric) begin
    if (fabric_close_n && !master_reset) begin
      if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp != last_bresp)) begin
        fail("write response changed before it was taken");
      end
      if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rresp != last_rresp || s_axi_rdata != last_rdata)) begin
        fail("read response changed before it was taken");
      end
    end
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp  = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rresp  = s_axi_rresp;
    last_rdata  = s_axi_rdata;
  end

  // Crossing cases reached, printed at the end
  int cover_follow_answer  = 0;
  int cover_orphan         = 0;
  int cover_discarded      = 0;
  int cover_answer_inreset = 0;
  int cover_refused_down   = 0;

  always @(posedge clk_core) begin
    if (dut.u_core.follow && dut.u_core.request_open && !dut.u_core.answer && !core_rst_n) begin
      cover_follow_answer++;
    end
    if (dut.u_core.pending && fabric_down && !dut.u_core.orphan) begin
      cover_orphan++;
    end
    if (dut.u_core.finish && !dut.u_core.answer) begin
      cover_discarded++;
    end
    if (dut.u_core.answer && !core_rst_n) begin
      cover_answer_inreset++;
    end
  end

  always @(posedge clk_fabric) begin
    if ((dut.accept_write || dut.accept_read) && dut.core_register && dut.core_down) begin
      cover_refused_down++;
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  localparam int ACCESS_TIMEOUT = 400;

  int unsigned response_delay_max = 0;

  // Cycles from the first valid to the first ready, of the last access
  int ready_cycles;

  // The master works on falling edges of clk_fabric: what it sees there is
  // what the slave samples at the next rising edge, and what it drives there
  // is sampled at that edge.
  task automatic write_access(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int data_delay, output logic [1:0] response, output bit dropped);
    int cycles       = 0;
    int delay        = 0;
    bit ready_seen   = 1'b0;
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    bit response_due = 1'b0;
    dropped  = 1'b0;
    response = 2'bxx;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_wvalid  = (data_delay == 0);
    s_axi_bready  = 1'b0;
    delay = $urandom_range(response_delay_max, 0);
    forever begin
      @(negedge clk_fabric);
      cycles++;
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
      if (response_due) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (master_reset) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_bready  = 1'b0;
        dropped = 1'b1;
        return;
      end
      if (cycles == data_delay) begin
        s_axi_wvalid = 1'b1;
      end
      if (!ready_seen && (s_axi_awready || s_axi_wready)) begin
        ready_seen   = 1'b1;
        ready_cycles = cycles;
      end
      address_done = s_axi_awvalid && s_axi_awready;
      data_done    = s_axi_wvalid && s_axi_wready;
      if (s_axi_bvalid) begin
        if (delay == 0) begin
          s_axi_bready = 1'b1;
          response     = s_axi_bresp;
          response_due = 1'b1;
        end else begin
          delay--;
        end
      end
      if (cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("write to %h never completed", address));
        $finish;
      end
    end
  endtask

  task automatic read_access(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                             output bit dropped);
    int cycles       = 0;
    int delay        = 0;
    bit ready_seen   = 1'b0;
    bit address_done = 1'b0;
    bit response_due = 1'b0;
    dropped  = 1'b0;
    response = 2'bxx;
    data     = 'x;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b0;
    delay = $urandom_range(response_delay_max, 0);
    forever begin
      @(negedge clk_fabric);
      cycles++;
      if (address_done) begin
        s_axi_arvalid = 1'b0;
      end
      if (response_due) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (master_reset) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b0;
        dropped = 1'b1;
        return;
      end
      if (!ready_seen && s_axi_arready) begin
        ready_seen   = 1'b1;
        ready_cycles = cycles;
      end
      address_done = s_axi_arvalid && s_axi_arready;
      if (s_axi_rvalid) begin
        if (delay == 0) begin
          s_axi_rready = 1'b1;
          response     = s_axi_rresp;
          data         = s_axi_rdata;
          response_due = 1'b1;
        end else begin
          delay--;
        end
      end
      if (cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("read of %h never completed", address));
        $finish;
      end
    end
  endtask

  // ==========================================================================
  // Checked accesses
  // ==========================================================================

  function automatic bit is_core(input logic [11:0] address);
    logic [9:0] word = address[11:2];
    return (word >= 10'h001 && word <= 10'h007) || word == 10'h00B || (word >= 10'h010 && word <= 10'h01F);
  endfunction

  // Exactly `count` entries must sit in the served log, and the first must
  // match the access.
  task automatic check_served(input int count, input bit write, input logic [11:0] address,
                              input logic [31:0] data, input string what);
    served_t entry;
    if (served.size() != count) begin
      fail($sformatf("%s: %0d core bus transfers, expected %0d", what, served.size(), count));
      served.delete();
      return;
    end
    if (count == 0) begin
      return;
    end
    entry = served.pop_front();
    if (entry.write != write || entry.address != {address[11:2], 2'b00} || (write && entry.wdata != data)) begin
      fail($sformatf("%s: core bus carried write=%0d address %h data %h", what, entry.write, entry.address,
                     entry.wdata));
    end
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input logic [1:0] expected, input int transfers);
    logic [1:0] response;
    bit         dropped;
    write_access(address, data, strobe, 0, response, dropped);
    if (response !== expected) begin
      fail($sformatf("write %h to %h strobe %h: response %b, expected %b", data, address, strobe, response,
                     expected));
    end
    check_served(transfers, 1'b1, address, data, $sformatf("write to %h", address));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected_data,
                            input logic [1:0] expected, input int transfers);
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    read_access(address, data, response, dropped);
    if (response !== expected || data !== expected_data) begin
      fail($sformatf("read of %h: %h response %b, expected %h response %b", address, data, response,
                     expected_data, expected));
    end
    check_served(transfers, 1'b0, address, 32'd0, $sformatf("read of %h", address));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    write_check(address, data, 4'hF, OKAY, is_core(address) ? 1 : 0);
  endtask

  task automatic read_ok(input logic [11:0] address, input logic [31:0] expected_data);
    read_check(address, expected_data, OKAY, is_core(address) ? 1 : 0);
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         dropped;
    read_access(address, data, response, dropped);
    if (response !== OKAY) begin
      fail($sformatf("read of %h: response %b", address, response));
    end
    check_served(is_core(address) ? 1 : 0, 1'b0, address, 32'd0, $sformatf("read of %h", address));
  endtask

  // Window word through WIN_CMD
  task automatic window_store(input logic [10:0] select_word, input logic [63:0] data);
    write_ok(WIN_ADDR, {21'd0, select_word});
    write_ok(WIN_DATA_LO, data[31:0]);
    write_ok(WIN_DATA_HI, data[63:32]);
    write_ok(WIN_CMD, 32'd1);
  endtask

  task automatic window_load(input logic [10:0] select_word, output logic [63:0] data);
    write_ok(WIN_ADDR, {21'd0, select_word});
    write_ok(WIN_CMD, 32'd2);
    read_value(WIN_DATA_LO, data[31:0]);
    read_value(WIN_DATA_HI, data[63:32]);
  endtask

  // Toggle parity: number of core accesses since the fabric reset, modulo 2
  task automatic set_parity(input bit parity);
    logic [31:0] data;
    if (dut.request_toggle != parity) begin
      read_value(PENDING, data);
    end
    if (dut.request_toggle != parity || dut.u_core.response_toggle != parity) begin
      fail("toggle parity not reached");
    end
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge clk_fabric);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets are changed a fraction of a cycle after a core edge, so they
  // reach the synchronizers mid-cycle.
  localparam realtime FABRIC_PERIOD = 4 * CORE_HALF_PERIOD;

  realtime release_time;

  task automatic core_reset_pulse(input int hold_cycles);
    #1.3;
    rst_core_n = 1'b0;
    repeat (hold_cycles) @(posedge clk_core);
    #2.1;
    rst_core_n   = 1'b1;
    release_time = $realtime;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_values();
    $display("test: reset values");
    read_ok(CTRL, 32'd0);
    read_ok(WIN_ADDR, 32'd0);
    read_ok(WIN_DATA_LO, 32'd0);
    read_ok(WIN_DATA_HI, 32'd0);
    read_ok(STATUS, 32'h0000_0002);
    for (int offset = 'h8; offset <= 'h1C; offset += 4) begin
      read_ok(12'(offset), 32'd0);
    end
    for (int t = 0; t < 16; t++) begin
      read_ok(SEG_BASE + 12'(4 * t), 32'd0);
    end
    read_ok(WIN_CMD, 32'd0);
    if (cfg_enable !== 1'b0 || cfg_last !== 4'd0 || core_reset_flag !== 1'b1 || fabric_down !== 1'b0) begin
      fail("configuration outputs after reset");
    end
  endtask

  task automatic test_registers();
    logic [63:0] word;
    $display("test: registers");

    // CTRL
    write_ok(CTRL, 32'hFFFF_FFFF);
    read_ok(CTRL, 32'h000F_0001);
    if (cfg_enable !== 1'b1 || cfg_last !== 4'hF) begin
      fail("CTRL outputs");
    end
    write_ok(CTRL, 32'h0005_0000);
    read_ok(CTRL, 32'h0005_0000);
    if (cfg_enable !== 1'b0 || cfg_last !== 4'h5) begin
      fail("CTRL outputs");
    end
    write_ok(CTRL, 32'd0);

    // WIN_ADDR and WIN_DATA
    write_ok(WIN_ADDR, 32'hFFFF_FFFF);
    read_ok(WIN_ADDR, 32'h0000_07FF);
    write_ok(WIN_DATA_LO, 32'hA5A5_0F0F);
    write_ok(WIN_DATA_HI, 32'h1234_5678);
    read_ok(WIN_DATA_LO, 32'hA5A5_0F0F);
    read_ok(WIN_DATA_HI, 32'h1234_5678);

    // ACTIVE_BANK and SEG
    write_ok(ACTIVE_BANK, 32'hFFFF_A5C3);
    read_ok(ACTIVE_BANK, 32'h0000_A5C3);
    for (int t = 0; t < 16; t++) begin
      write_ok(SEG_BASE + 12'(4 * t), 32'hFFFF_FE00 | 32'(t * 29 + 7));
    end
    for (int t = 0; t < 16; t++) begin
      read_ok(SEG_BASE + 12'(4 * t), (32'hFFFF_FE00 | 32'(t * 29 + 7)) & 32'h1FF);
    end

    // Read-only core registers
    preload_value[0] = 32'h1357_9BDF;
    preload_value[1] = 32'h0000_0ABC;
    preload_value[2] = 32'h0000_4321;
    preload_value[3] = 32'd31;
    preload_value[4] = 32'h0000_8001;
    @(posedge clk_core);
    preload <= 1'b1;
    @(posedge clk_core);
    preload <= 1'b0;
    read_ok(STEP_COUNT, 32'h1357_9BDF);
    read_ok(REBUILD_COUNT, 32'h0000_0ABC);
    read_ok(DEFER_COUNT, 32'h0000_4321);
    read_ok(MAX_WAIT, 32'd31);
    read_ok(PENDING, 32'h0000_8001);
    write_ok(STEP_COUNT, 32'hFFFF_FFFF);
    read_ok(STEP_COUNT, 32'h1357_9BDF);

    // WIN_CMD write and read, with the window address carried to the core
    window_store(11'h35A, 64'hCAFE_F00D_0BAD_BEEF);
    if (u_window_memory.u_macro.memory[8'h5A] !== 64'hCAFE_F00D_0BAD_BEEF) begin
      fail("WIN_CMD write did not reach the memory");
    end
    window_store(11'h011, 64'h0102_0304_0506_0708);
    write_ok(WIN_DATA_LO, 32'd0);
    write_ok(WIN_DATA_HI, 32'd0);
    window_load(11'h35A, word);
    if (word !== 64'hCAFE_F00D_0BAD_BEEF) begin
      fail($sformatf("WIN_CMD read returned %h", word));
    end
    window_load(11'h011, word);
    if (word !== 64'h0102_0304_0506_0708) begin
      fail($sformatf("WIN_CMD read returned %h", word));
    end

    // Other commands leave WIN_DATA alone
    write_ok(WIN_CMD, 32'd0);
    write_ok(WIN_CMD, 32'd3);
    read_ok(WIN_DATA_LO, 32'h0506_0708);
    read_ok(WIN_DATA_HI, 32'h0102_0304);

    // Address bits 1 and 0 ignored
    write_ok(12'h021, 32'h0000_0123);
    read_ok(12'h023, 32'h0000_0123);
    write_ok(12'h01A, 32'h0000_00FF);
    read_ok(12'h019, 32'h0000_00FF);
  endtask

  task automatic test_w1c();
    $display("test: write one to clear");

    // CORE_RESET survives a write of zero and a refused write
    read_ok(STATUS, 32'h0000_0002);
    write_ok(STATUS, 32'h0000_0000);
    read_ok(STATUS, 32'h0000_0002);
    write_check(STATUS, 32'h0000_0002, 4'h1, SLVERR, 0);
    read_ok(STATUS, 32'h0000_0002);
    write_ok(STATUS, 32'h0000_0002);
    read_ok(STATUS, 32'h0000_0000);
    if (core_reset_flag !== 1'b0) begin
      fail("core_reset_flag after the clear");
    end

    // SEQ_ERR
    @(posedge clk_core);
    raise_seq_err <= 1'b1;
    @(posedge clk_core);
    raise_seq_err <= 1'b0;
    read_ok(STATUS, 32'h0000_0004);
    write_ok(STATUS, 32'h0000_0002);
    read_ok(STATUS, 32'h0000_0004);
    write_ok(STATUS, 32'hFFFF_FFFF);
    read_ok(STATUS, 32'h0000_0000);
  endtask

  task automatic test_errors();
    logic [11:0] unknown [8] = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h400, 12'hFFC};
    logic [3:0]  strobes [6] = '{4'h0, 4'h1, 4'h7, 4'hE, 4'h8, 4'hB};
    $display("test: error responses");

    // Bad strobes change nothing
    write_ok(CTRL, 32'h0003_0000);
    write_ok(ACTIVE_BANK, 32'h0000_0055);
    foreach (strobes[i]) begin
      write_check(CTRL, 32'hFFFF_FFFF, strobes[i], SLVERR, 0);
      write_check(WIN_DATA_HI, 32'hFFFF_FFFF, strobes[i], SLVERR, 0);
      write_check(ACTIVE_BANK, 32'hFFFF_FFFF, strobes[i], SLVERR, 0);
      write_check(WIN_CMD, 32'd1, strobes[i], SLVERR, 0);
      write_check(12'h030, 32'd1, strobes[i], SLVERR, 0);
    end
    read_ok(CTRL, 32'h0003_0000);
    read_ok(ACTIVE_BANK, 32'h0000_0055);

    // Unknown addresses
    foreach (unknown[i]) begin
      read_check(unknown[i], 32'd0, SLVERR, 0);
      write_check(unknown[i], 32'hFFFF_FFFF, 4'hF, SLVERR, 0);
    end
    read_ok(CTRL, 32'h0003_0000);

    // Guarded registers while CTRL.ENABLE is set
    write_ok(CTRL, 32'h0003_0001);
    write_check(ACTIVE_BANK, 32'h0000_FFFF, 4'hF, SLVERR, 0);
    write_check(SEG_BASE, 32'h0000_01FF, 4'hF, SLVERR, 0);
    write_check(SEG_BASE + 12'h03C, 32'h0000_01FF, 4'hF, SLVERR, 0);
    write_check(WIN_CMD, 32'd1, 4'hF, SLVERR, 0);
    write_ok(STATUS, 32'h0000_0004);
    read_ok(ACTIVE_BANK, 32'h0000_0055);
    read_ok(WIN_CMD, 32'd0);
    write_ok(CTRL, 32'h0003_0000);

    // Guarded registers while the core reports BUSY
    file_busy = 1'b1;
    write_check(ACTIVE_BANK, 32'h0000_FFFF, 4'hF, SLVERR, 1);
    write_check(SEG_BASE + 12'h010, 32'h0000_01FF, 4'hF, SLVERR, 1);
    write_check(WIN_CMD, 32'd2, 4'hF, SLVERR, 1);
    read_ok(STATUS, 32'h0000_0001);
    file_busy = 1'b0;
    read_ok(ACTIVE_BANK, 32'h0000_0055);

    // Core held in reset: core registers refused, fabric registers served
    rst_core_n = 1'b0;
    fabric_cycles(6);
    read_check(STATUS, 32'd0, SLVERR, 0);
    read_check(ACTIVE_BANK, 32'd0, SLVERR, 0);
    write_check(ACTIVE_BANK, 32'h0000_0001, 4'hF, SLVERR, 0);
    write_check(STATUS, 32'h0000_0002, 4'hF, SLVERR, 0);
    write_check(WIN_CMD, 32'd1, 4'hF, SLVERR, 0);
    write_ok(CTRL, 32'h0002_0000);
    read_ok(CTRL, 32'h0002_0000);
    if (core_reset_flag !== 1'b1) begin
      fail("CORE_RESET not set during the core reset");
    end
    #1.7;
    rst_core_n = 1'b1;
    fabric_cycles(8);
    read_ok(STATUS, 32'h0000_0002);
    read_ok(ACTIVE_BANK, 32'h0000_0000);
    write_ok(STATUS, 32'h0000_0002);
    write_ok(CTRL, 32'd0);
  endtask

  task automatic test_simultaneous();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          dropped;
    logic [11:0] targets [3] = '{CTRL, ACTIVE_BANK, WIN_ADDR};
    logic [31:0] values  [3] = '{32'h0009_0000, 32'h0000_1234, 32'h0000_0456};
    $display("test: simultaneous read and write");

    // Write and read raised together: the read sees the new value
    foreach (targets[i]) begin
      fork
        write_access(targets[i], values[i], 4'hF, 0, write_response, dropped);
        read_access(targets[i], data, read_response, dropped);
      join
      if (write_response !== OKAY || read_response !== OKAY || data !== values[i]) begin
        fail($sformatf("simultaneous access to %h: read %h", targets[i], data));
      end
      if (is_core(targets[i])) begin
        check_served(2, 1'b1, targets[i], values[i], "simultaneous write");
        check_served(1, 1'b0, targets[i], 32'd0, "simultaneous read");
      end else begin
        check_served(0, 1'b0, targets[i], 32'd0, "simultaneous fabric access");
      end
    end

    // Write address without data is not a waiting write: the read goes first
    fork
      write_access(CTRL, 32'h000C_0000, 4'hF, 6, write_response, dropped);
      read_access(CTRL, data, read_response, dropped);
    join
    if (data !== 32'h0009_0000 || write_response !== OKAY) begin
      fail($sformatf("read behind a write address without data returned %h", data));
    end
    read_ok(CTRL, 32'h000C_0000);

    // Write to a guarded register racing a read of it
    fork
      write_access(SEG_BASE + 12'h008, 32'h0000_0155, 4'hF, 0, write_response, dropped);
      read_access(SEG_BASE + 12'h008, data, read_response, dropped);
    join
    if (data !== 32'h0000_0155) begin
      fail($sformatf("read after a simultaneous SEG write returned %h", data));
    end
    check_served(2, 1'b1, SEG_BASE + 12'h008, 32'h0000_0155, "simultaneous SEG write");
    check_served(1, 1'b0, SEG_BASE + 12'h008, 32'd0, "simultaneous SEG read");
    write_ok(CTRL, 32'd0);
  endtask

  // Core reset alone: one access open when the reset falls, one access
  // started a given number of fabric cycles after it rises.
  int okay_after_core_reset [2];
  int refused_late          = 0;
  int first_okay            = 99;
  int open_okay             = 0;
  int open_refused          = 0;
  int late_refused [16];
  int late_total   [16];

  task automatic core_reset_case(input int parity, input int offset, input int start);
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  late_response;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    bit          dropped;
    int          kind;
    int          hold;
    int          seg;
    logic [31:0] value;

    kind        = (offset + start) % 3;
    hold        = (offset % 2 == 1) ? 14 : 1 + (offset / 2 + start) % 5;
    seg         = (offset * 7 + start) % 16;
    value       = 32'h0000_0100 | 32'(offset * 16 + start);
    latency_min = 1;
    latency_max = 1 + (start % 4);
    old_word    = {32'(offset), 32'(start * 3 + parity)};
    new_word    = ~old_word;
    if (kind == 1) begin
      window_store(11'h100 | 11'(offset), old_word);
      write_ok(WIN_DATA_LO, new_word[31:0]);
      write_ok(WIN_DATA_HI, new_word[63:32]);
    end
    set_parity(parity[0]);

    // access open while the reset falls
    @(negedge clk_fabric);
    fork
      begin
        case (kind)
          0:       write_access(ACTIVE_BANK, value, 4'hF, 0, response, dropped);
          1:       write_access(WIN_CMD, 32'd1, 4'hF, 0, response, dropped);
          default: read_access(STATUS, data, response, dropped);
        endcase
      end
      begin
        repeat (offset) @(posedge clk_core);
        core_reset_pulse(hold);
      end
    join

    if (response === OKAY) begin
      open_okay++;
      case (kind)
        0:       check_served(1, 1'b1, ACTIVE_BANK, value, "write open at core reset");
        1:       check_served(1, 1'b1, WIN_CMD, 32'd1, "window write open at core reset");
        default: check_served(1, 1'b0, STATUS, 32'd0, "read open at core reset");
      endcase
    end else if (response === SLVERR) begin
      open_refused++;
      check_served(0, 1'b0, 12'd0, 32'd0, "refused access open at core reset");
    end else begin
      fail("access open at core reset had no response");
    end

    // access raised `start` fabric cycles after the release, or once the
    // open access has completed if that is later
    wait (rst_core_n);
    @(negedge clk_fabric);
    while ($realtime - release_time < start * FABRIC_PERIOD) begin
      @(negedge clk_fabric);
    end
    start = int'($floor(($realtime - release_time) / FABRIC_PERIOD));
    if (start > 15) begin
      start = 15;
    end
    if (served.size() != 0) begin
      fail("core bus transfer after the release without an access (replay)");
      served.delete();
    end
    write_access(SEG_BASE + 12'(4 * seg), value, 4'hF, 0, late_response, dropped);
    late_total[start]++;
    if (late_response === OKAY) begin
      check_served(1, 1'b1, SEG_BASE + 12'(4 * seg), value, "access after core reset");
      okay_after_core_reset[parity]++;
      if (start < first_okay) begin
        first_okay = start;
      end
    end else if (late_response === SLVERR) begin
      check_served(0, 1'b0, 12'd0, 32'd0, "refused access after core reset");
      late_refused[start]++;
      if (start >= 8) begin
        refused_late++;
      end
    end else begin
      fail("access after core reset had no response");
    end

    // effects: all or nothing
    fabric_cycles(8);
    read_ok(SEG_BASE + 12'(4 * seg), late_response === OKAY ? (value & 32'h1FF) : 32'd0);
    read_ok(ACTIVE_BANK, 32'd0);
    if (kind == 1) begin
      window_load(11'h100 | 11'(offset), word);
      if (word !== (response === OKAY ? new_word : old_word)) begin
        fail($sformatf("window write open at core reset: memory %h, response %b", word, response));
      end
    end
    read_ok(STATUS, 32'h0000_0002);
    write_ok(STATUS, 32'h0000_0002);
    write_ok(SEG_BASE + 12'(4 * seg), 32'd0);
    if (served.size() != 0) begin
      fail("unexpected core bus transfer");
      served.delete();
    end
  endtask

  task automatic test_core_reset();
    $display("test: core reset alone");
    okay_after_core_reset = '{0, 0};
    late_refused          = '{default: 0};
    late_total            = '{default: 0};
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = 0; offset < 16; offset++) begin
        for (int start = 0; start < 10; start++) begin
          core_reset_case(parity, offset, start);
        end
      end
    end
    if (refused_late != 0) begin
      fail($sformatf("%0d accesses refused 8 or more fabric cycles after the core reset", refused_late));
    end
    if (okay_after_core_reset[0] == 0 || okay_after_core_reset[1] == 0) begin
      fail("no access after a core reset completed with OKAY");
    end
    $display("FIGURE first_okay_start_after_core_reset %0d", first_okay);
    $display("COVER access open at core reset: %0d OKAY, %0d SLVERR", open_okay, open_refused);
    for (int start = 0; start < 16; start++) begin
      if (late_total[start] != 0) begin
        $display("COVER access raised %0d fabric cycles after core release: %0d SLVERR of %0d", start,
                 late_refused[start], late_total[start]);
      end
    end
  endtask

  // Fabric reset alone: the master is reset with the fabric and drops its
  // access. The core keeps its registers and sees no request.
  int worst_ready = 0;

  task automatic fabric_reset_case(input int parity, input int offset, input int slow);
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    int          kind;
    int          hold;
    logic [15:0] old_bank;
    logic [15:0] new_bank;
    served_t     entry;

    kind        = offset % 4;
    hold        = 1 + offset % 3;
    old_bank    = 16'(offset * 37 + parity);
    new_bank    = ~old_bank;
    latency_min = slow ? 8 : 1;
    latency_max = slow ? 14 : 3;
    write_ok(ACTIVE_BANK, {16'd0, old_bank});
    write_ok(WIN_ADDR, 32'h0000_0321);
    write_ok(WIN_DATA_LO, 32'h1111_2222);
    set_parity(parity[0]);

    // access open while the reset falls
    @(negedge clk_fabric);
    fork
      begin
        case (kind)
          0:       write_access(CTRL, 32'h000E_0001, 4'hF, 0, response, dropped);
          1:       write_access(ACTIVE_BANK, {16'd0, new_bank}, 4'hF, 0, response, dropped);
          2:       write_access(WIN_CMD, 32'd2, 4'hF, 0, response, dropped);
          default: read_access(STATUS, data, response, dropped);
        endcase
      end
      begin
        repeat (offset) @(posedge clk_core);
        #1.9;
        rst_fabric_n = 1'b0;
        @(posedge clk_fabric);
        master_reset = 1'b1;
        repeat (hold) @(posedge clk_fabric);
        #2.3;
        rst_fabric_n = 1'b1;
      end
    join
    wait (rst_fabric_n);
    @(negedge clk_fabric);
    master_reset = 1'b0;

    // access raised in the first cycle after the release
    write_access(ACTIVE_BANK, {16'd0, new_bank ^ 16'h00FF}, 4'hF, 0, response, dropped);
    if (response !== OKAY) begin
      fail("first access after the fabric reset refused");
    end
    if (ready_cycles > worst_ready) begin
      worst_ready = ready_cycles;
    end
    if (ready_cycles > 5) begin
      fail($sformatf("AXI ready rose at fabric edge %0d after the release", ready_cycles));
    end

    // the open access reached the core bus at most once, before the new one
    if (served.size() == 2) begin
      entry = served.pop_front();
      case (kind)
        1: if (!(entry.write && entry.address == ACTIVE_BANK && entry.wdata == {16'd0, new_bank})) begin
             fail("open bank write carried wrong fields");
           end
        2: if (!(entry.write && entry.address == WIN_CMD)) begin
             fail("open window read carried wrong fields");
           end
        3: if (!(!entry.write && entry.address == STATUS)) begin
             fail("open status read carried wrong fields");
           end
        default: fail("fabric register access reached the core bus");
      endcase
    end
    check_served(1, 1'b1, ACTIVE_BANK, {16'd0, new_bank ^ 16'h00FF}, "first access after fabric reset");

    // fabric registers cleared, core registers kept, no flag
    read_ok(CTRL, 32'd0);
    read_ok(WIN_ADDR, 32'd0);
    read_ok(WIN_DATA_LO, 32'd0);
    read_ok(WIN_DATA_HI, 32'd0);
    read_ok(ACTIVE_BANK, {16'd0, new_bank ^ 16'h00FF});
    read_ok(STATUS, 32'd0);
    if (served.size() != 0) begin
      fail("unexpected core bus transfer after fabric reset");
      served.delete();
    end
  endtask

  task automatic test_fabric_reset();
    $display("test: fabric reset alone");
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = 0; offset < 20; offset++) begin
        for (int slow = 0; slow < 2; slow++) begin
          fabric_reset_case(parity, offset, slow);
        end
      end
    end
    $display("FIGURE worst_ready_edge_after_fabric_release %0d", worst_ready);
  endtask

  // ==========================================================================
  // Window data capture
  // ==========================================================================

  task automatic window_data_check(input logic [63:0] expected, input string what);
    logic [31:0] low;
    logic [31:0] high;
    read_value(WIN_DATA_LO, low);
    read_value(WIN_DATA_HI, high);
    if ({high, low} !== expected) begin
      fail($sformatf("%s: WIN_DATA %h, expected %h", what, {high, low}, expected));
    end
  endtask

  task automatic window_data_set(input logic [63:0] data);
    write_ok(WIN_DATA_LO, data[31:0]);
    write_ok(WIN_DATA_HI, data[63:32]);
  endtask

  // A window read, and once its address and data are taken, a write to one
  // half of WIN_DATA raised at once, so that it waits for the read's
  // response. The read address bus carries the same register meanwhile.
  task automatic window_read_then_write(input logic [11:0] address, input logic [31:0] value,
                                        output logic [1:0] first, output logic [1:0] second);
    int  cycles;
    bit  taken;
    bit  answered;
    first         = 2'bxx;
    second        = 2'bxx;
    s_axi_araddr  = address;
    s_axi_awaddr  = WIN_CMD;
    s_axi_wdata   = 32'd2;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b0;
    taken         = 1'b0;
    answered      = 1'b0;
    cycles        = 0;
    while (!answered) begin
      @(negedge clk_fabric);
      cycles++;
      if (taken) begin
        s_axi_awaddr  = address;
        s_axi_wdata   = value;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
      end
      if (s_axi_bready) begin
        s_axi_bready = 1'b0;
        answered     = 1'b1;
      end else if (s_axi_bvalid) begin
        first        = s_axi_bresp;
        s_axi_bready = 1'b1;
      end
      if (!taken && s_axi_awready && s_axi_wready) begin
        taken = 1'b1;
      end
      if (cycles > ACCESS_TIMEOUT) begin
        fail("window read with a waiting write never answered");
        $finish;
      end
    end
    if (s_axi_awvalid && s_axi_awready) begin
      fail("the waiting write was taken before the window read was answered");
    end
    while (!(s_axi_awready && s_axi_wready)) begin
      @(negedge clk_fabric);
    end
    @(negedge clk_fabric);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    while (!s_axi_bvalid) begin
      @(negedge clk_fabric);
    end
    second       = s_axi_bresp;
    s_axi_bready = 1'b1;
    @(negedge clk_fabric);
    s_axi_bready = 1'b0;
  endtask

  task automatic test_window_capture();
    logic [63:0] memory_word;
    logic [63:0] other_word;
    logic [63:0] host_word;
    logic [63:0] word;
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  first;
    logic [1:0]  second;
    bit          dropped;
    logic [3:0]  commands [3] = '{4'd0, 4'd3, 4'd1};
    int          late_acknowledges = 0;
    $display("test: window data capture");
    latency_min = 1;
    latency_max = 3;
    memory_word = 64'h5A5A_1234_C3C3_8765;
    other_word  = 64'h0F0F_7777_F0F0_2222;
    host_word   = 64'h1357_2468_9BDF_ACE0;

    // Commands other than a read, and core writes whose data reads as a
    // read command, leave WIN_DATA alone. The last window read left a
    // different word on the core side.
    window_store(11'h0A5, memory_word);
    window_load(11'h0A5, word);
    window_data_set(host_word);
    foreach (commands[i]) begin
      write_ok(WIN_CMD, 32'(commands[i]));
      window_data_check(host_word, $sformatf("after WIN_CMD %0d", commands[i]));
    end
    write_ok(STATUS, 32'h0000_0002);
    window_data_check(host_word, "after a STATUS write of 2");
    write_ok(ACTIVE_BANK, 32'h0000_0002);
    window_data_check(host_word, "after an ACTIVE_BANK write of 2");
    write_ok(SEG_BASE + 12'h00C, 32'h0000_0002);
    window_data_check(host_word, "after a SEG write of 2");
    write_ok(ACTIVE_BANK, 32'd0);
    write_ok(SEG_BASE + 12'h00C, 32'd0);

    // A read of WIN_CMD while the write data bus holds a read command
    s_axi_wdata = 32'd2;
    read_ok(WIN_CMD, 32'd0);
    window_data_check(host_word, "after a WIN_CMD read with 2 on the data bus");

    // Refused window reads
    window_store(11'h0A6, other_word);
    window_data_set(host_word);
    file_busy = 1'b1;
    write_check(WIN_CMD, 32'd2, 4'hF, SLVERR, 1);
    file_busy = 1'b0;
    window_data_check(host_word, "after a window read refused by the core");
    write_ok(CTRL, 32'h0000_0001);
    write_check(WIN_CMD, 32'd2, 4'hF, SLVERR, 0);
    write_ok(CTRL, 32'd0);
    window_data_check(host_word, "after a window read refused while enabled");
    write_check(WIN_CMD, 32'd2, 4'h3, SLVERR, 0);
    window_data_check(host_word, "after a window read with bad strobes");
    write_check(WIN_DATA_LO, 32'hFFFF_FFFF, 4'h1, SLVERR, 0);
    write_check(WIN_DATA_HI, 32'hFFFF_FFFF, 4'hE, SLVERR, 0);
    window_data_check(host_word, "after WIN_DATA writes with bad strobes");

    // A read of WIN_DATA waiting behind the window read sees the new word
    for (int half = 0; half < 2; half++) begin
      window_data_set(host_word);
      fork
        write_access(WIN_CMD, 32'd2, 4'hF, 0, response, dropped);
        read_access(half ? WIN_DATA_HI : WIN_DATA_LO, data, first, dropped);
      join
      if (response !== OKAY || first !== OKAY || data !== (half ? other_word[63:32] : other_word[31:0])) begin
        fail($sformatf("WIN_DATA read behind a window read: %h, responses %b %b", data, response, first));
      end
      check_served(1, 1'b1, WIN_CMD, 32'd2, "window read with a WIN_DATA read waiting");
      window_data_check(other_word, "after a window read with a WIN_DATA read waiting");
    end

    // A write of WIN_DATA waiting behind the window read lands after it
    for (int half = 0; half < 2; half++) begin
      window_data_set(host_word);
      window_read_then_write(half ? WIN_DATA_HI : WIN_DATA_LO, 32'hCAFE_0000 | 32'(half), first, second);
      if (first !== OKAY || second !== OKAY) begin
        fail($sformatf("window read with a WIN_DATA write waiting: responses %b %b", first, second));
      end
      check_served(1, 1'b1, WIN_CMD, 32'd2, "window read with a WIN_DATA write waiting");
      word = other_word;
      if (half) begin
        word[63:32] = 32'hCAFE_0001;
      end else begin
        word[31:0] = 32'hCAFE_0000;
      end
      window_data_check(word, "after a window read with a WIN_DATA write waiting");
    end

    // A core reset between the request and its acknowledge drops the read
    // as a whole or lets it complete as a whole
    for (int delay = 0; delay < 12; delay++) begin
      window_data_set(host_word);
      latency_min = 6;
      latency_max = 10;
      fork
        write_access(WIN_CMD, 32'd2, 4'hF, 0, response, dropped);
        begin
          wait (creg_req);
          repeat (delay) @(posedge clk_core);
          core_reset_pulse(3);
        end
      join
      fabric_cycles(10);
      latency_min = 1;
      latency_max = 3;
      if (response === OKAY) begin
        check_served(1, 1'b1, WIN_CMD, 32'd2, "window read open at a core reset");
        window_data_check(other_word, "window read completed across a core reset");
      end else if (response === SLVERR) begin
        check_served(0, 1'b0, 12'd0, 32'd0, "window read dropped at a core reset");
        window_data_check(host_word, "window read dropped at a core reset");
      end else begin
        fail("window read open at a core reset had no response");
      end
      write_ok(STATUS, 32'h0000_0002);
    end

    // Fabric reset between the request and its acknowledge. The master
    // drops the access, WIN_DATA clears, and a late acknowledge changes
    // nothing, even with a new window read already waiting for the core.
    // The core side answers a window read within 3 to 50 cycles, so some
    // reads complete before the reset takes the port.
    for (int delay = 0; delay < 16; delay++) begin
      write_ok(WIN_ADDR, 32'h0000_00A5);
      window_data_set(host_word);
      latency_min = 40;
      latency_max = 48;
      fork
        write_access(WIN_CMD, 32'd2, 4'hF, 0, response, dropped);
        begin
          wait (creg_req);
          repeat (delay) @(posedge clk_core);
          #1.9;
          rst_fabric_n = 1'b0;
          @(posedge clk_fabric);
          master_reset = 1'b1;
          repeat (2) @(posedge clk_fabric);
          #2.3;
          rst_fabric_n = 1'b1;
        end
      join
      wait (rst_fabric_n);
      @(negedge clk_fabric);
      master_reset = 1'b0;
      if (serving) begin
        late_acknowledges++;
      end
      if (!dropped && response !== OKAY) begin
        fail($sformatf("window read answered before a fabric reset with %b", response));
      end
      latency_min = 1;
      latency_max = 3;
      if (delay % 2 == 1) begin
        write_access(WIN_ADDR, 32'h0000_00A6, 4'hF, 0, first, dropped);
        write_access(WIN_CMD, 32'd2, 4'hF, 0, second, dropped);
        if (first !== OKAY || second !== OKAY) begin
          fail($sformatf("window read after a fabric reset: responses %b %b", first, second));
        end
      end
      wait (!serving);
      fabric_cycles(4);
      served.delete();
      window_data_check(delay % 2 == 1 ? other_word : 64'd0, "WIN_DATA after the late acknowledge");
    end
    $display("COVER window read acknowledged after the fabric release: %0d of 16", late_acknowledges);
    if (late_acknowledges < 4) begin
      fail("too few window reads acknowledged after the fabric release");
    end
  endtask

  // ==========================================================================
  // Resets of the minimum width
  // ==========================================================================

  // A pulse of exactly the specification's minimum low time, two periods of
  // the input's own clock rounded up, started at a given time after a
  // clk_fabric rising edge. From its first sample on, the close must stay
  // low until the logic has left reset, and the logic must enter reset.
  localparam realtime CORE_MINIMUM   = 14.1ns;
  localparam realtime FABRIC_MINIMUM = 28.2ns;

  bit      width_core_armed   = 1'b0;
  bit      width_core_closed  = 1'b0;
  bit      width_core_entered = 1'b0;
  bit      width_core_left    = 1'b0;
  logic    width_close_last   = 1'b1;

  always @(posedge clk_core) begin
    #0.1;
    if (width_core_armed) begin
      if (creg_req && !width_close_last) begin
        fail("core bus request issued while the core side was closed");
      end
      if (!core_close_n) begin
        width_core_closed = 1'b1;
      end
      if (width_core_closed && !width_core_left && core_close_n && !(width_core_entered && core_rst_n)) begin
        fail("core close reopened before the core logic left reset");
      end
      if (!core_rst_n) begin
        width_core_entered = 1'b1;
      end
      if (width_core_entered && core_rst_n) begin
        width_core_left = 1'b1;
      end
    end
    width_close_last = core_close_n;
  end

  bit      width_fabric_armed   = 1'b0;
  bit      width_fabric_fell    = 1'b0;
  realtime width_fabric_fall    = 0;
  int      width_fabric_edges   = 0;
  bit      width_fabric_closed  = 1'b0;
  bit      width_fabric_entered = 1'b0;
  bit      width_fabric_left    = 1'b0;

  always @(posedge clk_fabric) begin
    realtime edge_time;
    edge_time = $realtime;
    #0.1;
    if (width_fabric_armed && width_fabric_fell && edge_time > width_fabric_fall) begin
      width_fabric_edges++;
      if (!fabric_close_n) begin
        width_fabric_closed = 1'b1;
      end
      if (width_fabric_edges >= 3 && !width_fabric_left
          && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail($sformatf("AXI ready or valid high at fabric edge %0d of a minimum width reset", width_fabric_edges));
      end
      if (width_fabric_closed && !width_fabric_left && fabric_close_n && !(width_fabric_entered && fabric_rst_n)) begin
        fail("fabric close reopened before the fabric logic left reset");
      end
      if (!fabric_rst_n) begin
        width_fabric_entered = 1'b1;
      end
      if (width_fabric_entered && fabric_rst_n) begin
        width_fabric_left = 1'b1;
      end
    end
  end

  task automatic wait_phase(input realtime phase);
    @(posedge clk_fabric);
    #(phase);
  endtask

  int width_refused = 0;

  task automatic core_width_case(input realtime phase);
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  late_response;
    bit          dropped;
    bit          traffic;
    int          okay_reads;
    int          refused_reads;
    logic [15:0] bank;

    bank = 16'h8000 | 16'($rtoi(phase * 100.0));
    write_ok(ACTIVE_BANK, {16'd0, bank});
    write_ok(STATUS, 32'h0000_0002);
    read_ok(STATUS, 32'd0);
    width_core_closed  = 1'b0;
    width_core_entered = 1'b0;
    width_core_left    = 1'b0;
    width_core_armed   = 1'b1;
    okay_reads         = 0;
    refused_reads      = 0;

    // STATUS reads run back to back across the pulse, and a write is
    // raised in the first fabric cycle after it
    traffic = 1'b1;
    fork
      while (traffic) begin
        read_access(STATUS, data, response, dropped);
        if (response === OKAY) begin
          okay_reads++;
        end else if (response === SLVERR) begin
          refused_reads++;
        end else begin
          fail("STATUS read across a core reset had no response");
        end
      end
      begin
        wait_phase(phase);
        rst_core_n = 1'b0;
        #(CORE_MINIMUM);
        rst_core_n   = 1'b1;
        release_time = $realtime;
        @(negedge clk_fabric);
        write_access(ACTIVE_BANK, 32'h0000_0F0F, 4'hF, 0, late_response, dropped);
        for (int cycle = 0; cycle < 40 && !width_core_left; cycle++) begin
          @(posedge clk_core);
        end
        traffic = 1'b0;
      end
    join
    fabric_cycles(10);
    width_core_armed = 1'b0;
    served.delete();

    if (!width_core_closed || !width_core_entered || !width_core_left) begin
      fail($sformatf("core reset of minimum width at phase %0.3f ns: closed %b, entered %b, left %b", phase,
                     width_core_closed, width_core_entered, width_core_left));
    end
    width_refused += refused_reads;
    read_ok(STATUS, 32'h0000_0002);
    if (late_response === OKAY) begin
      read_ok(ACTIVE_BANK, 32'h0000_0F0F);
    end else if (late_response === SLVERR) begin
      read_ok(ACTIVE_BANK, 32'd0);
    end else begin
      fail("access after a core reset of minimum width had no response");
    end
    write_ok(ACTIVE_BANK, 32'd0);
    write_ok(STATUS, 32'h0000_0002);
  endtask

  task automatic fabric_width_case(input realtime phase, input int kind);
    logic [31:0] data;
    logic [1:0]  response;
    bit          dropped;
    logic [15:0] bank;

    bank        = 16'h4000 | 16'($rtoi(phase * 100.0));
    latency_min = 6;
    latency_max = 12;
    write_ok(CTRL, 32'h0007_0000);
    write_ok(WIN_ADDR, 32'h0000_0456);
    write_ok(WIN_DATA_LO, 32'h1111_2222);
    write_ok(WIN_DATA_HI, 32'h3333_4444);
    width_fabric_edges   = 0;
    width_fabric_fell    = 1'b0;
    width_fabric_closed  = 1'b0;
    width_fabric_entered = 1'b0;
    width_fabric_left    = 1'b0;
    width_fabric_armed   = 1'b1;

    // one access open while the reset falls, dropped by the master
    @(negedge clk_fabric);
    fork
      begin
        case (kind)
          0:       read_access(STATUS, data, response, dropped);
          1:       write_access(ACTIVE_BANK, 32'h0000_00FF, 4'hF, 0, response, dropped);
          default: read_access(CTRL, data, response, dropped);
        endcase
      end
      begin
        wait_phase(phase);
        rst_fabric_n      = 1'b0;
        width_fabric_fall = $realtime;
        width_fabric_fell = 1'b1;
        @(posedge clk_fabric);
        master_reset = 1'b1;
        #(width_fabric_fall + FABRIC_MINIMUM - $realtime);
        rst_fabric_n = 1'b1;
      end
    join
    @(negedge clk_fabric);
    master_reset = 1'b0;
    latency_min  = 1;
    latency_max  = 3;

    // access raised in the first cycle after the pulse ends
    write_access(ACTIVE_BANK, {16'd0, bank}, 4'hF, 0, response, dropped);
    if (response !== OKAY) begin
      fail($sformatf("first access after a fabric reset of minimum width at phase %0.3f ns: %b", phase, response));
    end
    if (ready_cycles > 5) begin
      fail($sformatf("AXI ready rose at fabric edge %0d after a fabric reset of minimum width", ready_cycles));
    end
    wait (!serving);
    fabric_cycles(2);
    width_fabric_armed = 1'b0;
    served.delete();
    if (!width_fabric_closed || !width_fabric_entered || !width_fabric_left) begin
      fail($sformatf("fabric reset of minimum width at phase %0.3f ns: closed %b, entered %b, left %b", phase,
                     width_fabric_closed, width_fabric_entered, width_fabric_left));
    end
    read_ok(CTRL, 32'd0);
    read_ok(WIN_ADDR, 32'd0);
    read_ok(WIN_DATA_LO, 32'd0);
    read_ok(WIN_DATA_HI, 32'd0);
    read_ok(ACTIVE_BANK, {16'd0, bank});
    write_ok(ACTIVE_BANK, 32'd0);
  endtask

  task automatic test_minimum_width();
    realtime core_phases [10] = '{0.01, 1.3, 3.0, 3.52, 5.9, 7.032, 7.052, 9.4, 12.1, 14.074};
    realtime fabric_phases [8] = '{0.01, 2.2, 3.52, 7.032, 7.052, 10.56, 12.9, 14.074};
    $display("test: resets of the minimum width");
    latency_min = 1;
    latency_max = 3;
    foreach (core_phases[i]) begin
      core_width_case(core_phases[i]);
    end
    $display("COVER STATUS reads refused across core resets of minimum width: %0d", width_refused);
    if (width_refused == 0) begin
      fail("no STATUS read was refused across the core resets of minimum width");
    end
    foreach (fabric_phases[i]) begin
      for (int kind = 0; kind < 3; kind++) begin
        fabric_width_case(fabric_phases[i], kind);
      end
    end
  endtask

  // Access lengths at the ports, in fabric cycles from valid to response
  task automatic measure_cycles();
    logic [1:0]  response;
    logic [31:0] data;
    bit          dropped;
    int          start_edges;
    $display("test: access lengths");
    latency_min = 1;
    latency_max = 1;
    start_edges = fabric_edges;
    write_access(CTRL, 32'd0, 4'hF, 0, response, dropped);
    $display("FIGURE fabric_write_cycles %0d", fabric_edges - start_edges);
    start_edges = fabric_edges;
    read_access(CTRL, data, response, dropped);
    $display("FIGURE fabric_read_cycles %0d", fabric_edges - start_edges);
    start_edges = fabric_edges;
    write_access(ACTIVE_BANK, 32'd0, 4'hF, 0, response, dropped);
    $display("FIGURE core_write_cycles_ack1 %0d", fabric_edges - start_edges);
    start_edges = fabric_edges;
    read_access(ACTIVE_BANK, data, response, dropped);
    $display("FIGURE core_read_cycles_ack1 %0d", fabric_edges - start_edges);
    served.delete();
    latency_max = 3;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    raise_seq_err = 1'b0;
    preload       = 1'b0;

    // power-up: both resets
    repeat (6) @(posedge clk_core);
    #1.1;
    rst_core_n   = 1'b1;
    #2.0;
    rst_fabric_n = 1'b1;
    fabric_cycles(6);

    test_reset_values();
    test_registers();
    test_w1c();
    test_errors();
    test_simultaneous();
    test_window_capture();
    measure_cycles();
    response_delay_max = 3;
    test_registers();
    response_delay_max = 0;
    test_core_reset();
    test_fabric_reset();
    test_minimum_width();

    fabric_cycles(4);
    $display("COVER follower answered an open access in core reset: %0d", cover_follow_answer);
    $display("COVER request orphaned by a fabric reset: %0d", cover_orphan);
    $display("COVER acknowledge discarded after a fabric reset: %0d", cover_discarded);
    $display("COVER acknowledge answered in the first core reset cycle: %0d", cover_answer_inreset);
    $display("COVER core access refused while the core is down: %0d", cover_refused_down);
    if (cover_follow_answer == 0 || cover_orphan == 0 || cover_discarded == 0 || cover_refused_down == 0) begin
      fail("a crossing case was never reached");
    end
    if (errors == 0) begin
      $display("PASS axi_regs_tb");
    end else begin
      $display("FAIL axi_regs_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
