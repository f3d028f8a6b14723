source flow/settings.tcl
source flow/timing.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set mode $::env(MODE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# database and parasitics at both corners, or at FF alone as the sign-off command's hold session reads them
set fast_only [expr {[info exists ::env(FAST_ONLY)] && $::env(FAST_ONLY)}]
if {$fast_only} {
  foreach lib [kit_libs FF] {
    read_liberty $lib
  }
  read_liberty $sram_lib
} else {
  read_corners
}
read_db $::env(DB)
if {$spef ne "" && $fast_only} {
  read_spef $spef
} elseif {$spef ne ""} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# reference registers of the port budgets, and each one's distance from its clock's mean arrival
sta::worst_slack_cmd max
foreach key [array names ::clock_arrival::chosen] {
  set pin $::clock_arrival::chosen($key)
  set clock [lindex [split $key ,] 0]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    error "reference $clock [get_full_name $pin]: no rising arrival of $clock ($times)"
  }
  dict for {corner time} [dict get $times $clock] {
    puts [format "reference %s %s: %.1f ps from the mean at %s" $clock [get_full_name $pin] \
      [expr {$time * 1e12 - [mean_clock_arrival $clock $corner]}] $corner]
  }
}

# hold slack of every endpoint under the bound at FF, in ps
set bound [expr {[info exists ::env(BOUND)] ? $::env(BOUND) : 60}]
set scenes [expr {$fast_only ? {} : {-scenes fast}}]
set paths [find_timing_paths {*}$scenes -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
set file [open $::env(OUT) w]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set kind [expr {[string first / $start] < 0 ? "port" : "register"}]
  puts $file [format "%s\t%.2f\t%s\t%s" [get_full_name [$path pin]] [expr {[$path slack] * 1e12}] $kind $start]
}
close $file
puts "endpoint_slacks: [llength $paths] endpoints under $bound ps in $mode at FF"
