# the platform's views by date, since the FF set also holds a later SIMPLE RVT file with the same cells
proc kit_libs {corner} {
  global lib_dir vt_list
  set libs {}
  foreach vt $vt_list {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# slow and fast corners in one session
# the SRAM has only a typical view, so both corners read the same one
proc read_corners {} {
  global sram_lib
  define_corners slow fast
  foreach lib [kit_libs SS] {
    read_liberty -corner slow $lib
  }
  read_liberty -corner slow $sram_lib
  foreach lib [kit_libs FF] {
    read_liberty -corner fast $lib
  }
  suppress_message STA 1140
  read_liberty -corner fast $sram_lib
  unsuppress_message STA 1140
}

proc clock_names {} {
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# worst slack, total negative slack and failing endpoints of a clock's paths, in ps; an empty corner
# means the session's only one
# the path end's own slack is read, since the property lookup crashes on some kinds of check
proc path_slacks {clock corner delay} {
  set scenes [expr {$corner eq "" ? {} : [list -scenes $corner]}]
  set worst_path [find_timing_paths -path_group $clock {*}$scenes -path_delay $delay]
  if {![llength $worst_path]} {
    return [list 0.0 0.0 0]
  }
  set worst [expr {[$worst_path slack] * 1e12}]
  set paths [find_timing_paths -path_group $clock {*}$scenes -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [$path slack] * 1e12}]
  }
  return [list $worst $total [llength $paths]]
}

# setup at SS, hold at SS and FF, in ps
proc write_timing_report {file_name} {
  set file [open $file_name w]
  puts $file [format "%-10s %10s %12s %8s %12s %12s %8s" clock setup_wns setup_tns failing hold_wns_ss hold_wns_ff failing]
  foreach clock [clock_names] {
    lassign [path_slacks $clock slow max] setup_wns setup_tns setup_failing
    lassign [path_slacks $clock slow min] hold_slow
    lassign [path_slacks $clock fast min] hold_fast hold_tns hold_failing
    puts $file [format "%-10s %10.1f %12.1f %8d %12.1f %12.1f %8d" $clock $setup_wns $setup_tns $setup_failing \
      $hold_slow $hold_fast $hold_failing]
  }
  close $file
}

# register clock pins of a clock, without clock gates, and the SRAM clock pins, which the timer
# leaves out of its register pins
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [get_pins -quiet [all_registers -clock_pins -clock $clock]] {
    if {![string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]
  foreach pin [get_pins -quiet -of_objects $srams -filter "name == wclk || name == rclk"] {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  return [dict values $sinks]
}

# late arrival of every clock sink at SS, from the clock port through its mux
proc write_clock_report {file_name} {
  set file [open $file_name w]
  puts $file [format "%-10s %7s %9s %9s %9s %9s %13s" clock sinks min_ps max_ps mean_ps skew_ps sram_min_max]
  foreach clock [clock_names] {
    set times {}
    set sram_times {}
    foreach pin [clock_sinks $clock] {
      set arrival [get_property $pin arrival_max_rise]
      lappend times $arrival
      if {[regexp {/[wr]clk$} [get_full_name $pin]]} {
        lappend sram_times $arrival
      }
    }
    if {![llength $times]} continue
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set sram_range "-"
    if {[llength $sram_times]} {
      set sram_range [format "%.0f/%.0f" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    }
    puts $file [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f %13s" $clock [llength $times] $low $high $mean \
      [expr {$high - $low}] $sram_range]
  }
  close $file
}

# setup and hold of a session with one corner
proc write_corner_report {file_name} {
  set file [open $file_name w]
  puts $file [format "%-10s %10s %12s %8s %10s %12s %8s" clock setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach clock [clock_names] {
    puts $file [format "%-10s %10.1f %12.1f %8d %10.1f %12.1f %8d" $clock {*}[path_slacks $clock "" max] \
      {*}[path_slacks $clock "" min]]
  }
  close $file
}

proc write_path_reports {prefix} {
  foreach clock [clock_names] {
    report_checks -path_group $clock -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
      -format full_clock_expanded -digits 1 > ${prefix}_setup_$clock.rpt
    report_checks -path_group $clock -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
      -format full_clock_expanded -digits 1 > ${prefix}_hold_$clock.rpt
  }
}

# hold repair with the project's hold cells, one master a pass, largest first: every other buffer and delay
# cell is barred while the pass runs, and the flow's dont_use list is restored after it
proc repair_hold {margin args} {
  global dont_use hold_cells
  set buffers [get_lib_cells -quiet {*/BUF* */HB*}]
  foreach cell $hold_cells {
    if {![llength [get_lib_cells -quiet */$cell]]} {
      error "repair_hold: no hold cell $cell in the loaded libraries"
    }
  }
  foreach cell $hold_cells {
    set_dont_use $buffers
    unset_dont_use [get_lib_cells */$cell]
    puts "repair_hold: $cell to a margin of $margin ps"
    repair_timing -hold -hold_margin $margin {*}$args
  }
  unset_dont_use $buffers
  set_dont_use $dont_use
}
