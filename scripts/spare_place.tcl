if {$layout ne "bands"} {
  error "the spare grid is laid out for the member bands, not the $layout layout"
}

# regions, um
# the core groups keep a strip east of the column clear for the lane 2 read gates beside their rclk pins
set spare_edge 4.0
set spare_gate_strip 4.0
set column_west $core_right
set column_east $core_x
foreach sram $srams {
  set box [$sram getBBox]
  set column_west [expr {min($column_west, [ord::dbu_to_microns [$box xMin]])}]
  set column_east [expr {max($column_east, [ord::dbu_to_microns [$box xMax]])}]
}
set member_west [expr {$core_x + $spare_edge}]
set member_east [expr {$column_west - $sram_halo - $spare_edge}]
set zone_west [expr {$column_east + $sram_halo + $spare_gate_strip}]
set zone_east [expr {$core_right - $spare_edge}]
set zone_south [expr {$core_y + $spare_edge}]
set zone_north [expr {$core_top - $spare_edge}]

proc grid_centers {low high count} {
  set centers {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centers [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
  }
  return $centers
}

# grid
# eight groups in each member band (four across, two high), 30 over the core zone (five across, six
# high), and the two mgmt groups between the core zone's two northmost rows, either side of its second
# column, where the register port's cells sit under their north pins
set spare_plan {}
foreach member {0 1 2 3} {
  set band_y [expr {$core_y + (3 - $member) * $member_pitch}]
  set index 0
  foreach y [grid_centers $band_y [expr {$band_y + $member_pitch}] 2] {
    foreach x [grid_centers $member_west $member_east 4] {
      lappend spare_plan "spare_rx$member\[$index\]" $x $y clk_rx$member
      incr index
    }
  }
}
set zone_columns [grid_centers $zone_west $zone_east 5]
set zone_rows [grid_centers $zone_south $zone_north 6]
set index 0
foreach y $zone_rows {
  foreach x $zone_columns {
    lappend spare_plan "spare_core\[$index\]" $x $y clk_core
    incr index
  }
}
set mgmt_y [expr {([lindex $zone_rows 4] + [lindex $zone_rows 5]) / 2}]
foreach index {0 1} {
  set x [expr {([lindex $zone_columns $index] + [lindex $zone_columns [expr {$index + 1}]]) / 2}]
  lappend spare_plan "spare_mgmt\[$index\]" $x $mgmt_y clk_mgmt
}

# spare cells by group
set spare_rows {{u_flop_0 u_flop_1} {u_nand u_nor u_inv_0 u_tie u_inv_1 u_buf u_aoi u_mux}}
set spare_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\w+\[\d+\])\.u_group\.(\w+)$} [string map {\\ {}} [$inst getName]] -> group cell]} {
    dict set spare_cells $group $cell $inst
  }
}
if {[dict size $spare_cells] * 4 != [llength $spare_plan]} {
  error "the netlist has [dict size $spare_cells] spare groups and the grid [expr {[llength $spare_plan] / 4}]"
}

# group size in sites, and each row's offsets
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]
set group_sites 0
set spare_offsets {}
foreach cells $spare_rows {
  set offset 0
  foreach cell $cells {
    dict set spare_offsets $cell $offset
    set master [[dict get [lindex [dict values $spare_cells] 0] $cell] getMaster]
    incr offset [expr {[$master getWidth] / $site_dbu}]
  }
  set group_sites [expr {max($group_sites, $offset)}]
}

# rows and what already stands in them: taps, end caps, read gates
set origin_x [ord::microns_to_dbu $core_x]
set origin_y [ord::microns_to_dbu $core_y]
set row_orient {}
foreach placement_row [$block getRows] {
  dict set row_orient [expr {([[$placement_row getBBox] yMin] - $origin_y) / $row_dbu}] [$placement_row getOrient]
}
set spare_taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend spare_taken [expr {([$box yMin] - $origin_y) / $row_dbu}] [list [$box xMin] [$box xMax]]
}
proc group_free {x first width} {
  global spare_taken
  foreach index [list $first [expr {$first + 1}]] {
    if {![dict exists $spare_taken $index]} continue
    foreach span [dict get $spare_taken $index] {
      if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
        return 0
      }
    }
  }
  return 1
}

# supplies are joined here, because global_connect passes over a dont_touch cell (ODB-0383)
set supply {}
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  dict set supply $type $net
}

# place: two whole rows a group, flops below and gates above, nearest free sites to the grid point
set group_width [expr {$group_sites * $site_dbu}]
puts [format "%-16s %-9s %9s %9s" group clock x_um y_um]
foreach {group x y clock} $spare_plan {
  set column [expr {round(([ord::microns_to_dbu $x] - $group_width / 2 - $origin_x) / double($site_dbu))}]
  set first [expr {round(([ord::microns_to_dbu $y] - $row_dbu - $origin_y) / double($row_dbu))}]
  set shift ""
  for {set step 0} {$step <= 40 && $shift eq ""} {incr step} {
    foreach sign {1 -1} {
      if {$shift eq "" && [group_free [expr {$origin_x + ($column + $sign * $step) * $site_dbu}] $first $group_width]} {
        set shift [expr {$sign * $step}]
      }
    }
  }
  if {$shift eq ""} {
    error "$group: no free sites near $x $y"
  }
  set group_x [expr {$origin_x + ($column + $shift) * $site_dbu}]
  foreach cells $spare_rows index [list $first [expr {$first + 1}]] {
    foreach cell $cells {
      set inst [dict get $spare_cells $group $cell]
      $inst setOrient [dict get $row_orient $index]
      $inst setLocation [expr {$group_x + [dict get $spare_offsets $cell] * $site_dbu}] [expr {$origin_y + $index * $row_dbu}]
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supply $type]} {
          $iterm connect [dict get $supply $type]
        }
      }
      # the tree builder stops on a dont_touch flop (ODB-0370), so only the gates and ties are held
      if {![string match u_flop_* $cell]} {
        $inst setDoNotTouch 1
      }
    }
  }
  # the tie net is held as well, so that repair never buffers it
  [[[dict get $spare_cells $group u_tie] findITerm L] getNet] setDoNotTouch 1
  dict lappend spare_taken $first [list $group_x [expr {$group_x + $group_width}]]
  dict lappend spare_taken [expr {$first + 1}] [list $group_x [expr {$group_x + $group_width}]]
  puts [format "%-16s %-9s %9.3f %9.3f" $group $clock [ord::dbu_to_microns $group_x] [ord::dbu_to_microns [expr {$origin_y + $first * $row_dbu}]]]
}
puts "spare groups: [dict size $spare_cells], [llength [concat {*}$spare_rows]] cells each"
