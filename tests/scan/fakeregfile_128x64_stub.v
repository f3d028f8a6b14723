// the macros hold no scan flops, so shift needs only their ports
module fakeregfile_128x64 (
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output     [63:0] rdata_out
);

  assign rdata_out = 64'd0;

endmodule
