# hold cells taken out where a setup path needs the time and hold keeps its margin without them
# TRIM_STEP=measure writes, for the constraints of MODE, the worst setup and hold slack through every
# hold cell's output. TRIM_STEP=apply reads both modes' tables, takes cells out and routes their nets.
source flow/settings.tcl
source flow/timing.tcl
source scripts/route_freeze.tcl
set build $::env(BUILD)
set mode $::env(MODE)
set step $::env(TRIM_STEP)
set_thread_count $::env(THREADS)
read_corners

read_db $build/5_eco_func.odb
read_spef -corner slow $build/5_eco_func.spef
read_spef -corner fast $build/5_eco_func.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc hold_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# slacks through each hold cell, worst over both corners, in ps
if {$step eq "measure"} {
  set file [open $build/5_trim_$mode.tsv w]
  puts $file "cell\tsetup_ps\thold_ps"
  foreach inst [hold_cells $block] {
    set pin [get_pins [$inst getName]/Y]
    puts $file [format "%s\t%.1f\t%.1f" [$inst getName] [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  close $file
  puts "hold trim: [llength [hold_cells $block]] hold cells measured in $mode"
  exit
}

proc read_slacks {path} {
  set slacks {}
  set file [open $path]
  gets $file header
  if {$header ne "cell\tsetup_ps\thold_ps"} {
    error "hold trim: $path has no slack table"
  }
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name setup hold
    dict set slacks $name [list $setup $hold]
  }
  close $file
  return $slacks
}
set func [read_slacks $build/5_trim_func.tsv]
set shift [read_slacks $build/5_trim_shift.tsv]

# a cell comes out where func setup through it at SS is below the target with this room to spare, and
# hold through it at FF in both modes stays at the hold repair's margin (the chip's 6 ps and 10 ps for the
# new wire) after its delay is taken off. The delay is the cell's fast-corner delay with a heavier load
# and slower input than the kit's table point, so that the estimate is never short.
set trim_setup 80.0
set trim_floor [expr {$chip_hold_margin + 10.0}]
set trim_delay {HB4xp67 45.0 HB3xp67 40.0 HB2xp67 35.0 HB1xp67 25.0}


proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# series hold cells share the nets that start and end their run, so at most one cell a run comes out,
# because the slacks of the others were measured with it in place. A run that starts where another ends
# (behind a fanout) is in series with it too, and only the one with more room keeps its cell.
proc buffer_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match HB* $master] || [string match BUF* $master]}]
}
proc run_start {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [net_driver_iterm $net]
    if {$driver eq "" || [llength [$net getBTerms]] || ![buffer_cell [$driver getInst]]} break
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}
proc run_end {inst} {
  set net [[$inst findITerm Y] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} break
    set load [lindex $loads 0]
    if {![buffer_cell [$load getInst]]} break
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return [$net getName]
}

set chosen {}
set runs {}
foreach inst [hold_cells $block] {
  set name [$inst getName]
  if {![dict exists $func $name] || ![dict exists $shift $name]} {
    error "hold trim: $name has no slack in both modes"
  }
  lassign [dict get $func $name] setup func_hold
  lassign [dict get $shift $name] - shift_hold
  if {$setup >= $trim_setup} continue
  regexp {^(HB[0-9]xp67)} [[$inst getMaster] getName] -> kind
  set delay [dict get $trim_delay $kind]
  if {$func_hold - $delay < $trim_floor || $shift_hold - $delay < $trim_floor} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
  set run [list [run_start $inst] [run_end $inst]]
  set margin [expr {min($func_hold, $shift_hold) - $delay}]
  if {[dict exists $runs $run] && [lindex [dict get $runs $run] 1] >= $margin} continue
  dict set runs $run [list $inst $margin $setup $func_hold $shift_hold]
}
set ends {}
dict for {run entry} $runs {
  dict lappend ends [lindex $run 1] $run
}
dict for {run entry} $runs {
  set start [lindex $run 0]
  if {![dict exists $ends $start]} continue
  foreach upstream [dict get $ends $start] {
    if {![dict exists $runs $upstream] || ![dict exists $runs $run]} continue
    if {[lindex [dict get $runs $upstream] 1] >= [lindex $entry 1]} {
      dict unset runs $run
    } else {
      dict unset runs $upstream
    }
  }
}

# with no cell chosen the stage passes its database and parasitics on as they are
if {![dict size $runs]} {
  puts "hold trim: 0 hold cells out, none qualified; the database and parasitics pass on unchanged"
  file copy -force $build/5_eco_func.odb $build/5_trim.odb
  file copy -force $build/5_eco_func.spef $build/5_trim.spef
  write_timing_report $build/5_trim_timing.rpt
  exit
}

# each chosen cell's loads go onto its input net, and that net is routed again
global_route -start_incremental
set touched {}
dict for {run entry} $runs {
  lassign $entry inst margin setup func_hold shift_hold
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  puts [format "hold trim: %s %s out, setup %.1f ps, hold %.1f ps func and %.1f ps shift" [$inst getName] \
    [[$inst getMaster] getName] $setup $func_hold $shift_hold]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  dict set touched [$input getName] $input
  lappend chosen $name
}
puts "hold trim: [llength $chosen] hold cells out"
puts "hold trim: wires of [destroy_wires [dict values $touched]] nets destroyed"
global_route -end_incremental
global_connect

# detailed route of those nets, with every other routed net frozen as in the post-route ECO
set drt_log $build/5_trim_drt.log
set drc_report $build/5_trim_drc.rpt
for {set try 1} {$try <= 2} {incr try} {
  puts "hold trim: wires of [freeze_wires $block] routed nets frozen"
  file delete -force $drc_report
  utl::teeFileBegin $drt_log
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1} message]
  utl::teeFileEnd
  puts "hold trim: wires of [thaw_wires $block] frozen nets marked ROUTED again"
  if {$failed} {
    set file [open $drt_log]
    set retry [blocked_nets $block [read $file]]
    close $file
    puts "hold trim: detailed route try $try stopped: $message"
  } else {
    lassign [violation_nets $block $drc_report] count retry
    puts "hold trim: detailed route try $try left $count violations on [llength $retry] signal nets"
    if {$count == 0} break
  }
  if {$try == 2 || ![llength $retry]} {
    error "hold trim: detailed route did not finish clean, see $drt_log and $drc_report"
  }
  puts "hold trim: wires of [destroy_wires $retry] nets destroyed for another try"
}
check_antennas
# the database is written before extraction, which drops the router's patches
write_db $build/5_trim.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_trim.spef
read_spef -corner slow $build/5_trim.spef
read_spef -corner fast $build/5_trim.spef
write_timing_report $build/5_trim_timing.rpt
