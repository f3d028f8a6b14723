# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# test_mode high makes every clock mux pass scan_clk, so every register shifts on the one clock
set_case_analysis 1 [get_ports test_mode]
# scan_en high makes every scan flop load its scan input and opens every clock gate
# set on the scan flops' SE pins rather than the port, because OpenSTA drops the kit clock gate's unconditioned
# rising CLK-to-GCLK arc once a constant makes its falling arcs' condition "(ENA) + (!ENA * SE)" true. With the
# gates' SE pins free, every register behind a gate keeps its rising scan clock edge, as in silicon.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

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

# every port against the scan clock
# in this mode every register shifts on scan_clk, so every data port has the project's shift budget of 40% of its period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set reset_ports [get_ports {rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_core_n rst_mgmt_n}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_core clk_mgmt rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n rst_core_n rst_mgmt_n test_mode}} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset pins
# a reset pin has no budget of its own, so its zero delay against the scan clock, taken at the pin without
# the tree's latency, only starts the bound below, from the pin to the first stage
set_input_delay -clock scan_clk 0 $reset_ports
# each reset pin is asynchronous and feeds only reset synchronizers, whose first stage it must reach within 600 ps
set_max_delay 600 -ignore_clock_latency -from $reset_ports
# an asynchronous pin has no hold relation to any clock
set_false_path -hold -from $reset_ports

# functional data pins of the scan flops
# cut hold from registers to D pins, since with scan_en high no register samples D (tests/scan/d_unsampled.py
# proves it from each SDFH flavor's Liberty function) although the kit's hold check on D ignores SE. This takes
# the hold need off every path between the six trees, up to 115 ps apart at FF, as all of them end on D.
# The cut starts at registers because the feed-through and member data ports reach only D pins in this mode,
# and sign-off requires a clocked port to keep a hold check.
set_false_path -hold -from [all_registers -edge_triggered] -to [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]
