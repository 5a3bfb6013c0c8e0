// ============================================================================
// axi_regs_core.sv : core side of the register crossing
// ============================================================================

module axi_regs_core (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_close_n,
  input  logic        fabric_rst_n,
  input  logic        fabric_close_n,

  // requests from the fabric side
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  input  logic [10:0] window_address,
  input  logic [63:0] window_data,

  // responses to the fabric side
  output logic        response_toggle,
  output logic        response_error,
  output logic [63:0] response_data,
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

  logic       pending;
  logic       orphan;
  logic       request_open;
  logic       finish;
  logic       answer;
  logic       follow;
  logic       issue;
  logic [9:0] word_address;

  // Fabric reset flag
  always_ff @(posedge clk_core) begin
    fabric_down <= ~(fabric_close_n & fabric_rst_n);
  end

  // Request decisions
  // While either side is in reset the copy follows the fabric toggle and an
  // open access is answered with SLVERR. A request already on the register
  // bus stays pending while the core is up, because the register file will
  // still acknowledge it. If the fabric side reset meanwhile, that
  // acknowledge is discarded, so a request dispatched after the fabric reset
  // stays open and is served next.
  assign request_open = request_toggle ^ response_toggle;
  assign finish       = pending & creg_ack;
  assign answer       = finish & ~orphan & ~fabric_down;
  assign follow       = ~core_rst_n | fabric_down;
  assign issue        = ~pending & core_rst_n & core_close_n & ~fabric_down & request_open;

  always_ff @(posedge clk_core) begin
    creg_req <= issue;
    if (!core_rst_n || finish) begin
      pending <= 1'b0;
    end else if (issue) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || finish) begin
      orphan <= 1'b0;
    end else if (pending && fabric_down) begin
      orphan <= 1'b1;
    end
  end

  // Request capture
  // The fields are copied at issue, so a fabric reset cannot change them
  // while the register file works on the request.
  always_ff @(posedge clk_core) begin
    if (issue) begin
      creg_write     <= request_write;
      word_address   <= request_address;
      creg_wdata     <= request_wdata;
      creg_win_addr  <= window_address;
      creg_win_wdata <= window_data;
    end
  end

  assign creg_addr = {word_address, 2'b00};

  // Response
  always_ff @(posedge clk_core) begin
    if (answer) begin
      response_toggle <= request_toggle;
      response_error  <= creg_err;
      response_data   <= creg_write ? creg_win_rdata : {32'd0, creg_rdata};
    end else if (follow) begin
      response_toggle <= request_toggle;
      if (request_open) begin
        response_error <= 1'b1;
        response_data  <= 64'd0;
      end
    end
  end

endmodule
