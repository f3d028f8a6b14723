`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real MEMBER_PERIOD = 1.431;
  localparam real MGMT_PERIOD = 4.0;
  localparam real SCAN_PERIOD = 10.0;

  // every reset pin is low for 50 clk_mgmt cycles, well over 32 cycles of any clock
  localparam real RELEASE = 200.0;
  localparam real FINISH = 2200.0;

  // clocks, with members out of phase
  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] clk_rx = 4'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(MGMT_PERIOD / 2) clk_mgmt = ~clk_mgmt;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_member_clock
      initial begin
        #(0.213 + 0.358 * k);
        forever #(MEMBER_PERIOD / 2) clk_rx[k] = ~clk_rx[k];
      end
    end
  endgenerate

  // resets
  logic [3:0] rst_rx_n = 4'b0;
  logic rst_core_n = 1'b0;
  logic rst_mgmt_n = 1'b0;
  logic released = 1'b0;

  initial begin
    #RELEASE;
    rst_rx_n = 4'hf;
    rst_core_n = 1'b1;
    rst_mgmt_n = 1'b1;
    released = 1'b1;
  end

  // inputs: random line data, a running time of day, random feed-through words
  logic [159:0] rx_data [4];
  logic [63:0] tod = 64'd0;
  logic [543:0] ft_in = 544'd0;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_member_data
      initial
        rx_data[k] = 160'd0;

      always @(negedge clk_rx[k])
        for (int word = 0; word < 5; word++)
          rx_data[k][32 * word +: 32] = $urandom;
    end
  endgenerate

  always @(negedge clk_core) begin
    tod = tod + 64'd1;
    for (int word = 0; word < 17; word++)
      ft_in[32 * word +: 32] = $urandom;
  end

  // register port
  logic reg_req = 1'b1;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // outputs
  wire [543:0] ft_out;
  wire [639:0] grp_data;
  wire [127:0] grp_marker;
  wire grp_valid;
  wire txf_rpf;
  wire txf_fcc_valid;
  wire [1:0] txf_fcc_member;
  wire [7:0] txf_fcc_data;
  wire txf_osmc_valid;
  wire [1:0] txf_osmc_member;
  wire [7:0] txf_osmc_data;
  wire txf_tod_valid;
  wire [63:0] txf_tod_stamp;

  aralia_foht dut (
    .clk_rx0(clk_rx[0]), .clk_rx1(clk_rx[1]), .clk_rx2(clk_rx[2]), .clk_rx3(clk_rx[3]),
    .rst_rx0_n(rst_rx_n[0]), .rst_rx1_n(rst_rx_n[1]), .rst_rx2_n(rst_rx_n[2]), .rst_rx3_n(rst_rx_n[3]),
    .rx0_data(rx_data[0]), .rx1_data(rx_data[1]), .rx2_data(rx_data[2]), .rx3_data(rx_data[3]),
    .clk_core(clk_core), .rst_core_n(rst_core_n),
    .clk_mgmt(clk_mgmt), .rst_mgmt_n(rst_mgmt_n),
    .tod(tod),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .ft_in(ft_in), .ft_out(ft_out),
    .grp_data(grp_data), .grp_marker(grp_marker), .grp_valid(grp_valid),
    .txf_rpf(txf_rpf),
    .txf_fcc_valid(txf_fcc_valid), .txf_fcc_member(txf_fcc_member), .txf_fcc_data(txf_fcc_data),
    .txf_osmc_valid(txf_osmc_valid), .txf_osmc_member(txf_osmc_member), .txf_osmc_data(txf_osmc_data),
    .txf_tod_valid(txf_tod_valid), .txf_tod_stamp(txf_tod_stamp),
    .scan_in('0), .scan_out(), .scan_en(1'b0), .test_mode(1'b0), .scan_clk(scan_clk)
  );

  // register map with reset values; CONFIG_STATUS and STATUS move after reset, so they are
  // only required to be known
  localparam int REGISTERS = 24;

  logic [15:0] address [REGISTERS];
  logic [31:0] reset_value [REGISTERS];

  initial begin
    address[0] = 16'h0000;  reset_value[0] = 32'h464F4854;
    address[1] = 16'h0004;  reset_value[1] = 32'h0000001F;
    address[2] = 16'h0008;  reset_value[2] = 32'h00000000;
    address[3] = 16'h000C;  reset_value[3] = 32'h03020100;
    address[4] = 16'h0010;  reset_value[4] = 32'h03020100;
    address[5] = 16'h0014;  reset_value[5] = 32'h00000000;
    address[6] = 16'h0018;  reset_value[6] = 32'bx;
    address[7] = 16'h0020;  reset_value[7] = 32'bx;
    for (int member = 0; member < 4; member++)
      for (int counter = 0; counter < 3; counter++) begin
        address[8 + 3 * member + counter] = 16'h0100 + 16'h0010 * member + 16'h0004 * counter;
        reset_value[8 + 3 * member + counter] = 32'd0;
      end
    for (int counter = 0; counter < 4; counter++) begin
      address[20 + counter] = 16'h0140 + 16'h0004 * counter;
      reset_value[20 + counter] = 32'd0;
    end
    reg_addr = address[0];
  end

  // failures; register reads are shown each time, the other checks once
  int failures = 0;
  int count [10];

  task automatic fail(input int check, input string what);
    if (check == 0 || count[check] == 0)
      $display("%0.3f ns: %s", $realtime, what);
    count[check]++;
    failures++;
  endtask

  // reads: reg_req is high through the reset, so the first read is accepted in the first cycle
  // after the reset ends (the third after the pin rises) and acknowledged at the fourth edge
  int next_read = 0;
  int mgmt_edges = 0;

  always @(posedge clk_mgmt) begin
    if (released)
      mgmt_edges++;
    #0.1;
    if (reg_ack === 1'b1) begin
      if (next_read == 0 && mgmt_edges != 4)
        fail(0, $sformatf("first acknowledge at clk_mgmt edge %0d after release, expected 4", mgmt_edges));
      if (^reg_rdata === 1'bx)
        fail(0, $sformatf("register 0x%04h reads %h", reg_addr, reg_rdata));
      else if (reset_value[next_read] !== 32'bx && reg_rdata !== reset_value[next_read])
        fail(0, $sformatf("register 0x%04h reads %h, reset value %h", reg_addr, reg_rdata, reset_value[next_read]));
      next_read++;
      if (next_read == REGISTERS)
        reg_req = 1'b0;
      else
        reg_addr = address[next_read];
    end
  end

  // control outputs, from the first edge of each clock after the reset pins rise
  always @(posedge clk_mgmt)
    if (released) begin
      if (^reg_ack === 1'bx)
        fail(1, "reg_ack unknown");
      if (^reg_rdata === 1'bx)
        fail(2, "reg_rdata unknown");
    end

  always @(posedge clk_core)
    if (released) begin
      if (^grp_valid === 1'bx)
        fail(3, "grp_valid unknown");
      if (^grp_data === 1'bx)
        fail(4, "grp_data unknown");
      if (^grp_marker === 1'bx)
        fail(5, "grp_marker unknown");
      if (^txf_rpf === 1'bx)
        fail(6, "txf_rpf unknown");
      if (^txf_fcc_valid === 1'bx)
        fail(7, "txf_fcc_valid unknown");
      if (^txf_osmc_valid === 1'bx)
        fail(8, "txf_osmc_valid unknown");
      if (^txf_tod_valid === 1'bx)
        fail(9, "txf_tod_valid unknown");
    end

  initial begin
    #FINISH;
    if (next_read != REGISTERS)
      fail(0, $sformatf("only %0d of %0d registers read", next_read, REGISTERS));
    if (failures == 0)
      $display("FOUR-STATE PASS: control outputs known from %0.0f to %0.0f ns, %0d registers read",
               RELEASE, FINISH, REGISTERS);
    else
      $display("FOUR-STATE FAIL: %0d failed checks", failures);
    if (failures != 0)
      $fatal(1);
    $finish;
  end

endmodule
