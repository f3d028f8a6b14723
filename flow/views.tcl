source flow/settings.tcl
source flow/timing.tcl
set build $::env(BUILD)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)
file mkdir $build/views

# one corner a session, so that no view mixes the slow and fast corners
set kit_corner [dict get {slow SS fast FF} $corner]
foreach lib [kit_libs $kit_corner] {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $build/6_final.odb
read_spef $build/6_final.spef

# constraints without port drivers
# a model built with the clock port's driving cell counts that cell into every arc, and the chip
# brings its own drivers, so set_driving_cell is ignored in this session
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build/views/aralia_foht_${mode}_$corner.sdc
write_corner_report $build/6_final_timing_${mode}_$corner.rpt

# timing model, one a mode and corner
set model [dict get {func aralia_foht shift aralia_foht_shift} $mode]_$corner
write_timing_model -library_name $model -cell_name aralia_foht $build/views/$model.lib

# VDD and VSS as pg_pin groups with a voltage_map, the kit's own form, which OpenSTA and Yosys read without warnings
set file [open $build/views/$model.lib]
set text [read $file]
close $file
if {[regsub {\n( *)nom_voltage *: *([0-9.]+);} $text "&\n\\1voltage_map (VDD, \\2);\n\\1voltage_map (VSS, 0);" text] != 1} {
  error "views: no nom_voltage in $model.lib"
}
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set plain [string map [list NAME $supply] {\n( +)pin\("NAME"\) \{\n +direction : input;\n +capacitance : [0.]+;\n +\}}]
  set group "\n\\1pg_pin ($supply) {\n\\1  voltage_name : $supply;\n\\1  pg_type : $type;\n\\1}"
  if {[regsub $plain $text $group text] != 1} {
    error "views: $model.lib has no plain input $supply without arcs to rewrite"
  }
}
set file [open $build/views/$model.lib w]
puts -nonewline $file $text
close $file

if {$mode eq "func" && $corner eq "slow"} {
  # the clock ports, the six of func and scan_clk of shift, are marked as clocks in the abstract; the
  # database keeps every port a signal and this session does not write it
  set block [ord::get_db_block]
  foreach name {clk_core clk_mgmt clk_rx0 clk_rx1 clk_rx2 clk_rx3 scan_clk} {
    [$block findBTerm $name] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $build/views/aralia_foht.lef
}
