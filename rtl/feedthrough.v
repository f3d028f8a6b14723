module feedthrough (
  input          clk,
  input  [543:0] ft_in,
  output [543:0] ft_out
);

  reg [543:0] first_stage;
  reg [543:0] second_stage;

  always @(posedge clk) begin
    first_stage <= ft_in;
    second_stage <= first_stage;
  end

  assign ft_out = second_stage;

endmodule
