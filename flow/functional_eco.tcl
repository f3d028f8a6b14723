# functional ECO on the final database: the changed registers' cones from the resynthesized netlist
source flow/settings.tcl
source flow/timing.tcl
source scripts/scan_common.tcl
source scripts/route_freeze.tcl
set build $::env(BUILD)
set eco $::env(ECO)
set prefix $::env(ECO_PREFIX)
set report $eco/eco
set_thread_count $::env(THREADS)

read_corners
read_db $build/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# the database as released
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
set fillers [expr {[dict size $before] - [llength [$block getInsts]]}]
puts "functional eco: $fillers fillers removed, fill is placed again by the finish stage"

# every net whose pins change is routed again globally
global_route -start_incremental

source $eco/cone.tcl
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}
# the database escapes the brackets of the netlist's names
proc find_inst {name} {
  global block
  set inst [$block findInst [regsub -all {[][]} $name {\\&}]]
  if {$inst eq "NULL"} {
    error "functional eco: no instance $name in the database"
  }
  return $inst
}

# new registers, as scan flops of the same drive and threshold
set added {}
set net_of {}
set net_index 0
proc new_net {} {
  global block prefix net_index
  incr net_index
  return [odb::dbNet_create $block ${prefix}net_$net_index]
}
set new_flops {}
foreach entry $eco_new_registers {
  lassign $entry name master pins
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    error "functional eco: new register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  lappend added $inst
  lappend new_flops $inst
  set net [new_net]
  [$inst findITerm QN] connect $net
  dict set net_of [dict get $pins QN] $net
}

# cone inputs: register and macro outputs and ports of the database
foreach leaf $eco_leaves {
  lassign $leaf netlist_net kind name pin
  if {[dict exists $net_of $netlist_net]} continue
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set net [[[find_inst $name] findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "functional eco: cone input $name $pin has no net in the database"
  }
  dict set net_of $netlist_net $net
  touch $net
}

# cone cells and their nets
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $prefix[string trim $name _]]
  lappend added $inst
  foreach {pin netlist_net} $pins {
    if {![dict exists $net_of $netlist_net]} {
      dict set net_of $netlist_net [new_net]
    }
    [$inst findITerm $pin] connect [dict get $net_of $netlist_net]
  }
}

# new registers' data pins
foreach entry $eco_new_registers {
  lassign $entry name master pins
  [[find_inst $name] findITerm D] connect [dict get $net_of [dict get $pins D]]
}

# changed registers take their new cone, and the old one is swept where nothing else reads it
set removed {}
set sweep {}
foreach entry $eco_changed_registers {
  lassign $entry name netlist_net
  set pin [[find_inst $name] findITerm D]
  set old [$pin getNet]
  $pin disconnect
  $pin connect [dict get $net_of $netlist_net]
  lappend sweep $old
}
proc sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF|DHL|DLL|ICG|TAPCELL)} $master]}]
}
proc loaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}
set destroyed {}
while {[llength $sweep]} {
  set sweep [lassign $sweep net]
  if {[dict exists $destroyed $net]} continue
  if {[loaded $net]} {
    touch $net
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "" && ![sequential $driver]} {
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loaded [$iterm getNet]]} {
        set dead 0
      }
    }
    if {$dead} {
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
          lappend sweep $input
        }
      }
      lappend removed [list [$driver getName] [[$driver getMaster] getName]]
      odb::dbInst_destroy $driver
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
}
puts "functional eco: [llength $added] cells added, [llength $removed] removed: [lsort -index 0 $removed]"

# first places: each new cell at the mean of the cells that it connects, a few rounds
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set target {}
foreach inst $added {
  dict set target [$inst getName] {}
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $target [$neighbour getName]]} {
          set place [dict get $target [$neighbour getName]]
          if {$place eq ""} continue
        } else {
          set place [pin_place $other]
        }
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
        incr count
      }
    }
    if {$count} {
      dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# clock and scan for each new flop
# the flop takes the nearest core leaf, and joins the clk_core chain in front of the nearest flop on that
# leaf, so that both links of the chain stay between flops of one leaf and need no hold cells
set scan_report [open $build/4_cts_scan.rpt]
gets $scan_report header
set chains {}
set firsts {}
while {[gets $scan_report line] >= 0} {
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+) / (\S+)$} $line -> chain root count first last]} {
    error "functional eco: unread line in $build/4_cts_scan.rpt: $line"
  }
  dict set chains $chain [list $chain $root $count $first $last]
  dict set firsts $first 1
}
close $scan_report
proc chain_of {flop} {
  global block
  set net [[$flop findITerm SI] getNet]
  set position 1
  while {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      set net [[$driver findITerm SI] getNet]
      incr position
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "functional eco: scan path of [$flop getName] reaches [$driver getName] ($master)"
    }
  }
  set port [[lindex [$net getBTerms] 0] getName]
  if {![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
    error "functional eco: scan path of [$flop getName] starts at $port"
  }
  return [list $chain $position]
}
set chain_lines {}
foreach flop $new_flops {
  lassign [dict get $target [$flop getName]] x y
  set leaf ""
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*core_clk_regs [$net getName]]} continue
    set driver [net_driver $net]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
  set next ""
  foreach iterm [$leaf getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match SDFH* [[$sink getMaster] getName]]} continue
    if {[dict exists $firsts [$sink getName]]} continue
    lassign [pin_place $iterm] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$next eq "" || $distance < $next_distance} {
      set next $sink
      set next_distance $distance
    }
  }
  lassign [chain_of $next] chain position
  touch $leaf
  [$flop findITerm CLK] connect $leaf
  set scan_enable [[$next findITerm SE] getNet]
  [$flop findITerm SE] connect $scan_enable
  touch $scan_enable
  set scan_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_in
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  touch $scan_in
  lassign [dict get $chains $chain] - root count first last
  dict set chains $chain [list $chain $root [expr {$count + 1}] $first $last]
  lappend chain_lines [format "%s: leaf %s, chain %d at place %d in front of %s, %d flops" [$flop getName] [$leaf getName] \
    $chain $position [$next getName] [expr {$count + 1}]]
  # the flop sits beside the one that it feeds in the chain
  dict set target [$flop getName] [pin_place [$next findITerm SI]]
}
set chain_list {}
foreach chain [lsort -integer [dict keys $chains]] {
  lappend chain_list [dict get $chains $chain]
}
write_scan_report $eco/4_cts_scan.rpt $chain_list

# placement of the new cells only
# every other cell is locked, and each new cell keeps a site clear on each side, since a new cell abutting an
# untouched flop can leave that flop's pins without an access point for the router
proc place_new {insts} {
  global block target
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $insts {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    $inst setLocation {*}[dict get $target [$inst getName]]
    $inst setPlacementStatus PLACED
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $insts {
    dpl::set_padding_inst $inst 0 0
  }
  check_placement -verbose
}
place_new $added
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  lassign [$inst getLocation] px py
  puts [format "functional eco: %s %s at %.3f %.3f, %.3f um from its first place" [$inst getName] [[$inst getMaster] getName] \
    [expr {$px / 1000.0}] [expr {$py / 1000.0}] [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]]
}

# timing of what the change touches
# the new cells' nets have no parasitics yet, so every net is estimated from placement here; the hold
# margin is the post-route ECO's, 3 ps for the new wires plus the chip's margin
set endpoints {}
foreach inst $new_flops {
  lappend endpoints [$inst findITerm D] [$inst findITerm SI]
}
foreach entry $eco_changed_registers {
  lappend endpoints [[find_inst [lindex $entry 0]] findITerm D]
}
foreach line $chain_lines {
  regexp {in front of (\S+),} $line -> name
  lappend endpoints [[$block findInst $name] findITerm SI]
}
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc endpoint_slack {iterm corner delay} {
  set path [find_timing_paths -to [get_pins [pin_name $iterm]] -scenes $corner -path_delay $delay]
  if {![llength $path]} {
    return ""
  }
  return [expr {[$path slack] * 1e12}]
}
proc slack_text {slack} {
  return [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]
}
set hold_margin [expr {3 + $chip_hold_margin}]
set hold_master [$db findMaster [lindex $hold_cells 0]]
set hold_added 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set short {}
  foreach iterm $endpoints {
    set slack [endpoint_slack $iterm fast min]
    if {$slack ne "" && $slack < $hold_margin} {
      lappend short $iterm
    }
  }
  if {![llength $short]} break
  # a hold cell in front of each short endpoint, beside its pin
  set new_cells {}
  foreach iterm $short {
    set net [$iterm getNet]
    incr hold_added
    set cell [odb::dbInst_create $block $hold_master ${prefix}hold_$hold_added]
    set output [new_net]
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $iterm connect $output
    dict set target [$cell getName] [pin_place $iterm]
    lappend added $cell
    lappend new_cells $cell
    touch $net
    puts "functional eco: hold cell [$cell getName] in front of [pin_name $iterm]"
  }
  place_new $new_cells
}
set timing_lines {}
foreach iterm $endpoints {
  lappend timing_lines [format "%-60s setup SS %8s  hold FF %8s" [pin_name $iterm] \
    [slack_text [endpoint_slack $iterm slow max]] [slack_text [endpoint_slack $iterm fast min]]]
}

# nets to route: those of the new cells and those whose pins changed
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set crossing {}
foreach net [nets_over $block $added $site_width {M1 M2}] {
  if {[signal_net $net]} {
    lappend crossing $net
    touch $net
  }
}
puts "functional eco: [llength $crossing] signal nets with M1 or M2 wires across the new cells"
set rerouted [lsort [dict keys $touched]]
puts "functional eco: wires of [destroy_wires [dict values $touched]] nets destroyed, [llength $rerouted] nets to route"
global_route -end_incremental -congestion_report_file ${report}_congestion.rpt
global_connect

# detailed route of those nets, with every other routed net frozen as in the post-route ECO
set drt_log ${report}_drt.log
set drc_report ${report}_drc.rpt
for {set try 1} {$try <= 2} {incr try} {
  puts "functional eco: wires of [freeze_wires $block] routed nets frozen"
  file delete -force $drc_report
  utl::teeFileBegin $drt_log
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1} message]
  utl::teeFileEnd
  puts "functional eco: wires of [thaw_wires $block] frozen nets marked ROUTED again"
  if {$failed} {
    set file [open $drt_log]
    set retry [blocked_nets $block [read $file]]
    close $file
    puts "functional eco: detailed route try $try stopped: $message"
  } else {
    lassign [violation_nets $block $drc_report] count retry
    puts "functional eco: detailed route try $try left $count violations on [llength $retry] signal nets"
    if {$count == 0} break
  }
  if {$try == 2 || ![llength $retry]} {
    error "functional eco: detailed route did not finish clean, see $drt_log and $drc_report"
  }
  foreach net $retry {
    lappend rerouted [$net getName]
  }
  puts "functional eco: wires of [destroy_wires $retry] nets destroyed for another try"
}
set rerouted [lsort -unique $rerouted]
check_antennas
write_db $eco/5_recover.odb

# the change in figures
set resized {}
set moved {}
foreach name [dict keys $before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign [dict get $before $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    lappend moved $name
  }
}
set file [open $eco/eco.rpt w]
puts $file "cells added: [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "  %-48s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $file "cells removed: [llength $removed]"
foreach entry [lsort -index 0 $removed] {
  puts $file [format "  %-48s %s" {*}$entry]
}
puts $file "cells resized: [llength $resized] [lsort $resized]"
puts $file "cells moved: [llength $moved] [lsort $moved]"
puts $file "fillers removed: $fillers"
puts $file "nets rerouted: [llength $rerouted]"
foreach name $rerouted {
  puts $file "  $name"
}
puts $file "scan"
foreach line $chain_lines {
  puts $file "  $line"
}
puts $file "endpoints, func, placement parasitics (ps)"
foreach line $timing_lines {
  puts $file "  $line"
}
close $file
puts "functional eco: done"
