module reset_sync #(
  parameter LATE_CYCLES = 16
) (
  input  clk,
  input  rst_n,
  output rst,
  output rst_late
);

  // pin synchronizer
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // early and late taps
  reg [LATE_CYCLES-3:0] pipe;

  always @(posedge clk)
    pipe <= {pipe[LATE_CYCLES-4:0], ~stage2};

  assign rst = pipe[0];
  assign rst_late = pipe[LATE_CYCLES-3];

endmodule
