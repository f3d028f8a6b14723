# detailed route after the post-route ECO, one try a session
# ROUTE_IN is the database to route: the func round's output, whose nets without wires are the new cells'
# and those that crossed them, or an earlier try's. ROUTE_NETS names a file that lists more nets whose
# wires go first (one name a line; it may be empty). ROUTE_KIND is "nets", which lays only the nets
# without wires among the routed ones, or "whole", for which every signal net but the clock nets loses
# its wires and the block is laid again from its guides. The try writes ROUTE_OUT and, in ROUTE_RESULT,
# one line of "key value" each: status (clean, violations or stopped), violations, and the nets for a next
# try (those in its violations, or those whose pins the router found no access point for) in
# ROUTE_RESULT.nets. A clean try extracts the parasitics to ROUTE_SPEF and writes the timing reports
# a second detailed_route in one session worked from the first one's state (run 022), so each try is a
# session of its own, and flow/eco_route.sh chooses the next one
source flow/settings.tcl
source flow/timing.tcl
source scripts/route_freeze.tcl
set build $::env(BUILD)
set in_db $::env(ROUTE_IN)
set out_db $::env(ROUTE_OUT)
set kind $::env(ROUTE_KIND)
set result $::env(ROUTE_RESULT)
set report $build/$::env(ROUTE_REPORT)
set_thread_count $::env(THREADS)
if {$kind ni {nets whole}} {
  error "eco route: ROUTE_KIND is \"$kind\", not nets or whole"
}

read_corners
read_db $in_db
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# the nets that lose their wires before this try
set listed {}
if {$::env(ROUTE_NETS) ne ""} {
  set file [open $::env(ROUTE_NETS)]
  while {[gets $file name] >= 0} {
    if {$name eq ""} continue
    set net [find_named $block Net $name]
    if {$net eq "NULL"} {
      close $file
      error "eco route: $::env(ROUTE_NETS) names $name, which is not a net of the block"
    }
    lappend listed $net
  }
  close $file
}
if {$kind eq "whole"} {
  foreach net [$block getNets] {
    if {[signal_net $net]} {
      lappend listed $net
    }
  }
}
puts "eco route: $kind try, wires of [destroy_wires $listed] nets destroyed"
set unrouted [unrouted_nets $block]
puts "eco route: [llength $unrouted] nets without wires"
foreach net $unrouted {
  if {[llength [$net getGuides]] == 0} {
    error "eco route: net [$net getName] has neither wires nor routing guides"
  }
}

# a try of the nets alone that still has violations after twenty iterations has stalled: run 013's
# second try stayed at 79 from its third iteration to its 64th
set drt_log ${report}_drt.log
set drc_report ${report}_drc.rpt
file delete -force $drc_report
set options [list -output_drc $drc_report -verbose 1]
if {$kind eq "nets"} {
  lappend options -droute_end_iter 20
}
utl::teeFileBegin $drt_log
set failed [catch {detailed_route {*}$options} message]
utl::teeFileEnd
set file [open $drt_log]
set text [read $file]
close $file

set out [open $result w]
set nets_out [open $result.nets w]
if {$failed} {
  set blocked [blocked_nets $block $text]
  puts "eco route: the try stopped: $message"
  if {![llength $blocked]} {
    close $out
    close $nets_out
    error "eco route: detailed route stopped with no pin without access point named in $drt_log: $message"
  }
  # the next try starts again from this try's input, so its list keeps this one's nets
  set names {}
  foreach net [concat $listed $blocked] {
    dict set names [$net getName] 1
  }
  puts $nets_out [join [dict keys $names] \n]
  puts $out "status stopped"
  puts $out "violations -"
  close $out
  close $nets_out
  puts "eco route: [llength $blocked] nets named by pins without access points"
  exit
}

# the router's count after its last iteration, and the nets in its report
set counts [regexp -all -inline {Number of violations = (\d+)} $text]
if {![llength $counts]} {
  close $out
  close $nets_out
  error "eco route: $drt_log holds no count of violations"
}
set count [lindex $counts end]
lassign [violation_nets $block $drc_report] reported retry
if {$reported != $count} {
  close $out
  close $nets_out
  error "eco route: the router counted $count violations and $drc_report holds $reported"
}
set unrouted [unrouted_nets $block]
if {$count == 0 && [llength $unrouted]} {
  close $out
  close $nets_out
  error "eco route: no violations, but [llength $unrouted] nets without wires, the first [[lindex $unrouted 0] getName]"
}
puts "eco route: $count violations on [llength $retry] signal nets"
set names {}
foreach net $retry {
  lappend names [$net getName]
}
puts $nets_out [join $names \n]
close $nets_out
check_antennas
# the database is written before extraction, which drops the router's patches
write_db $out_db
if {$count > 0} {
  puts $out "status violations"
  puts $out "violations $count"
  close $out
  exit
}

# timing after the round, from a fresh extraction
set_wire_rc -clock -layer $clock_wire_layer
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ROUTE_SPEF)
read_spef -corner slow $::env(ROUTE_SPEF)
read_spef -corner fast $::env(ROUTE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
write_timing_report ${report}_after_timing.rpt
write_path_reports ${report}_after
report_design_area
puts $out "status clean"
puts $out "violations 0"
close $out
