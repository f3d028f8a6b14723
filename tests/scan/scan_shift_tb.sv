`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS and REPORTED come from the stitch report
  `include "scan_chains.svh"

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (REPORTED[chain] > length)
        length = REPORTED[chain];
    return length;
  endfunction

  // each phase outlasts the longest chain
  localparam int SPAN = longest() + 64;
  localparam int WALK = SPAN;
  localparam int PATTERN = 2 * SPAN;
  localparam int CYCLES = 3 * SPAN;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  aralia_foht dut (
    .clk_rx0(1'b0), .clk_rx1(1'b0), .clk_rx2(1'b0), .clk_rx3(1'b0),
    .rst_rx0_n(1'b0), .rst_rx1_n(1'b0), .rst_rx2_n(1'b0), .rst_rx3_n(1'b0),
    .rx0_data('0), .rx1_data('0), .rx2_data('0), .rx3_data('0),
    .clk_core(1'b0), .rst_core_n(1'b0), .clk_mgmt(1'b0), .rst_mgmt_n(1'b0),
    .tod('0),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0),
    .reg_ack(), .reg_rdata(),
    .ft_in('0), .ft_out(),
    .grp_data(), .grp_marker(), .grp_valid(),
    .txf_rpf(),
    .txf_fcc_valid(), .txf_fcc_member(), .txf_fcc_data(),
    .txf_osmc_valid(), .txf_osmc_member(), .txf_osmc_data(),
    .txf_tod_valid(), .txf_tod_stamp(),
    .scan_in(scan_in), .scan_out(scan_out),
    .scan_en(1'b1), .test_mode(1'b1), .scan_clk(scan_clk)
  );

  // 100 MHz
  always #5 scan_clk = ~scan_clk;

  // zeros, then a one that enters chain i at WALK + i, then 0110 repeated from PATTERN,
  // shifted by one bit a chain so that chains crossed at their ends differ
  function automatic logic stimulus(int chain, int cycle);
    if (cycle < WALK)
      return 1'b0;
    if (cycle < PATTERN)
      return cycle == WALK + chain;
    return ((cycle + chain) % 4) inside {1, 2};
  endfunction

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  // scan_in changes and scan_out is sampled at the falling edge, so seen[c][k]
  // holds what k rising edges have shifted out
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = stimulus(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
    end
    check();
    $finish;
  end

  // every SDFH has only QN, so a chain of odd length returns its input inverted
  task automatic check();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int errors = 0;
      logic invert = REPORTED[chain] % 2;
      string verdict;
      for (int cycle = WALK + chain + 1; cycle < PATTERN; cycle++)
        if (seen[chain][cycle] !== seen[chain][WALK + chain]) begin
          length = cycle - WALK - chain;
          break;
        end
      for (int cycle = WALK; cycle < CYCLES; cycle++)
        if (seen[chain][cycle] !== (sent[chain][cycle - (length < 0 ? REPORTED[chain] : length)] ^ invert))
          errors++;
      verdict = (length == REPORTED[chain] && errors == 0) ? "PASS" : "FAIL";
      if (verdict == "FAIL")
        failures++;
      $display("chain %2d  reported %4d  measured %4s  mismatches %4d  %s", chain, REPORTED[chain],
               length < 0 ? "none" : $sformatf("%0d", length), errors, verdict);
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    if (failures != 0)
      $fatal(1);
  endtask

endmodule
