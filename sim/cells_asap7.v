// functional stand-ins for the kit cells that the RTL instantiates, for the project's own simulations
module ICGx2_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx4_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx5_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module ICGx8DC_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module INVx2_ASAP7_75t_SL (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_SL (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module TIELOx1_ASAP7_75t_L (
  output L
);

  assign L = 1'b0;

endmodule

module NAND2x1_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = ~(A & B);

endmodule

module NOR2x1_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = ~(A | B);

endmodule

module INVx1_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule

module BUFx2_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = A;

endmodule

module AOI22x1_ASAP7_75t_L (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = ~((A1 & A2) | (B1 & B2));

endmodule

module AO22x1_ASAP7_75t_L (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module DFFHQNx1_ASAP7_75t_L (
  input      CLK,
  input      D,
  output reg QN
);

  always @(posedge CLK)
    QN <= ~D;

endmodule
