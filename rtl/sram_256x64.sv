// ============================================================================
// sram_256x64.sv : single-port 256x64 SRAM with read register
// ============================================================================

module sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  output logic        rvalid
);

  logic        macro_enable;
  logic        macro_read;
  logic [63:0] macro_dout;
  logic        read_issued;

  // Access enables
  assign macro_enable = enable & ~test_mode;
  assign macro_read   = ~write;

  // Macro
  // Bit masks stay all ones, so every write moves the whole word.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (macro_read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read register
  always_ff @(posedge clk) begin
    read_issued <= macro_enable & macro_read;
    rvalid      <= read_issued;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_dout;
    end
  end

endmodule
