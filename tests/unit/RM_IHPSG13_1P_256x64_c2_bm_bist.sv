// ============================================================================
// RM_IHPSG13_1P_256x64_c2_bm_bist.sv : behavioural SRAM macro for unit tests
// ============================================================================

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [256];

  // Test hooks
  int write_count;
  int read_count;
  int access_in_bist;

  initial begin
    write_count    = 0;
    read_count     = 0;
    access_in_bist = 0;
  end

  // Port A only
  // The output holds the last word read, as the macro's own output latch does.
  always @(posedge A_CLK) begin
    if (A_BIST_EN !== 1'b0) begin
      access_in_bist <= access_in_bist + 1;
    end else if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      write_count    <= write_count + 1;
    end else if (A_MEN && A_REN) begin
      A_DOUT     <= memory[A_ADDR];
      read_count <= read_count + 1;
    end
  end

endmodule
