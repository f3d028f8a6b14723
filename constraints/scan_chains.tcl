# scan chains of each clock domain in scan port order, with the domain's period in ps, so that each chain's ports are timed against its own clock
set scan_chain_plan {
  clk_rx0  4 1431
  clk_rx1  4 1431
  clk_rx2  4 1431
  clk_rx3  4 1431
  clk_core 8 941
  clk_mgmt 2 4000
}
