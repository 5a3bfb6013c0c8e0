// ============================================================================
// RM_IHPSG13_1P_256x64_c2_bm_bist.sv : four-state SRAM model for Icarus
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

  // Words and read data stay X until written
  logic [63:0] memory [0:255];

  logic        controls_known;

  assign controls_known = !$isunknown({A_MEN, A_WEN, A_REN, A_ADDR});

  // Unknown controls spoil the read data, and the addressed word or, with an
  // unknown address, every word, so that an X enable is never hidden.
  always @(posedge A_CLK) begin
    if (A_MEN !== 1'b0) begin
      if (controls_known) begin
        if (A_WEN) begin
          memory[A_ADDR] <= (A_DIN & A_BM) | (memory[A_ADDR] & ~A_BM);
        end
        if (A_REN) begin
          A_DOUT <= memory[A_ADDR];
        end
      end else begin
        A_DOUT <= 'x;
        if (A_WEN !== 1'b0) begin
          if ($isunknown(A_ADDR)) begin
            for (int word = 0; word < 256; word++) begin
              memory[word] <= 'x;
            end
          end else begin
            memory[A_ADDR] <= 'x;
          end
        end
      end
    end
  end

endmodule
