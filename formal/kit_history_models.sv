// Kit cells of grake_history as its miter sees them

// Clock gate: the enable is sampled as the clock rises, which gives the
// latch's gated clock without a loop from the gated flops back through the
// latch, where one copy's gate takes the inverted clock.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open_q;

  always_ff @(posedge CLK) begin
    open_q <= GATE || SCE;
  end

  assign GCLK = CLK && open_q;

endmodule

// History macro: only its ports, with free read data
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

endmodule
