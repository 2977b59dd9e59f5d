// Kit cells of grake_rls as the proof sees them

// Clock gate: a latch that is open while CLK is low holds GATE or SCE, and the
// gated clock is CLK AND the latch. Delays are zero, so the gated clock rises
// only with CLK and takes the enable as it stood just before that edge.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = GATE || SCE;
    end
  end

  assign GCLK = CLK && open_q;

endmodule

// Matrix macro: only its ports. The data output is left undriven, and the proof
// script turns it into a free value in every step, so the proof holds whatever
// the macro returns.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

endmodule
