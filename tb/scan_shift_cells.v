// Cells for the scan shift simulation

// Integrated clock gate with scan enable, latch open while CLK is low
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable;
endmodule

// Memory stubs; the macros are on no chain, and their outputs read 0
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
  B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY, B_DOUT, B_BM,
  B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM
);
  /* verilator lint_off UNUSEDSIGNAL */
  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [8:0] A_ADDR;
  input [31:0] A_DIN;
  input A_DLY;
  output [31:0] A_DOUT;
  input [31:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [8:0] A_BIST_ADDR;
  input [31:0] A_BIST_DIN;
  input [31:0] A_BIST_BM;
  input B_CLK;
  input B_MEN;
  input B_WEN;
  input B_REN;
  input [8:0] B_ADDR;
  input [31:0] B_DIN;
  input B_DLY;
  output [31:0] B_DOUT;
  input [31:0] B_BM;
  input B_BIST_CLK;
  input B_BIST_EN;
  input B_BIST_MEN;
  input B_BIST_WEN;
  input B_BIST_REN;
  input [8:0] B_BIST_ADDR;
  input [31:0] B_BIST_DIN;
  input [31:0] B_BIST_BM;
  /* verilator lint_on UNUSEDSIGNAL */

  assign A_DOUT = 32'd0;
  assign B_DOUT = 32'd0;
endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
);
  /* verilator lint_off UNUSEDSIGNAL */
  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [7:0] A_ADDR;
  input [31:0] A_DIN;
  input A_DLY;
  output [31:0] A_DOUT;
  input [31:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [7:0] A_BIST_ADDR;
  input [31:0] A_BIST_DIN;
  input [31:0] A_BIST_BM;
  /* verilator lint_on UNUSEDSIGNAL */

  assign A_DOUT = 32'd0;
endmodule
