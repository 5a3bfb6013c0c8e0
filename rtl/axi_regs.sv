// ============================================================================
// axi_regs.sv : AXI4-Lite register slave and core crossing
// ============================================================================

module axi_regs (
  input  logic        clk_fabric,
  input  logic        clk_core,
  input  logic        fabric_rst_n,
  input  logic        fabric_close_n,
  input  logic        core_rst_n,
  input  logic        core_close_n,

  // AXI4-Lite slave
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
  input  logic        s_axi_rready,

  // configuration and status
  output logic        cfg_enable,
  output logic [3:0]  cfg_last,
  output logic        core_reset_flag,
  output logic        fabric_down,

  // core register bus
  output logic        creg_req,
  output logic        creg_write,
  output logic [11:0] creg_addr,
  output logic [31:0] creg_wdata,
  output logic [10:0] creg_win_addr,
  output logic [63:0] creg_win_wdata,
  input  logic        creg_ack,
  input  logic        creg_err,
  input  logic [31:0] creg_rdata,
  input  logic [63:0] creg_win_rdata
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] WORD_CTRL          = 10'h000;
  localparam logic [9:0] WORD_STATUS        = 10'h001;
  localparam logic [9:0] WORD_STEP_COUNT    = 10'h002;
  localparam logic [9:0] WORD_REBUILD_COUNT = 10'h003;
  localparam logic [9:0] WORD_DEFER_COUNT   = 10'h004;
  localparam logic [9:0] WORD_MAX_WAIT      = 10'h005;
  localparam logic [9:0] WORD_ACTIVE_BANK   = 10'h006;
  localparam logic [9:0] WORD_PENDING       = 10'h007;
  localparam logic [9:0] WORD_WIN_ADDR      = 10'h008;
  localparam logic [9:0] WORD_WIN_DATA_LO   = 10'h009;
  localparam logic [9:0] WORD_WIN_DATA_HI   = 10'h00A;
  localparam logic [9:0] WORD_WIN_CMD       = 10'h00B;
  localparam logic [9:0] WORD_SEG_FIRST     = 10'h010;
  localparam logic [9:0] WORD_SEG_LAST      = 10'h01F;

  localparam logic [1:0] RESP_OKAY          = 2'b00;
  localparam logic [1:0] RESP_SLVERR        = 2'b10;

  localparam logic [1:0] WINDOW_READ        = 2'd2;
  localparam int         STATUS_CORE_RESET  = 1;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    WAIT_CORE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;

  logic [10:0] window_address;
  logic [63:0] window_data;
  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        core_down;

  logic        response_toggle;
  logic        response_error;
  logic [63:0] response_data;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic        accept_write;
  logic        accept_read;
  logic [9:0]  access_address;
  logic        fabric_register;
  logic        core_register;
  logic        guarded_register;
  logic        strobe_error;
  logic        access_error;
  logic        dispatch;
  logic        fabric_write;
  logic [31:0] fabric_rdata;

  assign accept_write   = fabric_close_n & (state == ACCEPT_WRITE);
  assign accept_read    = fabric_close_n & (state == ACCEPT_READ);
  assign access_address = (state == ACCEPT_WRITE) ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];

  always_comb begin
    fabric_register = 1'b0;
    core_register   = 1'b0;
    case (access_address)
      WORD_CTRL,
      WORD_WIN_ADDR,
      WORD_WIN_DATA_LO,
      WORD_WIN_DATA_HI: fabric_register = 1'b1;
      WORD_STATUS,
      WORD_STEP_COUNT,
      WORD_REBUILD_COUNT,
      WORD_DEFER_COUNT,
      WORD_MAX_WAIT,
      WORD_ACTIVE_BANK,
      WORD_PENDING,
      WORD_WIN_CMD:     core_register   = 1'b1;
      default:          core_register   = (access_address >= WORD_SEG_FIRST) && (access_address <= WORD_SEG_LAST);
    endcase
  end

  assign guarded_register = (access_address == WORD_ACTIVE_BANK)
                          | (access_address == WORD_WIN_CMD)
                          | ((access_address >= WORD_SEG_FIRST) && (access_address <= WORD_SEG_LAST));

  // Errors decided here
  // The core side may add its own (a guarded write while STATUS.BUSY is set).
  assign strobe_error = accept_write & (s_axi_wstrb != 4'hF);

  assign access_error = strobe_error
                      | ~(fabric_register | core_register)
                      | (core_register & core_down)
                      | (accept_write & guarded_register & cfg_enable);

  assign dispatch     = (accept_write | accept_read) & core_register & ~access_error;
  assign fabric_write = accept_write & fabric_register & ~access_error;

  always_comb begin
    case (access_address)
      WORD_CTRL:        fabric_rdata = {12'd0, cfg_last, 15'd0, cfg_enable};
      WORD_WIN_ADDR:    fabric_rdata = {21'd0, window_address};
      WORD_WIN_DATA_LO: fabric_rdata = window_data[31:0];
      WORD_WIN_DATA_HI: fabric_rdata = window_data[63:32];
      default:          fabric_rdata = 32'd0;
    endcase
  end

  // ==========================================================================
  // Core response
  // ==========================================================================

  logic        response_arrived;
  logic        window_load;
  logic        status_clear;
  logic [31:0] core_rdata;

  assign response_arrived = fabric_close_n & (state == WAIT_CORE) & (response_toggle == request_toggle);

  assign window_load  = response_arrived & ~response_error & request_write
                      & (request_address == WORD_WIN_CMD) & (request_wdata[1:0] == WINDOW_READ);

  assign status_clear = response_arrived & ~response_error & request_write
                      & (request_address == WORD_STATUS) & request_wdata[STATUS_CORE_RESET];

  always_comb begin
    core_rdata = response_data[31:0];
    if (request_address == WORD_STATUS) begin
      core_rdata[STATUS_CORE_RESET] = core_reset_flag;
    end
  end

  // ==========================================================================
  // Channel state machine
  // ==========================================================================

  // Every AXI output is cleared by the port close, one fabric cycle before
  // the registers enter reset.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_close_n) begin
      state         <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
      s_axi_rdata   <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
            state         <= ACCEPT_WRITE;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state         <= ACCEPT_READ;
          end
        end

        ACCEPT_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          if (dispatch) begin
            state <= WAIT_CORE;
          end else begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= access_error ? RESP_SLVERR : RESP_OKAY;
            state        <= WRITE_RESPONSE;
          end
        end

        ACCEPT_READ: begin
          s_axi_arready <= 1'b0;
          if (dispatch) begin
            state <= WAIT_CORE;
          end else begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= access_error ? RESP_SLVERR : RESP_OKAY;
            s_axi_rdata  <= access_error ? 32'd0 : fabric_rdata;
            state        <= READ_RESPONSE;
          end
        end

        WAIT_CORE: begin
          if (response_arrived && request_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= response_error ? RESP_SLVERR : RESP_OKAY;
            state        <= WRITE_RESPONSE;
          end else if (response_arrived) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= response_error ? RESP_SLVERR : RESP_OKAY;
            s_axi_rdata  <= response_error ? 32'd0 : core_rdata;
            state        <= READ_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= RESP_OKAY;
            state        <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= RESP_OKAY;
            s_axi_rdata  <= 32'd0;
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Fabric registers
  // ==========================================================================

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      cfg_enable     <= 1'b0;
      cfg_last       <= 4'd0;
      window_address <= 11'd0;
      window_data    <= 64'd0;
      request_toggle <= 1'b0;
    end else begin
      if (fabric_write && access_address == WORD_CTRL) begin
        cfg_enable <= s_axi_wdata[0];
        cfg_last   <= s_axi_wdata[19:16];
      end

      if (fabric_write && access_address == WORD_WIN_ADDR) begin
        window_address <= s_axi_wdata[10:0];
      end

      if (fabric_write && access_address == WORD_WIN_DATA_LO) begin
        window_data[31:0] <= s_axi_wdata;
      end else if (window_load) begin
        window_data[31:0] <= response_data[31:0];
      end

      if (fabric_write && access_address == WORD_WIN_DATA_HI) begin
        window_data[63:32] <= s_axi_wdata;
      end else if (window_load) begin
        window_data[63:32] <= response_data[63:32];
      end

      if (dispatch) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // Request fields for the core side
  always_ff @(posedge clk_fabric) begin
    if (dispatch) begin
      request_write   <= accept_write;
      request_address <= access_address;
      request_wdata   <= s_axi_wdata;
    end
  end

  // ==========================================================================
  // Core reset flag
  // ==========================================================================

  // Neither register is reset. STATUS.CORE_RESET survives a fabric reset and
  // is set by every core reset, the one at power-up included. The core close
  // lasts at least four core cycles, so at least two fabric edges sample it.
  always_ff @(posedge clk_fabric) begin
    core_down       <= ~(core_close_n & core_rst_n);
    core_reset_flag <= core_down | (core_reset_flag & ~status_clear);
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  axi_regs_core u_core (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .core_close_n    (core_close_n),
    .fabric_rst_n    (fabric_rst_n),
    .fabric_close_n  (fabric_close_n),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .window_address  (window_address),
    .window_data     (window_data),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_data   (response_data),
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

endmodule
