// scan flops
module sg13g2_sdfrbpq_1 (output reg Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbp_1 (output reg Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  assign Q_N = ~Q;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbpq_2 (output reg Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
endmodule

// clock gate
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

// pads
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut4mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadAnalog (inout pad, inout padres);
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule

module bondpad_70x70 (input pad);
endmodule

// receiver macro, stopped
module rx_afe (
  input ref_clk,
  output clk_out,
  output [71:0] sample,
  input [3:0] lane_en,
  input [11:0] trim,
  inout [3:0] lane_p,
  inout [3:0] lane_n
);
  assign clk_out = 1'b0;
  assign sample = '0;
endmodule

// line buffer, empty
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [31:0] A_DIN,
  input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM,
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN,
  input [8:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM,
  input B_CLK, input B_MEN, input B_WEN, input B_REN, input [8:0] B_ADDR, input [31:0] B_DIN,
  input B_DLY, output [31:0] B_DOUT, input [31:0] B_BM,
  input B_BIST_CLK, input B_BIST_EN, input B_BIST_MEN, input B_BIST_WEN, input B_BIST_REN,
  input [8:0] B_BIST_ADDR, input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM
);
  assign A_DOUT = '0;
  assign B_DOUT = '0;
endmodule
