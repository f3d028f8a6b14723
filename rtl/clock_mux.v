module clock_mux (
  input  clk_func,
  input  clk_test,
  input  test_mode,
  output clk_out
);

  // the kit has no clock mux cell, so an and-or gate does the select
  wire test_mode_n;

  INVx2_ASAP7_75t_SL u_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_select (
    .A1 (clk_func),
    .A2 (test_mode_n),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
