// ============================================================================
// input_stage.sv : voltage beat registers and sideband check
// ============================================================================

module input_stage
  import xfmr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // voltage link
  input  logic [BEAT_WIDTH-1:0]        sv_data,
  input  logic                         sv_valid,
  input  logic                         sv_ready,
  input  logic [INDEX_WIDTH-1:0]       sv_index,
  input  logic                         sv_first,

  // expected beat
  input  logic [1:0]                   receive_beat,
  input  logic [INDEX_WIDTH-1:0]       receive_index,

  output logic [2:0][BEAT_WIDTH-1:0]   beats,
  output logic                         sequence_error
);

  logic transfer;
  logic wrong_index;
  logic wrong_first;

  assign transfer = sv_valid & sv_ready;

  // Beat registers
  // Each register loads only on its own beat, so it needs no stall hold.
  logic                  beat0_clk;
  logic                  beat1_clk;
  logic                  beat2_clk;
  logic [BEAT_WIDTH-1:0] beat0;
  logic [BEAT_WIDTH-1:0] beat1;
  logic [BEAT_WIDTH-1:0] beat2;

  clock_gate u_beat0_gate (
    .clk     (clk),
    .enable  (transfer && receive_beat == 2'd0),
    .test_en (scan_en),
    .gclk    (beat0_clk)
  );

  clock_gate u_beat1_gate (
    .clk     (clk),
    .enable  (transfer && receive_beat == 2'd1),
    .test_en (scan_en),
    .gclk    (beat1_clk)
  );

  clock_gate u_beat2_gate (
    .clk     (clk),
    .enable  (transfer && receive_beat == 2'd2),
    .test_en (scan_en),
    .gclk    (beat2_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0 <= sv_data;
  end

  always_ff @(posedge beat1_clk) begin
    beat1 <= sv_data;
  end

  always_ff @(posedge beat2_clk) begin
    beat2 <= sv_data;
  end

  assign beats = {beat2, beat1, beat0};

  // Sideband check
  assign wrong_index = sv_index != receive_index;
  assign wrong_first = sv_first != (receive_index == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_error <= 1'b0;
    end else begin
      sequence_error <= transfer & (wrong_index | wrong_first);
    end
  end

endmodule
