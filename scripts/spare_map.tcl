read_db $::env(DB)
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a clock net, through the tree's buffers to the clock mux and its input; a net
# below a clock gate has none
set port_of {}
proc clock_port {net} {
  global port_of
  set name [$net getName]
  if {[dict exists $port_of $name]} {
    return [dict get $port_of $name]
  }
  set port ""
  set driver [net_driver $net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set port [clock_port [[$driver findITerm A] getNet]]
  } elseif {$driver ne "" && ![string match ICG* [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || $input eq "NULL"} continue
      foreach bterm [$input getBTerms] {
        if {[string match clk_* [$bterm getName]]} {
          set port [$bterm getName]
        }
      }
    }
  }
  dict set port_of $name $port
  return $port
}

# free leaves: nets that clock scan flops from a tree buffer, or from the clock mux before the tree
set leaves {}
set tree 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set driver [net_driver $net]
  set port [clock_port $net]
  if {$driver eq "" || $port eq ""} continue
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set tree 1
  }
  dict set leaves $port [$net getName] $driver
}

# groups
set groups {}
set spare_count 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\w+)\[(\d+)\]\.u_group\.(\w+)$} [string map {\\ {}} [$inst getName]] -> domain index cell]} {
    dict set groups "$domain $index" $cell $inst
    incr spare_count
  }
}
if {![dict size $groups]} {
  error "no spare groups in $::env(DB)"
}

set failures {}
set file [open $::env(REPORT) w]
puts $file [format "%-15s %-9s %9s %9s %5s  %-36s %7s %7s  %-36s %7s %7s" group clock x_um y_um cells \
  "flop_0 leaf" um nearest "flop_1 leaf" um nearest]
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign $group domain index
  set cells [dict get $groups $group]
  set label "spare_$domain\[$index\]"
  set expected clk_$domain
  lassign [[dict get $cells u_flop_0] getLocation] x y
  set line [format "%-15s %-9s %9.3f %9.3f %5d " $label $expected [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [dict size $cells]]
  foreach cell {u_flop_0 u_flop_1} {
    set flop [dict get $cells $cell]
    set net [[$flop findITerm CLK] getNet]
    set clock [clock_port $net]
    if {$clock ne $expected} {
      lappend failures "$label.$cell on $clock"
    }
    lassign [center $flop] fx fy
    lassign [center [net_driver $net]] dx dy
    set distance [expr {abs($fx - $dx) + abs($fy - $dy)}]

    # nearest leaf driver of the same clock
    set leaf_tolerance 2.0
    set nearest ""
    dict for {leaf driver} [dict get $leaves $expected] {
      lassign [center $driver] lx ly
      set to [expr {abs($fx - $lx) + abs($fy - $ly)}]
      if {$nearest eq "" || $to < $nearest} {
        set nearest $to
      }
    }
    # the tree stage moves each spare flop to its nearest leaf before its hold repair, whose legalization can
    # then shift leaf buffers by a few sites, so a leaf within this much of the nearest one counts as nearest
    if {$tree && $distance > $nearest + [ord::microns_to_dbu $leaf_tolerance]} {
      lappend failures [format "%s.%s on %s at %.1f um, nearest leaf at %.1f um" $label $cell [$net getName] \
        [ord::dbu_to_microns $distance] [ord::dbu_to_microns $nearest]]
    }
    append line [format " %-36s %7.1f %7.1f " [string map {\\ {}} [$net getName]] [ord::dbu_to_microns $distance] [ord::dbu_to_microns $nearest]]
  }
  puts $file $line
}

set total 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}} {
    incr total
  }
}
puts $file ""
puts $file [format "%d groups, %d spare cells of %d standard cells (%.2f%%), taps, fill and decaps aside" \
  [dict size $groups] $spare_count $total [expr {100.0 * $spare_count / $total}]]
if {!$tree} {
  puts $file "no clock tree in this database: each flop's leaf is its clock mux"
}
foreach failure $failures {
  puts $file "FAIL $failure"
}
puts $file [expr {[llength $failures] ? "spare_map: [llength $failures] failed" : "spare_map: passed"}]
close $file
if {[llength $failures]} {
  exit 1
}
