bind sram_128x64_2clk read_gate_monitor u_read_gate_monitor (
  .core_clk    (rclk),
  .read_enable (u_macro.ren_in),
  .test_enable (test_enable),
  .macro_clk   (u_macro.rclk)
);
