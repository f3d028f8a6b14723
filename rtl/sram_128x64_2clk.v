module sram_128x64_2clk #(
  parameter READ_GATE_DRIVE = 4
) (
  input         wclk,
  input         wen,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input         rclk,
  input         ren,
  input  [6:0]  raddr,
  output [63:0] rdata,
  input         test_enable
);

  // the macro's view charges every read clock edge, enabled or not
  wire read_clk;

  clock_gate #(
    .DRIVE (READ_GATE_DRIVE)
  ) u_read_gate (
    .clk         (rclk),
    .enable      (ren),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
