source flow/settings.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# database and constraints at the slow corner
read_db $build/2_floorplan.odb
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $sram_lib
read_sdc constraints/func.sdc
source $platform/setRC.tcl
# clock nets are estimated on M5, which the tree will use
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# global placement
global_placement -timing_driven -density $place_density
set block [ord::get_db_block]

# scan chains by location
source scripts/scan_common.tcl
source scripts/scan_stitch.tcl
write_scan_report $build/3_place_scan.rpt $report

if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  global_connect
  write_db $build/3_global.odb
  exit
}

# ports, electrical repair, setup repair
# buffer_ports passes over a port that a case analysis holds constant, which left scan_en driving six
# scan flops' SE pins straight from the port after the tree stage's repair in run 014, so the case on
# scan_en and test_mode is lifted while the ports are buffered
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# reports
set file [open $build/3_place_timing.rpt w]
puts $file [format "%-10s %10s %12s" clock wns_ps tns_ps]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set wns [get_property [find_timing_paths -path_group $name] slack]
  set tns 0.0
  foreach path [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $file [format "%-10s %10.1f %12.1f" $name $wns $tns]
}
close $file
report_checks -group_path_count 5 -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/3_place_paths.rpt
foreach clock [all_clocks] {
  report_checks -path_group [get_name $clock] -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/3_place_paths_[get_name $clock].rpt
}
report_design_area

global_connect
write_db $build/3_place.odb
