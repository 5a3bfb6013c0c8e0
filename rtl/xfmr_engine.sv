// ============================================================================
// xfmr_engine.sv : transformer engine top level
// ============================================================================

module xfmr_engine
  import xfmr_pkg::*;
(
  // clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // voltages in
  input  logic [63:0] sv_data,
  input  logic        sv_valid,
  output logic        sv_ready,
  input  logic [3:0]  sv_index,
  input  logic        sv_first,

  // history currents out
  output logic [63:0] sh_data,
  output logic        sh_valid,
  input  logic        sh_ready,
  output logic [3:0]  sh_index,
  output logic [1:0]  sh_beat,

  // rebuilt matrices out
  output logic [63:0] sm_data,
  output logic        sm_valid,
  input  logic        sm_ready,
  output logic [3:0]  sm_index,
  output logic [3:0]  sm_beat,

  // register access
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready
);

  localparam int MEMORIES   = 8;
  localparam int COEF_A     = 0;
  localparam int COEF_B     = 2;
  localparam int MAG        = 4;
  localparam int STATE      = 6;

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_close_n;
  logic core_rst_n;
  logic fabric_close_n;
  logic fabric_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .close_n   (core_close_n),
    .rst_n     (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .close_n   (fabric_close_n),
    .rst_n     (fabric_rst_n)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                     cfg_enable;
  logic [INDEX_WIDTH-1:0]   cfg_last;
  logic                     core_reset_flag;
  logic                     fabric_down;
  logic                     creg_req;
  logic                     creg_write;
  logic [11:0]              creg_addr;
  logic [31:0]              creg_wdata;
  logic [10:0]              creg_win_addr;
  logic [63:0]              creg_win_wdata;
  logic                     creg_ack;
  logic                     creg_err;
  logic [31:0]              creg_rdata;
  logic [63:0]              creg_win_rdata;

  axi_regs u_axi_regs (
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
  // Stall
  // ==========================================================================

  // One copy per floorplan region, each fed straight from the ports. The
  // top band holds the lanes, sequencer and output stage, the left band the
  // integrators and the state and table memories.
  logic rebuild_busy;
  logic stall_next;
  logic stall_top;
  logic stall_left;

  assign stall_next = (sh_valid & ~sh_ready) | (sm_valid & ~sm_ready) | rebuild_busy;

  // Kept apart, since synthesis would merge the two equal registers
  (* keep *)
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stall_top <= 1'b0;
    end else begin
      stall_top <= stall_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stall_left <= 1'b0;
    end else begin
      stall_left <= stall_next;
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                           issue_start;
  logic [PHASE_WIDTH-1:0]         issue_phase;
  logic [INDEX_WIDTH-1:0]         issue_index;
  logic                           mult_valid;
  logic [PHASE_WIDTH-1:0]         mult_phase;
  logic                           acc_valid;
  logic [PHASE_WIDTH-1:0]         acc_phase;
  logic [INDEX_WIDTH-1:0]         acc_index;
  logic [1:0]                     receive_beat;
  logic [INDEX_WIDTH-1:0]         receive_index;
  logic                           coef_arrive;
  logic [2:0]                     coef_rel;
  logic                           coef_read_next;
  logic [7:0]                     coef_addr_next;
  logic                           coef_bank_next;
  logic                           mag_read_next;
  logic [7:0]                     mag_addr_next;
  logic                           state_read_next;
  logic [7:0]                     state_addr_next;
  logic                           state_side_next;
  logic                           pingpong;
  logic                           drained;
  logic                           mark;
  logic [LIMBS-1:0]               changed;
  logic                           rebuild_start;
  logic [INDEX_WIDTH-1:0]         rebuild_index;
  logic                           rebuild_bank;
  logic                           busy;
  logic [TRANSFORMERS-1:0]        active_bank;
  logic [TRANSFORMERS-1:0]        pending;
  logic [31:0]                    step_count;
  logic [31:0]                    rebuild_count;
  logic [31:0]                    defer_count;
  logic [4:0]                     max_wait;
  logic                           bank_write;
  logic [TRANSFORMERS-1:0]        bank_wdata;
  logic [7:0]                     mag_tag;

  step_sequencer u_sequencer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .close_n         (core_close_n),
    .scan_en         (scan_en),
    .hold            (stall_top),
    .stall_next      (stall_next),
    .cfg_enable      (cfg_enable),
    .cfg_last        (cfg_last),
    .fabric_down     (fabric_down),
    .core_reset_flag (core_reset_flag),
    .sv_valid        (sv_valid),
    .sv_ready        (sv_ready),
    .receive_beat    (receive_beat),
    .receive_index   (receive_index),
    .issue_start     (issue_start),
    .issue_phase     (issue_phase),
    .issue_index     (issue_index),
    .mult_valid      (mult_valid),
    .mult_phase      (mult_phase),
    .acc_valid       (acc_valid),
    .acc_phase       (acc_phase),
    .acc_index       (acc_index),
    .coef_arrive     (coef_arrive),
    .coef_rel        (coef_rel),
    .coef_read_next  (coef_read_next),
    .coef_addr_next  (coef_addr_next),
    .coef_bank_next  (coef_bank_next),
    .mag_read_next   (mag_read_next),
    .mag_addr_next   (mag_addr_next),
    .state_read_next (state_read_next),
    .state_addr_next (state_addr_next),
    .state_side_next (state_side_next),
    .pingpong        (pingpong),
    .drained         (drained),
    .mark            (mark),
    .mark_index      (mag_tag[7:4]),
    .mark_changed    (|changed),
    .rebuild_busy    (rebuild_busy),
    .rebuild_start   (rebuild_start),
    .rebuild_index   (rebuild_index),
    .rebuild_bank    (rebuild_bank),
    .busy            (busy),
    .active_bank     (active_bank),
    .pending         (pending),
    .step_count      (step_count),
    .rebuild_count   (rebuild_count),
    .defer_count     (defer_count),
    .max_wait        (max_wait),
    .bank_write      (bank_write),
    .bank_wdata      (bank_wdata)
  );

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  logic [MEMORIES-1:0]            mem_enable;
  logic [MEMORIES-1:0]            mem_write;
  logic [MEMORIES-1:0][7:0]       mem_addr;
  logic [MEMORIES-1:0][63:0]      mem_wdata;
  logic [MEMORIES-1:0][63:0]      mem_rdata;
  logic [MEMORIES-1:0]            mem_rvalid;

  logic                           state_write;
  logic [7:0]                     state_waddr;
  logic [63:0]                    state_wdata;

  logic                           rb_coef_enable;
  logic                           rb_coef_write;
  logic                           rb_coef_bank;
  logic                           rb_coef_enable_next;
  logic                           rb_coef_write_next;
  logic                           rb_coef_write_pending;
  logic                           rb_coef_bank_next;
  logic [7:0]                     rb_coef_addr_next;
  logic [WIDE_WIDTH-1:0]          rb_coef_wdata_next;
  logic                           rb_mag_enable_next;
  logic [7:0]                     rb_mag_addr_next;

  logic                           win_enable;
  logic [2:0]                     win_select;
  logic [7:0]                     win_addr;
  logic [63:0]                    win_wdata;
  logic [MEMORIES-1:0]            win_hit;
  logic [MEMORIES-1:0]            win_write_hit;

  // Every memory input is driven from a flip-flop, since the memory clocks
  // are tapped ahead of the logic clocks. Each source offers the access of
  // the next cycle, and the port registers take the one that owns the port.
  // The rebuild owns the coefficient and table ports while it runs, the
  // window only while the engine is stopped, the datapath otherwise. The
  // window offers its access from registers, with a hit bit per memory. The
  // datapath reads come already held by the stall of the next cycle.
  // State writes are the exception: the output stage forms them too late,
  // so they reach the memory one cycle after their request. The two state
  // memories are read and written on separate sides within a step, and the
  // sequencer closes a step only after its last write has landed.
  logic                           rebuild_owns;
  logic [MEMORIES-1:0]            enable_next;
  logic [MEMORIES-1:0]            write_next;
  logic [MEMORIES-1:0][7:0]       addr_next;
  logic [MEMORIES-1:0]            write_hit;
  logic [MEMORIES-1:0]            read_hit;
  logic                           coef_wdata_load;
  logic                           state_wdata_load;
  logic [1:0][63:0]               coef_wdata_next;
  logic [63:0]                    state_wdata_next;

  assign rebuild_owns = rebuild_start || rebuild_busy;

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_port
    if (memory < MAG) begin : g_coef
      localparam logic BANK = memory >= COEF_B;

      assign write_hit[memory]   = rb_coef_enable_next && rb_coef_write_next && rb_coef_bank_next == BANK;
      assign read_hit[memory]    = (rb_coef_enable_next && !rb_coef_write_next && rb_coef_bank_next == BANK)
                                 || (coef_read_next && coef_bank_next == BANK);
      assign enable_next[memory] = write_hit[memory] || read_hit[memory] || win_hit[memory];
      assign write_next[memory]  = write_hit[memory] || win_write_hit[memory];
      assign addr_next[memory]   = rebuild_owns    ? rb_coef_addr_next
                                 : win_hit[memory] ? win_addr
                                 :                   coef_addr_next;
    end else if (memory < STATE) begin : g_mag
      assign write_hit[memory]   = 1'b0;
      assign read_hit[memory]    = rb_mag_enable_next || mag_read_next;
      assign enable_next[memory] = read_hit[memory] || win_hit[memory];
      assign write_next[memory]  = win_write_hit[memory];
      assign addr_next[memory]   = rebuild_owns    ? rb_mag_addr_next
                                 : win_hit[memory] ? win_addr
                                 :                   mag_addr_next;
    end else begin : g_state
      localparam logic SIDE = memory == STATE + 1;

      assign write_hit[memory]   = state_write && pingpong != SIDE;
      assign read_hit[memory]    = state_read_next && state_side_next == SIDE;
      assign enable_next[memory] = write_hit[memory] || read_hit[memory] || win_hit[memory];
      assign write_next[memory]  = write_hit[memory] || win_write_hit[memory];
      assign addr_next[memory]   = write_hit[memory] ? state_waddr
                                 : win_hit[memory]   ? win_addr
                                 :                     state_addr_next;
    end
  end

  // Kept apart, so that each memory has its own port registers beside its
  // pins, where synthesis would share the equal ones of a bank
  (* keep *)
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_enable <= '0;
      mem_write  <= '0;
    end else begin
      mem_enable <= enable_next;
      mem_write  <= write_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    mem_addr <= addr_next;
  end

  // Write data, one register per half of the coefficient banks and one for
  // the state pair. Only the window writes the tables, from its own data
  // register. The coefficient data also loads while a rebuild write waits
  // on sm_ready, to keep that late port off the gate enable.
  logic             coef_wdata_clk;
  logic             state_wdata_clk;
  logic [1:0][63:0] coef_port_wdata;
  logic [63:0]      state_port_wdata;

  assign coef_wdata_load  = (rebuild_owns && rb_coef_write_pending)
                          || (|win_write_hit[MAG-1:0]);
  assign state_wdata_load = state_write
                          || (|win_write_hit[MEMORIES-1:STATE]);

  for (genvar half = 0; half < 2; half++) begin : g_coef_wdata
    assign coef_wdata_next[half] = rebuild_owns ? rb_coef_wdata_next[64 * half +: 64] : win_wdata;
  end

  assign state_wdata_next = state_write ? state_wdata : win_wdata;

  clock_gate u_coef_wdata_gate (
    .clk     (clk_core),
    .enable  (coef_wdata_load),
    .test_en (scan_en),
    .gclk    (coef_wdata_clk)
  );

  clock_gate u_state_wdata_gate (
    .clk     (clk_core),
    .enable  (state_wdata_load),
    .test_en (scan_en),
    .gclk    (state_wdata_clk)
  );

  always_ff @(posedge coef_wdata_clk) begin
    coef_port_wdata <= coef_wdata_next;
  end

  always_ff @(posedge state_wdata_clk) begin
    state_port_wdata <= state_wdata_next;
  end

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_wdata
    if (memory < MAG) begin : g_coef
      assign mem_wdata[memory] = coef_port_wdata[memory % 2];
    end else if (memory < STATE) begin : g_mag
      assign mem_wdata[memory] = win_wdata;
    end else begin : g_state
      assign mem_wdata[memory] = state_port_wdata;
    end
  end

  // Datapath reads as they reach the ports, for the read tags
  logic                           coef_read;
  logic [7:0]                     coef_addr;
  logic                           coef_bank;
  logic                           mag_read;
  logic [7:0]                     mag_addr;
  logic                           state_read;
  logic [7:0]                     state_addr;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_read  <= 1'b0;
      mag_read   <= 1'b0;
      state_read <= 1'b0;
    end else begin
      coef_read  <= coef_read_next;
      mag_read   <= mag_read_next;
      state_read <= state_read_next;
    end
  end

  always_ff @(posedge clk_core) begin
    coef_addr  <= coef_addr_next;
    coef_bank  <= coef_bank_next;
    mag_addr   <= mag_addr_next;
    state_addr <= state_addr_next;
  end

  sram_256x64 u_coef_a0 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .enable    (mem_enable[COEF_A]),
    .write     (mem_write[COEF_A]),
    .addr      (mem_addr[COEF_A]),
    .wdata     (mem_wdata[COEF_A]),
    .rdata     (mem_rdata[COEF_A]),
    .rvalid    (mem_rvalid[COEF_A])
  );

  sram_256x64 u_coef_a1 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .enable    (mem_enable[COEF_A + 1]),
    .write     (mem_write[COEF_A + 1]),
    .addr      (mem_addr[COEF_A + 1]),
    .wdata     (mem_wdata[COEF_A + 1]),
    .rdata     (mem_rdata[COEF_A + 1]),
    .rvalid    (mem_rvalid[COEF_A + 1])
  );

  sram_256x64 u_coef_b0 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .enable    (mem_enable[COEF_B]),
    .write     (mem_write[COEF_B]),
    .addr      (mem_addr[COEF_B]),
    .wdata     (mem_wdata[COEF_B]),
    .rdata     (mem_rdata[COEF_B]),
    .rvalid    (mem_rvalid[COEF_B])
  );

  sram_256x64 u_coef_b1 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .enable    (mem_enable[COEF_B + 1]),
    .write     (mem_write[COEF_B + 1]),
    .addr      (mem_addr[COEF_B + 1]),
    .wdata     (mem_wdata[COEF_B + 1]),
    .rdata     (mem_rdata[COEF_B + 1]),
    .rvalid    (mem_rvalid[COEF_B + 1])
  );

  sram_256x64 u_mag0 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .enable    (mem_enable[MAG]),
    .write     (mem_write[MAG]),
    .addr      (mem_addr[MAG]),
    .wdata     (mem_wdata[MAG]),
    .rdata     (mem_rdata[MAG]),
    .rvalid    (mem_rvalid[MAG])
  );

  sram_256x64 u_mag1 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .enable    (mem_enable[MAG + 1]),
    .write     (mem_write[MAG + 1]),
    .addr      (mem_addr[MAG + 1]),
    .wdata     (mem_wdata[MAG + 1]),
    .rdata     (mem_rdata[MAG + 1]),
    .rvalid    (mem_rvalid[MAG + 1])
  );

  sram_256x64 u_state0 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .enable    (mem_enable[STATE]),
    .write     (mem_write[STATE]),
    .addr      (mem_addr[STATE]),
    .wdata     (mem_wdata[STATE]),
    .rdata     (mem_rdata[STATE]),
    .rvalid    (mem_rvalid[STATE])
  );

  sram_256x64 u_state1 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .enable    (mem_enable[STATE + 1]),
    .write     (mem_write[STATE + 1]),
    .addr      (mem_addr[STATE + 1]),
    .wdata     (mem_wdata[STATE + 1]),
    .rdata     (mem_rdata[STATE + 1]),
    .rvalid    (mem_rvalid[STATE + 1])
  );

  // ==========================================================================
  // Read tags
  // ==========================================================================

  // Tags follow each datapath read to its data, whatever the stall, so that
  // every word is captured on arrival and none is lost while a consumer is
  // held.
  logic                           mag_read_tag;
  logic [7:0]                     mag_addr_tag;
  logic                           mag_arrive;
  logic                           state_read_tag;
  logic [3:0]                     state_word_tag;
  logic                           state_arrive;
  logic [3:0]                     state_word;
  logic [WIDE_WIDTH-1:0]          mag_rdata;
  logic [63:0]                    state_rdata;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_arrive    <= 1'b0;
      mag_read_tag   <= 1'b0;
      mag_arrive     <= 1'b0;
      state_read_tag <= 1'b0;
      state_arrive   <= 1'b0;
    end else begin
      coef_arrive    <= coef_read;
      mag_read_tag   <= mag_read;
      mag_arrive     <= mag_read_tag;
      state_read_tag <= state_read;
      state_arrive   <= state_read_tag;
    end
  end

  always_ff @(posedge clk_core) begin
    mag_addr_tag   <= mag_addr;
    mag_tag        <= mag_addr_tag;
    state_word_tag <= state_addr[3:0];
    state_word     <= state_word_tag;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The read multiplexers also serve the rebuild and the window, which
  // never run together with the datapath
  logic                                  state_side;
  logic                                  coef_side;
  logic [WIDE_WIDTH-1:0]                 newest;
  logic [63:0]                           window_rdata;

  // Side tags
  // Each read records which memory of a pair it went to, and the tag moves
  // with the data, so the read multiplexers select from flip-flops and not
  // from the engine's mode.
  logic coef_read_a;
  logic coef_read_b;
  logic state_read_0;
  logic state_read_1;
  logic coef_tag_valid;
  logic coef_tag_side;
  logic state_tag_valid;
  logic state_tag_side;

  assign coef_read_a  = (mem_enable[COEF_A] && !mem_write[COEF_A]) || (mem_enable[COEF_A + 1] && !mem_write[COEF_A + 1]);
  assign coef_read_b  = (mem_enable[COEF_B] && !mem_write[COEF_B]) || (mem_enable[COEF_B + 1] && !mem_write[COEF_B + 1]);
  assign state_read_0 = mem_enable[STATE] && !mem_write[STATE];
  assign state_read_1 = mem_enable[STATE + 1] && !mem_write[STATE + 1];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_tag_valid  <= 1'b0;
      coef_tag_side   <= 1'b0;
      coef_side       <= 1'b0;
      state_tag_valid <= 1'b0;
      state_tag_side  <= 1'b0;
      state_side      <= 1'b0;
    end else begin
      coef_tag_valid  <= coef_read_a || coef_read_b;
      coef_tag_side   <= coef_read_b;
      state_tag_valid <= state_read_0 || state_read_1;
      state_tag_side  <= state_read_1;
      if (coef_tag_valid) begin
        coef_side <= coef_tag_side;
      end
      if (state_tag_valid) begin
        state_side <= state_tag_side;
      end
    end
  end

  assign mag_rdata   = {mem_rdata[MAG + 1], mem_rdata[MAG]};
  assign state_rdata = state_side ? mem_rdata[STATE + 1] : mem_rdata[STATE];
  assign newest      = coef_side ? {mem_rdata[COEF_B + 1], mem_rdata[COEF_B]} : {mem_rdata[COEF_A + 1], mem_rdata[COEF_A]};

  always_comb begin
    case (win_select[2:1])
      2'd0,
      2'd1:    window_rdata = win_select[0] ? newest[127:64]    : newest[63:0];
      2'd2:    window_rdata = win_select[0] ? mag_rdata[127:64] : mag_rdata[63:0];
      default: window_rdata = state_rdata;
    endcase
  end

  // ==========================================================================
  // Coefficient staging
  // ==========================================================================

  // When a word lands in the wrapper registers, the word it replaces moves
  // to the first copy. The lanes pick each entry from the newest word or a
  // copy, so a stall never lets a landing word overwrite an unused one.
  logic [COEF_STAGE-1:0][WIDE_WIDTH-1:0] staging;
  logic [COEF_STAGE:0][WIDE_WIDTH-1:0]   coef_window;
  logic                                  staging_clk;

  assign coef_window = {staging, newest};

  clock_gate u_staging_gate (
    .clk     (clk_core),
    .enable  (coef_arrive),
    .test_en (scan_en),
    .gclk    (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging[0]  <= newest;
    for (int copy = 1; copy < COEF_STAGE; copy++) begin
      staging[copy] <= staging[copy - 1];
    end
  end

  // ==========================================================================
  // Voltages and lanes
  // ==========================================================================

  logic [2:0][BEAT_WIDTH-1:0]                       beats;
  logic                                             sequence_error;
  logic [LANES-1:0][TERMINALS-1:0][SUM_WIDTH-1:0]   partial;

  input_stage u_input (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .sv_data        (sv_data),
    .sv_valid       (sv_valid),
    .sv_ready       (sv_ready),
    .sv_index       (sv_index),
    .sv_first       (sv_first),
    .receive_beat   (receive_beat),
    .receive_index  (receive_index),
    .beats          (beats),
    .sequence_error (sequence_error)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (clk_core),
      .hold        (stall_top),
      .scan_en     (scan_en),
      .issue_phase (issue_phase),
      .coef_rel    (coef_rel),
      .coef_window (coef_window),
      .beats       (beats),
      .mult_valid  (mult_valid),
      .mult_phase  (mult_phase),
      .partial     (partial[lane])
    );
  end

  // ==========================================================================
  // Flux integrators
  // ==========================================================================

  logic [LIMBS-1:0][FLUX_WIDTH-1:0]   flux;
  logic [LIMBS-1:0][VALUE_WIDTH-1:0]  offset_step;
  logic [LIMBS-1:0]                   marks;
  logic                               seg_write;
  logic [INDEX_WIDTH-1:0]             seg_index;
  logic [LIMBS*SEG_WIDTH-1:0]         seg_wdata;
  logic [LIMBS*SEG_WIDTH-1:0]         seg_host;
  logic [LIMBS*SEG_WIDTH-1:0]         seg_rebuild;
  logic [2:0][VALUE_WIDTH-1:0]        limb_voltage;

  assign limb_voltage = {beats[1][31:0], beats[0][63:32], beats[0][31:0]};

  for (genvar limb = 0; limb < LIMBS; limb++) begin : g_limb
    flux_integrator #(
      .LIMB (limb)
    ) u_integrator (
      .clk               (clk_core),
      .rst_n             (core_rst_n),
      .hold              (stall_left),
      .scan_en           (scan_en),
      .start             (issue_start),
      .voltage           (limb_voltage[limb]),
      .state_arrive      (state_arrive),
      .state_word        (state_word),
      .state_rdata       (state_rdata),
      .mag_arrive        (mag_arrive),
      .mag_addr          (mag_tag),
      .mag_rdata         (mag_rdata),
      .seg_write         (seg_write),
      .seg_write_index   (seg_index),
      .seg_wdata         (seg_wdata[SEG_WIDTH * limb +: SEG_WIDTH]),
      .seg_host_index    (seg_index),
      .seg_host_rdata    (seg_host[SEG_WIDTH * limb +: SEG_WIDTH]),
      .seg_rebuild_index (rebuild_index),
      .seg_rebuild_rdata (seg_rebuild[SEG_WIDTH * limb +: SEG_WIDTH]),
      .flux              (flux[limb]),
      .offset_step       (offset_step[limb]),
      .mark              (marks[limb]),
      .changed           (changed[limb])
    );
  end

  assign mark = marks[0];

  // ==========================================================================
  // Output stage
  // ==========================================================================

  output_stage u_output (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .close_n      (core_close_n),
    .hold         (stall_top),
    .scan_en      (scan_en),
    .partial      (partial),
    .offset_step  (offset_step),
    .acc_valid    (acc_valid),
    .acc_phase    (acc_phase),
    .acc_index    (acc_index),
    .state_arrive (state_arrive),
    .state_word   (state_word),
    .state_rdata  (state_rdata),
    .issue_start  (issue_start),
    .issue_index  (issue_index),
    .beats        (beats),
    .flux         (flux),
    .state_write  (state_write),
    .state_waddr  (state_waddr),
    .state_wdata  (state_wdata),
    .drained      (drained),
    .sh_data      (sh_data),
    .sh_valid     (sh_valid),
    .sh_ready     (sh_ready),
    .sh_index     (sh_index),
    .sh_beat      (sh_beat)
  );

  // ==========================================================================
  // Rebuild unit
  // ==========================================================================

  logic                   rb_coef_rvalid;
  logic [WIDE_WIDTH-1:0]  rb_coef_rdata;

  assign rb_coef_rvalid = rebuild_bank ? mem_rvalid[COEF_B] : mem_rvalid[COEF_A];
  assign rb_coef_rdata  = newest;

  rebuild_unit u_rebuild (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .close_n            (core_close_n),
    .scan_en            (scan_en),
    .start              (rebuild_start),
    .index              (rebuild_index),
    .bank               (rebuild_bank),
    .seg                (seg_rebuild),
    .busy               (rebuild_busy),
    .done               (),
    .coef_enable        (rb_coef_enable),
    .coef_write         (rb_coef_write),
    .coef_bank          (rb_coef_bank),
    .coef_addr          (),
    .coef_wdata         (),
    .coef_rvalid        (rb_coef_rvalid),
    .coef_rdata         (rb_coef_rdata),
    .mag_enable         (),
    .mag_addr           (),
    .mag_rvalid         (mem_rvalid[MAG]),
    .coef_enable_next   (rb_coef_enable_next),
    .coef_write_next    (rb_coef_write_next),
    .coef_write_pending (rb_coef_write_pending),
    .coef_bank_next     (rb_coef_bank_next),
    .coef_addr_next     (rb_coef_addr_next),
    .coef_wdata_next    (rb_coef_wdata_next),
    .mag_enable_next    (rb_mag_enable_next),
    .mag_addr_next      (rb_mag_addr_next),
    .mag_rdata          (mag_rdata),
    .sm_data            (sm_data),
    .sm_valid           (sm_valid),
    .sm_ready           (sm_ready),
    .sm_index           (sm_index),
    .sm_beat            (sm_beat)
  );

  // ==========================================================================
  // Core register file
  // ==========================================================================

  core_regs u_core_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .creg_req         (creg_req),
    .creg_write       (creg_write),
    .creg_addr        (creg_addr),
    .creg_wdata       (creg_wdata),
    .creg_win_addr    (creg_win_addr),
    .creg_win_wdata   (creg_win_wdata),
    .creg_ack         (creg_ack),
    .creg_err         (creg_err),
    .creg_rdata       (creg_rdata),
    .creg_win_rdata   (creg_win_rdata),
    .cfg_enable       (cfg_enable),
    .busy             (busy),
    .pingpong         (pingpong),
    .sequence_error   (sequence_error),
    .step_count       (step_count),
    .rebuild_count    (rebuild_count),
    .defer_count      (defer_count),
    .max_wait         (max_wait),
    .active_bank      (active_bank),
    .pending          (pending),
    .bank_write       (bank_write),
    .bank_wdata       (bank_wdata),
    .seg_write        (seg_write),
    .seg_index        (seg_index),
    .seg_wdata        (seg_wdata),
    .seg_rdata        (seg_host),
    .win_enable       (win_enable),
    .win_write        (),
    .win_select       (win_select),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .win_hit          (win_hit),
    .win_write_hit    (win_write_hit),
    .win_rvalid       (mem_rvalid[win_select]),
    .win_rdata        (window_rdata)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The rebuild runs on a drained datapath, the window on a stopped engine
  always_ff @(posedge clk_core) begin
    if (core_rst_n) begin
      assert (!(rebuild_busy && (coef_read || mag_read || state_read || state_write)));
      assert (!(win_enable && busy));
      assert (!(rb_coef_enable && rb_coef_bank == rebuild_bank && rb_coef_write));
    end
  end

  // One source per port and cycle, and the bank bits current at each read
  always_ff @(posedge clk_core) begin
    if (core_rst_n) begin
      assert (rebuild_owns || !(rb_coef_enable_next || rb_mag_enable_next));
      assert (!(rebuild_owns && (coef_read_next || mag_read_next || win_enable)));
      assert (!(win_enable && (coef_read_next || mag_read_next || state_read_next || state_write)));
      assert (!(write_hit[STATE] && read_hit[STATE]) && !(write_hit[STATE + 1] && read_hit[STATE + 1]));
      assert (!coef_read || coef_bank == active_bank[coef_addr[7:4]]);
      assert (!(|write_next[MAG-1:0]) || coef_wdata_load);
    end
  end

endmodule
