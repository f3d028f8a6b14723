source flow/settings.tcl
set build $::env(BUILD)
set floorplan [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_place.odb"}]
set failures 0
proc result {check ok {detail ""}} {
  global failures
  puts [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
  if {!$ok} {
    incr failures
  }
}
proc area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# routing layers
result "routing layers" [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] "$min_routing_layer-$max_routing_layer"

read_db $placed

# utilization at floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area $inst]}]
}
set percent [expr {100 * $used / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]
result "utilization" [expr {abs($percent - 100 * $utilization) <= 1.0}] [format "%.2f%%" $percent]

# outline fixed at RTL freeze
foreach {name box expected} [list die [$block getDieArea] $die_area core $core $core_area] {
  set found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  set equal [expr {[lmap value $expected {ord::microns_to_dbu $value}] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
  result "$name outline" $equal [format "%s um (fixed %s)" [join $found { }] [join $expected { }]]
}
odb::dbDatabase_destroy $floorplan_db

# the placed design
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $sram_halo]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
result "sram count" [expr {[llength $srams] == 12}] [llength $srams]

# orientation and keep-outs
foreach sram $srams {
  result "orientation [$sram getName]" [expr {[$sram getOrient] in {R0 MY}}] [$sram getOrient]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
result "sram keep-outs" [expr {$intruders == 0}] "$intruders cells within $sram_halo um"

# pin sides
set sides {
  west  {rx*_data* clk_rx* rst_rx*}
  north {tod* reg_* ft_in* clk_core clk_mgmt rst_core_n rst_mgmt_n}
  east  {grp_* txf_*}
  south {ft_out* scan_* test_mode}
}
set die [$block getDieArea]
set misplaced {}
set x_of {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  if {$side ne $expected} {
    lappend misplaced "$name:$side"
  }
  dict set x_of $name $x
}
result "pin sides" [expr {![llength $misplaced]}] [lrange $misplaced 0 4]
set apart 0
dict for {name x} $x_of {
  if {[regexp {^ft_in\[(\d+)\]$} $name -> bit] && $x != [dict get $x_of "ft_out\[$bit\]"]} {
    incr apart
  }
}
result "feed-through pin pairs" [expr {$apart == 0}] "$apart apart"

# scan chains
# a chain is followed from its scan_in through buffers, each flop's SI and QN, to its scan_out
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CLKBUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
}
proc next_link {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [$term getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains [lsort -dictionary [lmap term [$block getBTerms] {
  expr {[string match scan_in* [$term getName]] ? [$term getName] : [continue]}
}]]
set longest 0
set stitched 0
set broken {}
foreach input $chains {
  set index [string range $input 8 end-1]
  set link [next_link [[$block findBTerm $input] getNet]]
  set length 0
  set roots {}
  set last ""
  while {[llength $link] == 1 && ![string match scan_out* [lindex $link 0]]} {
    set last [lindex $link 0]
    incr length
    dict set roots [clock_root [[$last findITerm CLK] getNet]] 1
    set link [next_link [[$last findITerm QN] getNet]]
  }
  incr stitched $length
  set longest [expr {max($longest, $length)}]
  if {[llength $link] != 1 || [lindex $link 0] ne "scan_out\[$index\]"} {
    lappend broken "$input: ends at $link"
  } elseif {[dict size $roots] != 1} {
    lappend broken "$input: [dict size $roots] clock domains"
  } elseif {[regexp {(^|\.)stage1(\[[0-9]+\])?(\$|$)} [string map {\\ {}} [$last getName]]]} {
    lappend broken "$input: ends on [$last getName]"
  }
}
result "scan chain count" [expr {[llength $chains] > 0}] [llength $chains]
result "scan chains" [expr {![llength $broken]}] [lrange $broken 0 3]
result "scan chain length" [expr {$longest <= $scan_chain_max}] "longest $longest"
result "scan flops stitched" [expr {$stitched == $scan_flops}] "$stitched of $scan_flops"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
