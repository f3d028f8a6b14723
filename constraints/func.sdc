set member_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}
set core_clock clk_core
set mgmt_clock clk_mgmt

# member clocks
foreach clock $member_clocks {
  create_clock -name $clock -period 1431 [get_ports $clock]
}
set_clock_uncertainty -setup 43.0 [get_clocks $member_clocks]

# core clock
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]

# management clock
create_clock -name clk_mgmt -period 4000 [get_ports clk_mgmt]
set_clock_uncertainty -setup 120 [get_clocks clk_mgmt]

set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# test_mode low makes every clock mux pass its functional clock, so scan_clk reaches no register in this mode
set_case_analysis 0 [get_ports test_mode]
# scan_en low makes every scan flop load its functional input and every clock gate follow its own enable
set_case_analysis 0 [get_ports scan_en]

# scan inputs of the scan flops
# cut hold from registers to SDFH SI pins, since with scan_en low no scan flop samples SI
# (tests/scan/d_unsampled.py --pin SI --se 0 proves it from each flavor's Liberty function) although the kit's
# hold arc on SI ignores SE. SI keeps its hold check in shift, and each scan_in port keeps its own to its first
# flop, which sign-off requires of a clocked port.
set_false_path -hold -from [all_registers -edge_triggered] -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has only a typical view, so it takes twice the derate at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
source constraints/ports.sdc

# scan ports
# in this mode a chain's ports meet its flops on the functional clock, so each chain is timed against its own domain
source constraints/scan_chains.tcl
set chain 0
foreach {clock count period} $scan_chain_plan {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.4 * $period}]
  for {set end [expr {$chain + $count}]} {$chain < $end} {incr chain} {
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# crossings between members and core
foreach member $member_clocks {
  # the Gray write pointer, multiframe-start word and lock flags cross into the core through two-flop synchronizers, and 600 ps holds the pointer bus from launch to the first stage
  set_max_delay 600 -ignore_clock_latency -from [get_clocks $member] -to [get_clocks clk_core]
  # the two clocks are asynchronous, so no hold relation exists
  set_false_path -hold -from [get_clocks $member] -to [get_clocks clk_core]
  # the Gray read pointer returns to the member's full check through a two-flop synchronizer, held to 600 ps like the write pointer
  set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $member]
  # the two clocks are asynchronous, so no hold relation exists
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $member]
}

# crossings between members and management
foreach member $member_clocks {
  # lock flags and error event toggles reach the register port through two-flop synchronizers
  set_max_delay 600 -ignore_clock_latency -from [get_clocks $member] -to [get_clocks clk_mgmt]
  # the two clocks are asynchronous, so no hold relation exists
  set_false_path -hold -from [get_clocks $member] -to [get_clocks clk_mgmt]
  # configuration words are held while a synchronized update toggle qualifies them
  set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks $member]
  # the two clocks are asynchronous, so no hold relation exists
  set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks $member]
}

# crossings between core and management
# configuration words are held while a synchronized update toggle qualifies them
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
# the two clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_core]
# status and error event toggles reach the register port through two-flop synchronizers
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mgmt]
# the two clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mgmt]

# reset pins
set reset_ports [get_ports {rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_core_n rst_mgmt_n}]
# a reset pin has no budget of its own, so its zero delay against its domain's clock, taken at the pin without
# the tree's latency, only starts the bound below, from the pin to the first stage
foreach {port clock} {rst_rx0_n clk_rx0 rst_rx1_n clk_rx1 rst_rx2_n clk_rx2 rst_rx3_n clk_rx3 rst_core_n clk_core rst_mgmt_n clk_mgmt} {
  set_input_delay -clock $clock 0 [get_ports $port]
}
# each reset pin is asynchronous and feeds only reset synchronizers, whose first stage it must reach within 600 ps
set_max_delay 600 -ignore_clock_latency -from $reset_ports
# an asynchronous pin has no hold relation to any clock
set_false_path -hold -from $reset_ports
