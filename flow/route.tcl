source flow/settings.tcl
source flow/timing.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
read_corners

# database and constraints at both corners, with the built tree
read_db $build/4_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/5_route_congestion.rpt -verbose

# repair with global route parasitics
estimate_parasitics -global_routing
repair_design
# the chip's hold margin (flow/settings.tcl) comes on top of the 10 ps that cover detailed routing
set hold_margin [expr {10 + $chip_hold_margin}]
repair_timing -setup -repair_tns 100 -verbose
repair_hold $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_route_congestion_repair.rpt
check_placement -verbose
# the repair's buffers join the supply nets here, so the routed database is whole for any check
global_connect
estimate_parasitics -global_routing
write_timing_report $build/5_global_timing.rpt
write_clock_report $build/5_global_clocks.rpt

# m6 over the srams
# every east-west wire over a macro is on M6, so count the nets whose M6 guides cross each one
write_guides $build/5_route.guide
set m6_nets {}
set net ""
set guides [open $build/5_route.guide]
while {[gets $guides line] >= 0} {
  if {[regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) M6$} $line -> x1 y1 x2 y2]} {
    lappend m6_nets [list $net $x1 $y1 $x2 $y2]
  } elseif {$line ni {( )} && ![string match "* *" $line]} {
    set net $line
  }
}
close $guides
set m6_pitch [[[ord::get_db_tech] findLayer M6] getPitch]
set file [open $build/5_global_m6.rpt w]
puts $file [format "%-28s %8s %8s %7s" macro nets tracks usage]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  set crossing {}
  foreach guide $m6_nets {
    lassign $guide name x1 y1 x2 y2
    if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
      dict set crossing $name 1
    }
  }
  set tracks [expr {([$box yMax] - [$box yMin]) / $m6_pitch}]
  puts $file [format "%-28s %8d %8d %6.1f%%" [$inst getName] [dict size $crossing] $tracks \
    [expr {100.0 * [dict size $crossing] / $tracks}]]
}
close $file
write_db $build/5_global.odb

# antennas
# the ASAP7 technology LEF states no antenna rules, so this check can find nothing
check_antennas -report_file $build/5_route_antennas.rpt

# detailed route
detailed_route -output_drc $build/5_route_drc.rpt -output_maze $build/5_route_maze.log -verbose 1
check_antennas
write_db $build/5_route.odb

# parasitics and timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
write_timing_report $build/5_route_timing.rpt
write_clock_report $build/5_route_clocks.rpt
write_path_reports $build/5_route
report_design_area
