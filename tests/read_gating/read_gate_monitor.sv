module read_gate_monitor (
  input core_clk,
  input read_enable,
  input test_enable,
  input macro_clk
);

  // +read_gating=func expects a macro edge in exactly the cycles with read_enable high,
  // +read_gating=shift expects one in every cycle
  string mode;
  string macro;
  int unsigned cycles = 0;
  int unsigned enabled = 0;
  int unsigned test_cycles = 0;
  int unsigned gated_edges = 0;
  int unsigned mismatches = 0;
  int unsigned edges = 0;
  bit armed = 1'b0;
  bit expected;
  bit enable_seen;
  bit test_seen;

  // the wrapper's instance name
  function automatic string wrapper_name(string path);
    for (int i = 0; i + 12 <= path.len(); i++)
      if (path.substr(i, i + 7) == "u_sram_m")
        return path.substr(i, i + 11);
    return path;
  endfunction

  initial begin
    if (!$value$plusargs("read_gating=%s", mode))
      mode = "";
    macro = wrapper_name($sformatf("%m"));
  end

  always @(posedge macro_clk)
    edges = edges + 1;

  // The cycle's enable is taken at the falling edge of core_clk, while the gate's latch is open,
  // and its edges are counted from one falling edge to the next. That keeps both the enable and
  // the gated edge clear of the race at the rising edge, where the enable itself may change.
  always @(negedge core_clk) begin
    if (armed) begin
      cycles = cycles + 1;
      enabled = enabled + enable_seen;
      test_cycles = test_cycles + test_seen;
      gated_edges = gated_edges + edges;
      expected = (mode == "shift") ? 1'b1 : enable_seen;
      if (edges != expected) begin
        mismatches = mismatches + 1;
        if (mismatches <= 4)
          $display("READ-GATE MISMATCH %s at %0.3f ns: %0d rising edges at rclk, read enable %0d, test enable %0d",
                   macro, $realtime, edges, enable_seen, test_seen);
      end
    end
    enable_seen = read_enable;
    test_seen = test_enable;
    edges = 0;
    armed = 1'b1;
  end

  final begin
    $display("read gate %s: mode %s cycles %0d enabled %0d test %0d gated edges %0d mismatches %0d",
             macro, mode, cycles, enabled, test_cycles, gated_edges, mismatches);
    if (mode != "func" && mode != "shift")
      $error("READ-GATE FAIL %s: no +read_gating=func or +read_gating=shift", macro);
    else if (mismatches != 0)
      $error("READ-GATE FAIL %s: %0d mismatches in %0d cycles", macro, mismatches, cycles);
    else if (mode == "func" && (enabled == 0 || enabled == cycles))
      $error("READ-GATE FAIL %s: func run without both enabled and idle cycles", macro);
    else if (mode == "shift" && (cycles == 0 || test_cycles != cycles))
      $error("READ-GATE FAIL %s: shift run with test enable low or no cycles", macro);
  end

endmodule
