module clock_gate #(
  parameter DRIVE = 2
) (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  generate
    if (DRIVE == 2) begin : drive_2
      ICGx2_ASAP7_75t_SL u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gclk)
      );
    end else if (DRIVE == 4) begin : drive_4
      ICGx4_ASAP7_75t_SL u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gclk)
      );
    end else if (DRIVE == 5) begin : drive_5
      ICGx5_ASAP7_75t_SL u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gclk)
      );
    end else begin : drive_8
      ICGx8DC_ASAP7_75t_SL u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gclk)
      );
    end
  endgenerate

endmodule
