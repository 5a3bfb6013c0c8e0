// ============================================================================
// core_regs.sv : core register file and memory window
// ============================================================================

module core_regs
  import xfmr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // core register bus
  input  logic                                 creg_req,
  input  logic                                 creg_write,
  input  logic [11:0]                          creg_addr,
  input  logic [31:0]                          creg_wdata,
  input  logic [10:0]                          creg_win_addr,
  input  logic [63:0]                          creg_win_wdata,
  output logic                                 creg_ack,
  output logic                                 creg_err,
  output logic [31:0]                          creg_rdata,
  output logic [63:0]                          creg_win_rdata,
  input  logic                                 cfg_enable,

  // status
  input  logic                                 busy,
  input  logic                                 pingpong,
  input  logic                                 sequence_error,
  input  logic [31:0]                          step_count,
  input  logic [31:0]                          rebuild_count,
  input  logic [31:0]                          defer_count,
  input  logic [4:0]                           max_wait,
  input  logic [TRANSFORMERS-1:0]              active_bank,
  input  logic [TRANSFORMERS-1:0]              pending,
  output logic                                 bank_write,
  output logic [TRANSFORMERS-1:0]              bank_wdata,

  // segment registers
  output logic                                 seg_write,
  output logic [INDEX_WIDTH-1:0]               seg_index,
  output logic [LIMBS*SEG_WIDTH-1:0]           seg_wdata,
  input  logic [LIMBS*SEG_WIDTH-1:0]           seg_rdata,

  // memory window
  output logic                                 win_enable,
  output logic                                 win_write,
  output logic [2:0]                           win_select,
  output logic [7:0]                           win_addr,
  output logic [63:0]                          win_wdata,
  output logic [7:0]                           win_hit,
  output logic [7:0]                           win_write_hit,
  input  logic                                 win_rvalid,
  input  logic [63:0]                          win_rdata
);

  localparam logic [9:0] WORD_STATUS        = 10'h001;
  localparam logic [9:0] WORD_STEP_COUNT    = 10'h002;
  localparam logic [9:0] WORD_REBUILD_COUNT = 10'h003;
  localparam logic [9:0] WORD_DEFER_COUNT   = 10'h004;
  localparam logic [9:0] WORD_MAX_WAIT      = 10'h005;
  localparam logic [9:0] WORD_ACTIVE_BANK   = 10'h006;
  localparam logic [9:0] WORD_PENDING       = 10'h007;
  localparam logic [9:0] WORD_WIN_CMD       = 10'h00B;
  localparam logic [9:0] WORD_SEG           = 10'h010;

  localparam logic [1:0] COMMAND_WRITE      = 2'd1;
  localparam logic [1:0] COMMAND_READ       = 2'd2;

  localparam int STATUS_BUSY     = 0;
  localparam int STATUS_SEQ_ERR  = 2;
  localparam int STATUS_PINGPONG = 3;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [9:0]  word;
  logic        is_seg;
  logic        guarded;
  logic        refused;
  logic        known;
  logic [31:0] read_value;
  logic        seq_err;

  logic        read_only;
  logic        bad_value;

  assign word      = creg_addr[11:2];
  assign is_seg    = word[9:4] == WORD_SEG[9:4];
  assign seg_index = word[3:0];
  assign guarded   = is_seg || word == WORD_ACTIVE_BANK || word == WORD_WIN_CMD;
  assign read_only = word == WORD_STEP_COUNT || word == WORD_REBUILD_COUNT || word == WORD_DEFER_COUNT
                  || word == WORD_MAX_WAIT || word == WORD_PENDING;
  assign refused   = creg_write && ((guarded && (busy || cfg_enable)) || read_only || bad_value);

  // segment fields above 4, window commands other than 1 and 2
  always_comb begin
    bad_value = 1'b0;
    if (is_seg) begin
      for (int limb = 0; limb < LIMBS; limb++) begin
        if (creg_wdata[SEG_WIDTH * limb +: SEG_WIDTH] > SEG_WIDTH'(4)) begin
          bad_value = 1'b1;
        end
      end
    end
    if (word == WORD_WIN_CMD && creg_wdata != 32'(COMMAND_WRITE) && creg_wdata != 32'(COMMAND_READ)) begin
      bad_value = 1'b1;
    end
  end

  always_comb begin
    known      = 1'b1;
    read_value = '0;
    case (word)
      WORD_STATUS: begin
        read_value[STATUS_BUSY]     = busy;
        read_value[STATUS_SEQ_ERR]  = seq_err;
        read_value[STATUS_PINGPONG] = pingpong;
      end
      WORD_STEP_COUNT:    read_value = step_count;
      WORD_REBUILD_COUNT: read_value = rebuild_count;
      WORD_DEFER_COUNT:   read_value = defer_count;
      WORD_MAX_WAIT:      read_value = 32'(max_wait);
      WORD_ACTIVE_BANK:   read_value = 32'(active_bank);
      WORD_PENDING:       read_value = 32'(pending);
      WORD_WIN_CMD:       read_value = '0;
      default: begin
        known      = is_seg;
        read_value = 32'(seg_rdata);
      end
    endcase
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  logic accept;
  logic command;

  assign accept     = creg_req && creg_write && known && !refused;
  assign command    = accept && word == WORD_WIN_CMD;
  assign bank_write = accept && word == WORD_ACTIVE_BANK;
  assign bank_wdata = creg_wdata[TRANSFORMERS-1:0];
  assign seg_write  = accept && is_seg;
  assign seg_wdata  = creg_wdata[LIMBS*SEG_WIDTH-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_err <= 1'b0;
    end else if (sequence_error) begin
      seq_err <= 1'b1;
    end else if (accept && word == WORD_STATUS && creg_wdata[STATUS_SEQ_ERR]) begin
      seq_err <= 1'b0;
    end
  end

  // ==========================================================================
  // Window access
  // ==========================================================================

  // The window is only granted while the engine is stopped, so the memory
  // ports are free. The command is registered here with one hit bit per
  // memory, and the port registers take it in the next cycle, so that they
  // see no register bus decode. A write answers when the port registers
  // load, a read when the wrapper's read register loads.
  logic       window_command;
  logic       window_start;
  logic       window_read;
  logic       window_write;
  logic [7:0] window_decode;
  logic       window_wait;

  // The command is decoded again without the full register decode, which is
  // deeper. WIN_CMD is always known and guarded, so the two agree.
  assign window_command = creg_req && creg_write && word == WORD_WIN_CMD && !busy && !cfg_enable;
  assign window_read    = window_command && creg_wdata == 32'(COMMAND_READ);
  assign window_write   = window_command && creg_wdata == 32'(COMMAND_WRITE);
  assign window_start   = window_read || window_write;
  assign window_decode  = 8'b1 << creg_win_addr[10:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_enable    <= 1'b0;
      win_hit       <= '0;
      win_write_hit <= '0;
      window_wait   <= 1'b0;
    end else begin
      win_enable    <= window_start;
      win_hit       <= window_start ? window_decode : '0;
      win_write_hit <= window_write ? window_decode : '0;
      if (window_read) begin
        window_wait <= 1'b1;
      end else if (win_rvalid) begin
        window_wait <= 1'b0;
      end
    end
  end

  logic command_clk;

  clock_gate u_command_gate (
    .clk     (clk),
    .enable  (command),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    win_write  <= creg_wdata[1:0] == COMMAND_WRITE;
    win_select <= creg_win_addr[10:8];
    win_addr   <= creg_win_addr[7:0];
    win_wdata  <= creg_win_wdata;
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      creg_ack <= 1'b0;
      creg_err <= 1'b0;
    end else begin
      creg_ack <= (creg_req && !window_start) || (win_enable && win_write) || (window_wait && win_rvalid);
      if (creg_req) begin
        creg_err <= !known || refused;
      end
    end
  end

  logic read_clk;
  logic window_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (creg_req && !creg_write),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  clock_gate u_window_gate (
    .clk     (clk),
    .enable  (window_wait && win_rvalid),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge read_clk) begin
    creg_rdata <= read_value;
  end

  always_ff @(posedge window_clk) begin
    creg_win_rdata <= win_rdata;
  end

endmodule
