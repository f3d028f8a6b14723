source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set report_name clock_report
source scripts/report_common.tcl

# limits in ps, with no insertion limit for clk_mgmt
set skew_limit 80.0
set insertion_limit 350.0
set clocks {clk_core clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_mgmt}
set insertion_limited {clk_core clk_rx0 clk_rx1 clk_rx2 clk_rx3}

# inputs
say "Clock trees of aralia_foht"
say ""
say "database $database"
say "mode $mode, skew and insertion at SS, macro clock pins at TT"
result "database" [file isfile $database] $database
if {$spef ne ""} {
  result "parasitics file" [file isfile $spef] $spef
}
# the skew and insertion targets are set for the functional clocks only
result "mode" [expr {$mode eq "func"}] $mode
if {$failures} {
  finish
}

# database and constraints at the slow and typical corners
# skew and insertion are held at SS, and the clock pin slew limit is the sign-off command's at TT
read_db $database
define_corners slow typical
foreach {corner name} {slow SS typical TT} {
  foreach lib [corner_libs $name] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $sram_lib
}
# with this set, the port budgets take their reference pins from the tree and every clock is propagated
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set unannotated {}
if {$spef ne ""} {
  read_spef -corner slow $spef
  read_spef -corner typical $spef
  say "parasitics from $spef"
  # a net that the file misses would be timed with its pin loads alone, so such nets fail the measure
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      dict set unannotated [get_full_name $pin] 1
    } elseif {[get_ports -quiet $name] ne ""} {
      dict set unannotated $name 1
    }
  }
} elseif {$routed} {
  result "parasitics" 0 "the database is routed, so give its extracted SPEF"
  finish
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  say "parasitics estimated from placement, clock nets on $clock_wire_layer"
}

# path-based skew, without the uncertainty that the report adds
sta::with_output_to_variable skew_text {
  report_clock_skew -setup -scenes slow -digits 1
}
set path_skew {}
foreach line [split $skew_text "\n"] {
  if {[regexp {^Clock (\S+)} $line -> name]} {
    set uncertainty 0.0
  }
  regexp {(-?[0-9.]+) clock uncertainty} $line -> uncertainty
  if {[regexp {(-?[0-9.]+) setup skew} $line -> total]} {
    dict set path_skew $name [expr {$total - $uncertainty}]
  }
}

# the clock network of one clock, from its port through the mux, gates and buffers to the sinks
proc clock_network {clock} {
  global block
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set cells {}
  set sinks {}
  set macros 0
  set others {}
  set queue [list [$port getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || ![sta::is_clock $pin]} continue
      set carried 0
      set driving 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set driving 1
        set out_pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
        if {$out_pin ne "" && [sta::is_clock $out_pin]} {
          set carried 1
          lappend queue [$output getNet]
        }
      }
      if {$carried} {
        lappend cells $inst
      } elseif {[[$inst getMaster] isBlock]} {
        lappend sinks $pin
        incr macros
      } elseif {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      } elseif {$driving} {
        lappend others $pin
      }
    }
  }
  return [list $cells $sinks $macros $others]
}

# the edge on which a sink captures or launches
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# late latency of the active edge from the clock port at one corner
proc latency {pin clock {corner slow}} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $pin]
  set latest ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> scene name mark]} continue
    if {$name ne $clock || $scene ne $corner} continue
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# insertion delay and skew of each clock
sta::worst_slack_cmd max
say ""
say [format "%-9s %6s %6s %7s %7s %7s %7s %7s %7s" clock pins macros buffers min_ps max_ps mean_ps skew_ps path_ps]
set figures {}
set problems {}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    dict set problems $clock "not in the constraints"
    continue
  }
  lassign [clock_network $clock] cells sinks macros others
  set buffers 0
  foreach inst $cells {
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      incr buffers
    }
  }
  set times {}
  set unmeasured 0
  foreach pin $sinks {
    set time [latency $pin $clock]
    if {$time eq ""} {
      incr unmeasured
    } else {
      lappend times $time
    }
  }
  if {![llength $sinks]} {
    dict set problems $clock "no register or macro clock pin found"
    continue
  }
  set bare 0
  foreach inst $cells {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set driver [get_full_name [get_cells [$inst getName]]]/[[$output getMTerm] getName]
      if {[dict exists $unannotated $driver]} {
        incr bare
      }
    }
  }
  if {[dict exists $unannotated $clock]} {
    incr bare
  }
  if {$bare} {
    dict set problems $clock "$bare clock nets without parasitics"
    continue
  }
  if {!$buffers} {
    dict set problems $clock "no clock tree"
    say [format "%-9s %6d %6d %7d %7s" $clock [llength $sinks] $macros $buffers "unbuffered, nothing but the mux and gates"]
    continue
  }
  if {$unmeasured} {
    dict set problems $clock "$unmeasured clock pins without a propagated arrival"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set by_path [expr {[dict exists $path_skew $clock] ? [format %.1f [dict get $path_skew $clock]] : "-"}]
  say [format "%-9s %6d %6d %7d %7.1f %7.1f %7.1f %7.1f %7s" $clock [llength $sinks] $macros $buffers $low $high $mean $skew $by_path]
  dict set figures $clock [list $high $skew]
  if {[llength $others]} {
    say "  note: $clock also reaches [llength $others] pins that are no clock pin of a register or macro, for example [get_full_name [lindex $others 0]]"
  }
}

# macro clock pins at TT
# a macro pin's leaf is the nearest register leaf below the net that its clock leaves the tree from
# (for rclk the net on its read gate's CLK), going up a stage where that net reaches no register
set clock_slew_limit 60.0
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc register_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaves $output]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      set registers 1
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}
proc source_leaf {net x y} {
  while {1} {
    set best ""
    foreach leaf [register_leaves $net] {
      lassign [[driver_of $leaf] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      return $best
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc typical_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  set scenes [list [sta::find_scene typical]]
  return [expr {max([$vertex slew_scenes_string rise $scenes max 0 3], [$vertex slew_scenes_string fall $scenes max 0 3])}]
}
proc leaf_arrival {net clock} {
  set times {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set time [latency [get_pins "[string map {\\ {}} [$inst getName]]/CLK"] $clock typical]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

say ""
say "Macro clock pins at TT"
say [format "%-26s %-8s %-34s %-32s %7s %7s %7s %7s" pin clock "tree net" leaf gate_ps leaf_ps pin_ps slew_ps]
set macro_pins 0
set unmeasured {}
set worst_slew ""
set over_slew 0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list [$inst getName] $inst]
  }
}
foreach item [lsort -dictionary -index 0 $srams] {
  lassign $item name sram
  foreach pin_name {wclk rclk} {
    incr macro_pins
    set iterm [$sram findITerm $pin_name]
    set pin [get_pins -quiet $name/$pin_name]
    set net [$iterm getNet]
    set clock [expr {$pin eq "" ? "" : [lindex [get_name [get_property $pin clocks]] 0]}]
    if {$net eq "NULL" || $clock eq ""} {
      lappend unmeasured "$name/$pin_name (no clock)"
      continue
    }
    set gate_delay "-"
    set tree_pin $pin
    set driver [driver_of $net]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      if {$net eq "NULL"} {
        lappend unmeasured "$name/$pin_name (gate [$driver getName] has no clock)"
        continue
      }
      set tree_pin [get_pins [$driver getName]/CLK]
    }
    lassign [$iterm getAvgXY] - x y
    set leaf [source_leaf $net $x $y]
    set pin_time [latency $pin $clock typical]
    set slew [typical_slew $pin]
    set leaf_time [expr {$leaf eq "" ? "" : [leaf_arrival $leaf $clock]}]
    if {$leaf_time eq "" || $pin_time eq ""} {
      lappend unmeasured "$name/$pin_name (no leaf or arrival)"
      continue
    }
    if {$tree_pin ne $pin} {
      set gate_clk [latency $tree_pin $clock typical]
      set gate_delay [format %.1f [expr {$pin_time - $gate_clk}]]
    }
    if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew $name/$pin_name]
    }
    if {$slew > $clock_slew_limit} {
      incr over_slew
    }
    say [format "%-26s %-8s %-34s %-32s %7s %7.1f %7.1f %7.1f" [string map {.u_macro {}} $name]/$pin_name $clock \
      [$net getName] [$leaf getName] $gate_delay $leaf_time $pin_time $slew]
  }
}
say ""
say "tree net is the net that the pin, or its read gate's CLK, hangs on; leaf_ps is the mean late arrival of the"
say "registers on the pin's leaf, pin_ps the pin's own, and gate_ps the read gate's CLK to rclk, all at TT with derates."

# targets
say ""
say "Latencies are late arrivals of the active edge at SS, with the 5% late derate, from the clock port through the clock"
say "mux to every register and macro clock pin. skew_ps is the spread of those latencies over the clock (global skew) and"
say "is held to the limit. path_ps is the worst setup skew that report_clock_skew finds between the clock pins of one"
say "path (registers and clock gates), with reconvergence credit and without uncertainty, for reference only."
say ""
result "macro clock pins" [expr {$macro_pins == 24 && ![llength $unmeasured]}] \
  "[expr {$macro_pins - [llength $unmeasured]}] of $macro_pins measured [lrange $unmeasured 0 2]"
# the post-route ECO sizes the drivers of the macro clock pins, so the slew is judged on extracted parasitics only
if {$worst_slew ne "" && $spef ne ""} {
  result "macro clock pin slew" [expr {!$over_slew}] [format "worst %.1f ps at %s, %d over the limit of %.0f at TT" \
    {*}$worst_slew $over_slew $clock_slew_limit]
} elseif {$worst_slew ne ""} {
  say [format "macro clock pin slew not judged on placement parasitics: worst %.1f ps at %s, %d over %.0f at TT" \
    {*}$worst_slew $over_slew $clock_slew_limit]
} else {
  result "macro clock pin slew" 0 "no pin measured"
}
foreach clock $clocks {
  if {[dict exists $problems $clock]} {
    result $clock 0 [dict get $problems $clock]
    continue
  }
  lassign [dict get $figures $clock] insertion skew
  result "$clock skew" [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %.0f" $skew $skew_limit]
  if {$clock in $insertion_limited} {
    result "$clock insertion" [expr {$insertion <= $insertion_limit}] [format "%.1f ps, limit %.0f" $insertion $insertion_limit]
  } else {
    say [format "     %-28s %.1f ps, no limit" "$clock insertion" $insertion]
  }
}
finish
