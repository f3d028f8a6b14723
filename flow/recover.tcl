# threshold recovery on the routed database: cells with setup slack to spare go one flavor up
# (SLVT to LVT, LVT to RVT). The flavors of a cell share one footprint and pin layout, so the wires stay
# as they are. Registers, clock gates, clock muxes, SRAMs and the clock trees keep their flavor, so that
# clock arrivals, the port registers' spread and every register's own setup and hold stay as routed.
source flow/settings.tcl
source flow/timing.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
read_corners

read_db $build/5_trim.odb
read_spef -corner slow $build/5_trim.spef
read_spef -corner fast $build/5_trim.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
write_timing_report $build/5_recover_before_timing.rpt

# a cell moves only where the worst setup slack through it at SS is this much, and every swap that leaves
# an endpoint below the floor is undone; the floor keeps the func target of 50 ps with room for the
# final extraction
set recover_slack 100
set recover_floor 60
set next_flavor {SL L L R}

proc worst_setup {} {
  set worst 1e9
  foreach clock [clock_names] {
    lassign [path_slacks $clock slow max] slack
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_hold_fast {} {
  set worst 1e9
  foreach clock [clock_names] {
    lassign [path_slacks $clock fast min] slack
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc flavor_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
    return [list $stem $flavor]
  }
  return {}
}

proc candidate {inst} {
  global sram_master
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(SDFH|DFF|DLL|DHL|ICG|TAPCELL|FILLER)} $master] || [string match *clock_mux* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  # a cell that no constrained path crosses in func, such as the scan clock's delay chain, stays
  if {$worst == 1e9} {
    return -1e9
  }
  return $worst
}

# the cells whose swaps a path's miss can come from: those on the path and those that load its nets, whose
# input pins set its drivers' delay. A path that the timer returns lives only until its next search or
# netlist change (reading one after a later search crashed the timer in run 023), so paths are read
# into cell names at once
proc cells_of_path {path} {
  set names {}
  foreach pin [[$path path] pins] {
    set cells [get_cells -quiet -of_objects $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      lappend cells {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]]
    }
    foreach cell $cells {
      lappend names [get_full_name $cell]
    }
  }
  return $names
}

# undo the swaps among the named cells
proc undo_cells {names} {
  upvar swapped swapped
  set undone 0
  foreach name $names {
    if {![dict exists $swapped $name]} continue
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
    dict unset swapped $name
    incr undone
  }
  return $undone
}

# a weaker flavor drives its loads with a longer transition, and port buffers at the end of long wires
# reached 0.330 ns at SS in run 020's first recovery against the limit of 0.32 ns, so a swap whose loads
# see more than this at SS is undone, with room for the final extraction
set recover_slew 300.0
proc load_slew {name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}
proc undo_slow_slews {cells} {
  upvar $cells swaps
  global recover_slew
  set undone 0
  dict for {name master} $swaps {
    if {[load_slew $name] <= $recover_slew} continue
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    dict unset swaps $name
    incr undone
  }
  return $undone
}

set setup_before [worst_setup]
set hold_before [worst_hold_fast]
set floor [expr {min($recover_floor, $setup_before)}]
puts [format "recover: worst setup %.1f ps at SS, worst hold %.1f ps at FF, floor %.1f ps" $setup_before $hold_before $floor]

foreach {from to} $next_flavor {
  # swap
  set swapped {}
  foreach inst [$block getInsts] {
    if {![candidate $inst]} continue
    set parts [flavor_of [[$inst getMaster] getName]]
    if {![llength $parts] || [lindex $parts 1] ne $from} continue
    if {[output_slack $inst] < $recover_slack} continue
    set target [get_lib_cells -quiet */[lindex $parts 0]$to]
    if {![llength $target]} continue
    set name [string map {\\ {}} [$inst getName]]
    dict set swapped $name [[$inst getMaster] getName]
    replace_cell [get_cells $name] [lindex $target 0]
  }
  puts "recover: [dict size $swapped] cells from $from to $to"
  puts "recover: [undo_slow_slews swapped] swaps undone for the slew at their loads"

  # undo on the paths that fell below the setup floor or below the hold they had at FF
  for {set round 1} {$round <= 20} {incr round} {
    # each search frees the paths of the one before it, so a search's paths are read before the next
    set path_cells {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max [expr {$floor - 0.01}]] {
      lappend path_cells [cells_of_path $path]
    }
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max [expr {min($hold_before, $chip_hold_margin) - 0.01}]] {
      lappend path_cells [cells_of_path $path]
    }
    if {![llength $path_cells]} break
    set undone 0
    foreach names $path_cells {
      incr undone [undo_cells $names]
    }
    puts "recover: round $round, [llength $path_cells] endpoints below their floor, $undone swaps undone"
    if {!$undone} {
      error "recover: endpoints below their floor with no swapped cell on or beside their paths"
    }
  }
  puts "recover: [dict size $swapped] cells kept at $to"
}

set setup_after [worst_setup]
set hold_after [worst_hold_fast]
puts [format "recover: worst setup %.1f ps at SS, worst hold %.1f ps at FF" $setup_after $hold_after]
if {$setup_after < $floor - 0.05 || $hold_after < min($hold_before, $chip_hold_margin) - 0.05} {
  error "recover: timing fell below its floor"
}

# hold by flavor
# the ECO repairs hold before its own detailed route, whose new wires took a register path of run 018 from
# 9 ps to 5.0 ps at FF. What stays below the chip's margin and 2 ps more is mended here without new wires:
# the first cell of the path that can go one flavor up does, the launch register included, since a slower
# clock-to-output or data cell only delays the data
set hold_target [expr {$chip_hold_margin + 2}]
for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_target - 0.01}]]
  if {![llength $paths]} break
  # each path's cells in the order tried below, read before any cell is replaced
  set path_cells {}
  foreach path $paths {
    set pins [[$path path] pins]
    set names {}
    foreach pin [lreverse $pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell]} {
        lappend names [get_full_name $cell]
      }
    }
    lappend path_cells [list [get_full_name [get_cells -of_objects [lindex $pins 0]]] $names]
  }
  set npaths [llength $paths]
  set paths {}
  set held {}
  foreach entry $path_cells {
    lassign $entry capture names
    foreach name $names {
      if {$name eq $capture || [dict exists $held $name]} continue
      set cell [get_cells $name]
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      set parts [flavor_of $master]
      if {![llength $parts] || [lindex $parts 1] eq "R" || [string match ICG* $master]} continue
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} continue
      set to [dict get {SL L L R} [lindex $parts 1]]
      dict set held $name $master
      replace_cell $cell [lindex [get_lib_cells */[lindex $parts 0]$to] 0]
      break
    }
  }
  set slow_held [undo_slow_slews held]
  if {$slow_held} {
    puts "recover: hold round $round, $slow_held swaps undone for the slew at their loads"
  }
  if {![dict size $held]} {
    puts "recover: $npaths endpoints below $hold_target ps of hold at FF with no cell left to slow"
    break
  }
  if {[worst_setup] < $floor - 0.05} {
    dict for {name master} $held {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    puts "recover: hold round $round undone, setup fell below the floor"
    break
  }
  puts "recover: hold round $round, $npaths endpoints below $hold_target ps at FF, [dict size $held] cells one flavor up"
}
puts [format "recover: worst setup %.1f ps at SS, worst hold %.1f ps at FF" [worst_setup] [worst_hold_fast]]

write_db $build/5_recover.odb
write_timing_report $build/5_recover_after_timing.rpt
