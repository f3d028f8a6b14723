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

if {$mode eq "func"} {
  write_timing_model -library_name aralia_foht_$corner -cell_name aralia_foht $build/views/aralia_foht_$corner.lib
}
if {$mode eq "func" && $corner eq "slow"} {
  # the clock ports, the six of func and scan_clk of shift, are marked as clocks in the abstract; the
  # database keeps every port a signal and this session does not write it
  set block [ord::get_db_block]
  foreach name {clk_core clk_mgmt clk_rx0 clk_rx1 clk_rx2 clk_rx3 scan_clk} {
    [$block findBTerm $name] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $build/views/aralia_foht.lef
}
