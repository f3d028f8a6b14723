// kit cell stand-ins for the four-state run, with a clock gate that does not hide an unknown enable
module ICGx2_ASAP7_75t_SL (
  input      CLK,
  input      ENA,
  input      SE,
  output reg GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latch <= ENA | SE;

  // An unknown enable holds the gated clock at X through both phases. A plain CLK & enable would
  // give 0 to X steps, which Verilog counts as rising edges, so a register behind the gate would
  // still load its reset value. Note that this holds only while the enable is unknown from the
  // start of the run, as it is out of power-up.
  always @(CLK or enable_latch)
    if (enable_latch !== 1'b0 && enable_latch !== 1'b1)
      GCLK = 1'bx;
    else
      GCLK = CLK & enable_latch;

endmodule

module ICGx4_ASAP7_75t_SL (
  input      CLK,
  input      ENA,
  input      SE,
  output reg GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latch <= ENA | SE;

  // An unknown enable holds the gated clock at X through both phases. A plain CLK & enable would
  // give 0 to X steps, which Verilog counts as rising edges, so a register behind the gate would
  // still load its reset value. Note that this holds only while the enable is unknown from the
  // start of the run, as it is out of power-up.
  always @(CLK or enable_latch)
    if (enable_latch !== 1'b0 && enable_latch !== 1'b1)
      GCLK = 1'bx;
    else
      GCLK = CLK & enable_latch;

endmodule

module ICGx5_ASAP7_75t_SL (
  input      CLK,
  input      ENA,
  input      SE,
  output reg GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latch <= ENA | SE;

  // An unknown enable holds the gated clock at X through both phases. A plain CLK & enable would
  // give 0 to X steps, which Verilog counts as rising edges, so a register behind the gate would
  // still load its reset value. Note that this holds only while the enable is unknown from the
  // start of the run, as it is out of power-up.
  always @(CLK or enable_latch)
    if (enable_latch !== 1'b0 && enable_latch !== 1'b1)
      GCLK = 1'bx;
    else
      GCLK = CLK & enable_latch;

endmodule

module ICGx8DC_ASAP7_75t_SL (
  input      CLK,
  input      ENA,
  input      SE,
  output reg GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latch <= ENA | SE;

  // An unknown enable holds the gated clock at X through both phases. A plain CLK & enable would
  // give 0 to X steps, which Verilog counts as rising edges, so a register behind the gate would
  // still load its reset value. Note that this holds only while the enable is unknown from the
  // start of the run, as it is out of power-up.
  always @(CLK or enable_latch)
    if (enable_latch !== 1'b0 && enable_latch !== 1'b1)
      GCLK = 1'bx;
    else
      GCLK = CLK & enable_latch;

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
