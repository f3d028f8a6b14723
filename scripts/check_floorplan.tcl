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

# spare cells as the floorplan placed them
set spare_start {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict set spare_start [$inst getName] [$inst getLocation]
  }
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
set chain_of {}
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
    set root [clock_root [[$last findITerm CLK] getNet]]
    dict set roots $root 1
    dict set chain_of [$last getName] $root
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

# spare groups
# every group is whole and FIRM on two rows where the floorplan put it, clear of the SRAM column with
# its channels and halos and of the core's edges, and its flops are on chains of its own domain
set spare_cells {u_flop_0 u_flop_1 u_nand u_nor u_inv_0 u_tie u_inv_1 u_buf u_aoi u_mux}
set spare_roots {rx0 {g_member\[0\].u_clock_mux.*} rx1 {g_member\[1\].u_clock_mux.*} rx2 {g_member\[2\].u_clock_mux.*}
  rx3 {g_member\[3\].u_clock_mux.*} core {u_core_clock_mux.*} mgmt {u_mgmt_clock_mux.*}}
set spare_expected {rx0 8 rx1 8 rx2 8 rx3 8 core 30 mgmt 2}
set spare_edge [ord::microns_to_dbu 4.0]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\w+)\[(\d+)\]\.u_group\.(\w+)$} [string map {\\ {}} [$inst getName]] -> domain index cell]} {
    dict set groups "$domain $index" $cell $inst
  }
}
set counts {}
dict for {group cells} $groups {
  dict incr counts [lindex $group 0]
}
result "spare groups" [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $spare_expected]}] $counts

set column_west [$core xMax]
set column_east [$core xMin]
foreach sram $srams {
  set column_west [expr {min($column_west, [[$sram getBBox] xMin] - $halo)}]
  set column_east [expr {max($column_east, [[$sram getBBox] xMax] + $halo)}]
}
set by_row {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set band_height [expr {[$core dy] / 4}]
set broken {}
set loose {}
set moved {}
set outside {}
set crowded {}
set touch {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set cells [dict get $groups $group]
  lassign $group domain index
  set label "spare_$domain\[$index\]"
  if {[lsort [dict keys $cells]] ne [lsort $spare_cells]} {
    lappend broken "$label: [lsort [dict keys $cells]]"
    continue
  }

  # whole: flops abutting on the lower row, gates on the upper, from one x
  set flop [dict get $cells u_flop_0]
  lassign [$flop getLocation] x y
  set end [dict create $y $x [expr {$y + $row_dbu}] $x]
  set right $x
  foreach cell $spare_cells {
    set inst [dict get $cells $cell]
    set box [$inst getBBox]
    set row_y [expr {[string match u_flop_* $cell] ? $y : $y + $row_dbu}]
    if {[$box yMin] != $row_y || [$box xMin] != [dict get $end $row_y] || [$box getDY] != $row_dbu} {
      lappend broken "$label.$cell"
    }
    dict set end $row_y [$box xMax]
    set right [expr {max($right, [$box xMax])}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose "$label.$cell:[$inst getPlacementStatus]"
    }
    if {[$inst isDoNotTouch] != ![string match u_flop_* $cell]} {
      lappend touch "$label.$cell"
    }
    if {![dict exists $spare_start [$inst getName]] || [dict get $spare_start [$inst getName]] ne [$inst getLocation]} {
      lappend moved "$label.$cell"
    }
  }
  if {([$flop getMaster] ne [[dict get $cells u_flop_1] getMaster]) || ![string match SDFHx1_* [[$flop getMaster] getName]]} {
    lappend broken "$label: flops [[$flop getMaster] getName]"
  }

  # grid and region: whole sites and rows, clear of the column and the core edge, in its own band or zone
  set on_grid [expr {($x - [$core xMin]) % $site_dbu == 0 && ($y - [$core yMin]) % $row_dbu == 0}]
  set clear [expr {$right <= $column_west || $x >= $column_east}]
  set inside [expr {$x >= [$core xMin] + $spare_edge && $right <= [$core xMax] - $spare_edge &&
    $y >= [$core yMin] + $spare_edge && $y + 2 * $row_dbu <= [$core yMax] - $spare_edge}]
  if {[regexp {^rx([0-3])$} $domain -> member]} {
    set band_y [expr {[$core yMin] + (3 - $member) * $band_height}]
    set own [expr {$right <= $column_west && $y >= $band_y && $y + 2 * $row_dbu <= $band_y + $band_height}]
  } else {
    set own [expr {$x >= $column_east}]
  }
  if {!($on_grid && $clear && $inside && $own)} {
    lappend outside [format "%s at %.3f %.3f" $label [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  # no other cell in the group's rows
  foreach row_y [list $y [expr {$y + $row_dbu}]] {
    if {![dict exists $by_row $row_y]} continue
    foreach span [dict get $by_row $row_y] {
      lassign $span low high name
      if {$low < [dict get $end $row_y] && $high > $x} {
        lappend crowded "$label: $name"
      }
    }
  }
}
result "spare groups whole" [expr {![llength $broken]}] [lrange $broken 0 3]
result "spare groups fixed" [expr {![llength $loose]}] [lrange $loose 0 3]
result "spare groups in place" [expr {![llength $moved]}] "[llength $moved] cells moved since the floorplan [lrange $moved 0 2]"
result "spare grid and keep-outs" [expr {![llength $outside]}] [lrange $outside 0 3]
result "spare groups clear" [expr {![llength $crowded]}] [lrange $crowded 0 3]
result "spare dont_touch" [expr {![llength $touch]}] [lrange $touch 0 3]

# spare flops on their own domain's chains, data tied in the group
set wrong {}
dict for {group cells} $groups {
  lassign $group domain index
  foreach cell {u_flop_0 u_flop_1} {
    if {![dict exists $cells $cell]} continue
    set inst [dict get $cells $cell]
    set name [$inst getName]
    set root [expr {[dict exists $chain_of $name] ? [string map {\\ {}} [dict get $chain_of $name]] : "no chain"}]
    set tied 0
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [dict exists $cells u_tie]} {
      foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getInst] eq [dict get $cells u_tie]} {
          set tied 1
        }
      }
    }
    if {![string match [dict get $spare_roots $domain] $root]} {
      lappend wrong "$name: $root"
    } elseif {!$tied} {
      lappend wrong "$name: data not tied"
    }
  }
}
result "spare flops on chains" [expr {![llength $wrong]}] [lrange $wrong 0 3]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
