# orders the scan chains of a database with a built clock tree by clock tree leaf
# Placement stitches each domain's flops in a serpentine over 10 um stripes, which crosses from one
# clock leaf to another at about half the links (5,776 of 10,873 at the tree stage); in shift a link
# between two leaves sees their skew, and those links took most of the SI hold cells (1,718 in the
# tree stage's shift repair). Here each domain's flops are taken in leaf order, the leaves in a
# serpentine over their centres and the flops of one leaf nearest first, so that a chain changes leaf
# about once a leaf (636 links; 183 SI hold cells in that repair). Chains keep their ports, domains and
# lengths, and each synchronizer's second stage still follows its first; no chain ends on a first stage.
# Needs: block, build; writes $build/4_cts_scan.rpt in the form of the placement's stitch report, and
# leaves leaf_dead, the buffers of the old links that drive nothing now, for leaf_remove_unloaded at the
# session's end.

source constraints/scan_chains.tcl
source scripts/scan_common.tcl

proc leaf_first_stage {inst} {
  return [regexp {(^|\.)stage1(\[[0-9]+\])?(\$|$)} [string map {\\ {}} [$inst getName]]]
}

# true when flop a drives the D pin of flop b, directly or through one inverter
proc leaf_feeds_d {a b} {
  set net [[$b findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq $a} {
    return 1
  }
  if {$driver ne "" && [string match INV* [[$driver getMaster] getName]]} {
    return [expr {[net_driver [[$driver findITerm A] getNet]] eq $a}]
  }
  return 0
}

# SI pins and port names that a net reaches, directly or through buffers, with the buffers passed
proc leaf_reach {net} {
  set found {}
  set ports {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master]} {
        lappend buffers $inst
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return [list $found $ports $buffers]
}

# the chains as stitched, from each scan_in port to its scan_out, flop to flop over SI: the net that
# feeds the first SI pin, the flops, and the input of the buffer that drives scan_out (the placement
# buffered every scan port), with the buffers on the way
proc leaf_trace_chain {index} {
  set block [ord::get_db_block]
  set out_name "scan_out\[$index\]"
  lassign [leaf_reach [[$block findBTerm "scan_in\[$index\]"] getNet]] si ports buffers
  if {[llength $si] != 1} {
    error "scan_in\[$index\] reaches [llength $si] SI pins"
  }
  set head [[lindex $si 0] getNet]
  set members [list [[lindex $si 0] getInst]]
  set passed $buffers
  while 1 {
    set net [[[lindex $members end] findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $index: [[lindex $members end] getName] has no QN net"
    }
    lassign [leaf_reach $net] si ports buffers
    lappend passed {*}$buffers
    set out [expr {$out_name in $ports}]
    if {[llength $si] + $out != 1} {
      error "chain $index: [[lindex $members end] getName] reaches [llength $si] SI pins and $out scan_out ports"
    }
    if {$out} break
    lappend members [[lindex $si 0] getInst]
  }
  set driver [net_driver [[$block findBTerm $out_name] getNet]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "$out_name has no port buffer"
  }
  return [list $head $members [$driver findITerm A] $passed]
}

# names of the buffers, among those passed on the old links, that drive nothing once the chains are
# reconnected, directly or through other such buffers, with their output nets
proc leaf_unloaded {buffers} {
  set dead {}
  set again 1
  while {$again} {
    set again 0
    foreach inst $buffers {
      set name [$inst getName]
      if {[dict exists $dead $name]} continue
      set out [[$inst findITerm Y] getNet]
      set live 0
      if {$out ne "NULL"} {
        set live [llength [$out getBTerms]]
        foreach iterm [$out getITerms] {
          if {[$iterm isInputSignal] && ![dict exists $dead [[$iterm getInst] getName]]} {
            set live 1
          }
        }
      }
      if {!$live} {
        dict set dead $name [expr {$out eq "NULL" ? "" : [$out getName]}]
        set again 1
      }
    }
  }
  return $dead
}

# those buffers and nets out of the database alone, by name, once the caller's session has no more
# timing to do: the timer keeps their pins (deleted before the tree stage's repair_design, by odb or
# by the timer's delete_instance, that repair stopped on a stale pin, ORD-2018)
proc leaf_remove_unloaded {dead} {
  set block [ord::get_db_block]
  set removed 0
  dict for {name net_name} $dead {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  dict for {name net_name} $dead {
    set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

proc leaf_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# nearest first from a point, over units {inst x y ...}
proc leaf_nearest_order {units x y} {
  set ordered {}
  while {[llength $units]} {
    set best 0
    set best_distance ""
    set position 0
    foreach unit $units {
      lassign $unit insts ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set unit [lindex $units $best]
    lappend ordered $unit
    set units [lreplace $units $best $best]
    lassign $unit insts x y
  }
  return $ordered
}

# spare flops onto the nearest leaf of their own tree
# The tree builder clusters sinks to balance load, which left spare flops up to 24 um from their leaf's
# buffer with another leaf of the same clock a few microns away. Each one is moved to the nearest
# buffered leaf of its clock, so that an ECO that wires it in finds it clocked like its neighbours.
set leaf_root_of {}
proc leaf_root {net} {
  global leaf_root_of
  set name [$net getName]
  if {![dict exists $leaf_root_of $name]} {
    set driver [net_driver $net]
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    dict set leaf_root_of $name [expr {$driver eq "" ? "" : [$driver getName]}]
  }
  return [dict get $leaf_root_of $name]
}
proc leaf_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaf_buffers {}
set leaf_spares {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {[string match spare_* [$inst getName]]} {
    lappend leaf_spares $inst
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  dict set leaf_buffers [leaf_root $net] [$net getName] [list $net {*}[leaf_center $driver]]
}
set leaf_spares_moved 0
foreach inst $leaf_spares {
  set iterm [$inst findITerm CLK]
  set root [leaf_root [$iterm getNet]]
  if {![dict exists $leaf_buffers $root]} {
    error "[$inst getName]: no buffered leaf below $root"
  }
  lassign [leaf_center $inst] x y
  set leaf_best ""
  dict for {name leaf} [dict get $leaf_buffers $root] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_best eq "" || $distance < [lindex $leaf_best 1]} {
      set leaf_best [list $net $distance]
    }
  }
  set net [lindex $leaf_best 0]
  if {$net ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $net
    incr leaf_spares_moved
  }
}
puts "spare flops moved to the nearest leaf of their clock: $leaf_spares_moved of [llength $leaf_spares]"

set leaf_stripe [ord::microns_to_dbu 20]
set leaf_chain 0
set leaf_report {}
set leaf_links_before 0
set leaf_links_after 0
set leaf_passed {}
foreach {clock count period} $scan_chain_plan {
  # the domain's chains as stitched
  set heads {}
  set ends {}
  set sizes {}
  set flops {}
  for {set chain $leaf_chain} {$chain < $leaf_chain + $count} {incr chain} {
    lassign [leaf_trace_chain $chain] head members end passed
    lappend leaf_passed {*}$passed
    lappend heads $head
    lappend ends $end
    lappend sizes [llength $members]
    set previous ""
    foreach inst $members {
      if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr leaf_links_before
      }
      set previous $inst
    }
    lappend flops {*}$members
  }

  # units: a flop, or a synchronizer's first stage with the flop that it feeds right after it
  set units_of_leaf {}
  set skip {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set inst [lindex $flops $position]
    if {[dict exists $skip [$inst getName]]} continue
    set unit [list $inst]
    set next [lindex $flops [expr {$position + 1}]]
    if {[leaf_first_stage $inst] && $next ne "" && [leaf_feeds_d $inst $next]} {
      lappend unit $next
      dict set skip [$next getName] 1
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend units_of_leaf $leaf [list $unit {*}[leaf_location $inst]]
  }

  # leaves in a serpentine over 20 um stripes of their centres
  set keyed {}
  dict for {leaf units} $units_of_leaf {
    set sx 0
    set sy 0
    foreach unit $units {
      lassign $unit insts x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $units]}]
    set cy [expr {$sy / [llength $units]}]
    set row [expr {$cy / $leaf_stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$cx : $cx}] $leaf]
  }
  set sequence {}
  set x 0
  set y 0
  set first 1
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set units [dict get $units_of_leaf [lindex $item 2]]
    if {$first} {
      lassign [lindex $units 0] insts x y
      set first 0
    }
    foreach unit [leaf_nearest_order $units $x $y] {
      lassign $unit insts x y
      lappend sequence {*}$insts
    }
  }
  if {[llength $sequence] != [llength $flops]} {
    error "$clock: [llength $sequence] flops ordered of [llength $flops]"
  }

  # the same lengths as stitched, each chain from the same ports
  set start 0
  foreach head $heads end $ends size $sizes {
    set members [lrange $sequence $start [expr {$start + $size - 1}]]
    incr start $size
    if {[leaf_first_stage [lindex $members end]]} {
      for {set position [expr {[llength $members] - 2}]} {$position >= 0} {incr position -1} {
        if {![leaf_first_stage [lindex $members $position]]} break
      }
      if {$position < 0} {
        error "chain $leaf_chain of $clock holds only first stages"
      }
      set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]
    }
    foreach inst $members {
      [$inst findITerm SI] disconnect
    }
    $end disconnect
    set net $head
    set previous ""
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr leaf_links_after
      }
      set previous $inst
    }
    $end connect $net
    lappend leaf_report [list $leaf_chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr leaf_chain
  }
}

set leaf_dead [leaf_unloaded $leaf_passed]

write_scan_report $build/4_cts_scan.rpt $leaf_report
puts "scan links between two clock leaves: $leaf_links_before as stitched, $leaf_links_after in leaf order;\
  [dict size $leaf_dead] buffers of the old links drive nothing now"
