# worst setup at SS and hold at FF of the paths that end at an ECO's endpoints, in one mode
source flow/settings.tcl
source flow/timing.tcl
set mode $::env(MODE)
set_thread_count $::env(THREADS)
read_corners
read_db $::env(DB)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# the endpoints from the stage's report
set file [open $::env(ECO_REPORT)]
set endpoints {}
set section ""
foreach line [split [read $file] \n] {
  if {[regexp {^endpoints} $line]} {
    set section endpoints
  } elseif {$section eq "endpoints" && [regexp {^\s+(\S+)\s+setup} $line -> pin]} {
    lappend endpoints $pin
  }
}
close $file
if {![llength $endpoints]} {
  error "eco_paths: no endpoints in $::env(ECO_REPORT)"
}

set report [open $::env(REPORT) w]
puts $report [format "%-52s %-5s %10s %10s  %s" endpoint mode setup_ss hold_ff "launch (setup path)"]
foreach pin $endpoints {
  set line [format "%-52s %-5s" $pin $mode]
  set launch ""
  foreach {corner delay} {slow max fast min} {
    set path [find_timing_paths -to [get_pins $pin] -scenes $corner -path_delay $delay]
    if {![llength $path]} {
      append line [format " %10s" untimed]
      continue
    }
    append line [format " %10.1f" [expr {[$path slack] * 1e12}]]
    if {$delay eq "max"} {
      set launch [get_full_name [get_property $path startpoint]]
    }
  }
  puts $report "$line  $launch"
}
close $report
puts "eco_paths: done"
