`timescale 1ns/1ps

module shift_tb;

  localparam real SCAN_PERIOD = 10.0;
  localparam real CORE_PERIOD = 0.941;
  localparam real MEMBER_PERIOD = 1.431;
  localparam real MGMT_PERIOD = 4.0;
  localparam int RESET_CYCLES = 40;
  localparam int SHIFT_CYCLES = 200;

  // The functional clocks run at their own rates throughout, so that any of them reaching a
  // macro past its clock mux shows up as extra read clock cycles.
  logic scan_clk = 1'b0;
  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic [3:0] clk_rx = 4'b0;

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(MGMT_PERIOD / 2) clk_mgmt = ~clk_mgmt;

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_member_clock
      initial begin
        #(0.213 + 0.358 * k);
        forever #(MEMBER_PERIOD / 2) clk_rx[k] = ~clk_rx[k];
      end
    end
  endgenerate

  // shift mode with random scan and line data
  logic [3:0] rst_rx_n = 4'b0;
  logic rst_core_n = 1'b0;
  logic rst_mgmt_n = 1'b0;
  logic [25:0] scan_in = '0;
  logic [159:0] rx_data [4];
  logic [543:0] ft_in = '0;

  always @(negedge scan_clk) begin
    scan_in = 26'($urandom);
    for (int word = 0; word < 17; word++)
      ft_in[32 * word +: 32] = $urandom;
    for (int member = 0; member < 4; member++)
      for (int word = 0; word < 5; word++)
        rx_data[member][32 * word +: 32] = $urandom;
  end

  aralia_foht dut (
    .clk_rx0(clk_rx[0]), .clk_rx1(clk_rx[1]), .clk_rx2(clk_rx[2]), .clk_rx3(clk_rx[3]),
    .rst_rx0_n(rst_rx_n[0]), .rst_rx1_n(rst_rx_n[1]), .rst_rx2_n(rst_rx_n[2]), .rst_rx3_n(rst_rx_n[3]),
    .rx0_data(rx_data[0]), .rx1_data(rx_data[1]), .rx2_data(rx_data[2]), .rx3_data(rx_data[3]),
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_mgmt(clk_mgmt), .rst_mgmt_n(rst_mgmt_n),
    .tod(64'd0),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr(16'd0), .reg_wdata(32'd0),
    .reg_ack(), .reg_rdata(),
    .ft_in(ft_in), .ft_out(),
    .grp_data(), .grp_marker(), .grp_valid(),
    .txf_rpf(),
    .txf_fcc_valid(), .txf_fcc_member(), .txf_fcc_data(),
    .txf_osmc_valid(), .txf_osmc_member(), .txf_osmc_data(),
    .txf_tod_valid(), .txf_tod_stamp(),
    .scan_in(scan_in), .scan_out(), .scan_en(1'b1), .test_mode(1'b1), .scan_clk(scan_clk)
  );

  // scan_clk cycles counted the way the monitors count theirs, from one falling edge to the next
  int unsigned falls = 0;

  always @(negedge scan_clk)
    falls++;

  initial begin
    repeat (RESET_CYCLES) @(negedge scan_clk);
    rst_rx_n = 4'hf;
    rst_core_n = 1'b1;
    rst_mgmt_n = 1'b1;
    repeat (SHIFT_CYCLES) @(negedge scan_clk);
    #(SCAN_PERIOD / 4);
    $display("SHIFT scan_clk cycles %0d", falls - 1);
    $finish;
  end

endmodule
