# stitches the scan flops of a placed database into chains, one clock domain per chain

set block [ord::get_db_block]
set db [ord::get_db]

# clock domain of each scan flop, traced through clock gates to its clock mux
set root_of {}
proc clock_root {net} {
  global root_of
  set name [$net getName]
  if {![dict exists $root_of $name]} {
    set root $name
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } else {
        set root [$inst getName]
      }
    }
    dict set root_of $name $root
  }
  return [dict get $root_of $name]
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] [list $inst $x $y]
}

# chains per domain follow the constraints' plan, so each chain's ports are timed against its own clock
source constraints/scan_chains.tcl
set scan_in [lsort -dictionary [lmap term [$block getBTerms] {
  expr {[string match scan_in* [$term getName]] ? [$term getName] : [continue]}
}]]
set planned 0
set chains_of {}
set root_order {}
foreach {clock count period} $scan_chain_plan {
  set root ""
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
      set root [[$iterm getInst] getName]
    }
  }
  if {![dict exists $domains $root]} {
    error "no scan flops behind the clock mux of $clock"
  }
  dict set chains_of $root $count
  lappend root_order $root
  incr planned $count
  set longest [expr {([llength [dict get $domains $root]] + $count - 1) / $count}]
  if {$longest > $scan_chain_max} {
    error "$clock needs chains of $longest flops in $count chains, above $scan_chain_max"
  }
}
if {$planned != [llength $scan_in]} {
  error "the plan has $planned chains and the design [llength $scan_in] scan inputs"
}
foreach root [dict keys $domains] {
  if {$root ni $root_order} {
    error "scan flops behind $root are in no planned domain"
  }
}

proc first_stage {inst} {
  return [regexp {(^|\.)stage1(\[[0-9]+\])?(\$|$)} [string map {\\ {}} [$inst getName]]]
}

# the flop that a synchronizer's first stage feeds, directly or through one inverter
proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      return $load
    }
    if {[string match INV* $master] && [$iterm isInputSignal]} {
      set inverted [[$load findITerm Y] getNet]
      foreach next [$inverted getITerms] {
        set second [$next getInst]
        if {[string match SDFH* [[$second getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
          return $second
        }
      }
    }
  }
  return ""
}

# order within a domain: a serpentine over 10 um stripes, each synchronizer's second stage right after its first
set stripe [ord::microns_to_dbu 10]
set chains {}
foreach root $root_order {
  set flops [dict get $domains $root]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  set names {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend ordered $inst
    dict set names [$inst getName] $inst
  }
  set paired {}
  set followers {}
  foreach inst $ordered {
    if {![first_stage $inst]} continue
    set second [next_flop $inst]
    if {$second ne ""} {
      dict set followers [$inst getName] $second
      dict set paired [$second getName] 1
    }
  }
  set sequence {}
  foreach inst $ordered {
    set name [$inst getName]
    if {[dict exists $paired $name]} continue
    lappend sequence $inst
    if {[dict exists $followers $name]} {
      lappend sequence [dict get $followers $name]
    }
  }

  set count [dict get $chains_of $root]
  set total [llength $sequence]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $sequence $first $last]
    # a chain never ends on a synchronizer's first stage
    set tail [lindex $members end]
    if {[first_stage $tail]} {
      for {set position [expr {[llength $members] - 2}]} {$position >= 0} {incr position -1} {
        if {![first_stage [lindex $members $position]]} break
      }
      if {$position < 0} {
        error "chain $chain of $root holds only first stages"
      }
      set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]
    }
    lappend chains [list $root $members]
  }
}

# connect
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

set report {}
set index 0
foreach chain $chains {
  lassign $chain root members
  set input [$block findBTerm [lindex $scan_in $index]]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input getName]]
    $input connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # the scan output leaves its tie cell for the chain's last flop
  set output [$block findBTerm "scan_out\[$index\]"]
  set tied [$output getNet]
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $output disconnect
  odb::dbNet_destroy $tied
  $output connect $net

  lappend report [list $index $root [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
