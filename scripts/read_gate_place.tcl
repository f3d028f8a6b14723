# each macro's read gate stands on the free sites nearest its rclk pin, outside the halo, with GCLK
# toward the pin, so that the gated clock net is a few microns of wire and the tree sees one macro pin

# cells already on the rows: taps and endcaps
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc sites_free {x1 y1 x2 y2} {
  global taken
  foreach box $taken {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 0
    }
  }
  return 1
}

set site_dbu [ord::microns_to_dbu $site_width]
set halo_dbu [ord::microns_to_dbu $sram_halo]
# a gate more than this from its pin would put a long gated wire on the macro's clock
set gate_reach [ord::microns_to_dbu 6.0]
set gates 0
foreach sram $srams {
  set pin [$sram findITerm rclk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] ne [$pin getNet]} {
    error "[$sram getName]: rclk is not driven by a clock gate's GCLK"
  }
  set width [[$gate getMaster] getWidth]
  lassign [$pin getAvgXY] - pin_x pin_y
  set macro [$sram getBBox]
  set east [expr {$pin_x > ([$macro xMin] + [$macro xMax]) / 2}]

  # nearest free span in each row within reach of the pin, searched outward from the halo
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y) > $gate_reach} continue
    set origin [$row_box xMin]
    if {$east} {
      set x [expr {$origin + int(ceil(double([$macro xMax] + $halo_dbu - $origin) / $site_dbu)) * $site_dbu}]
      set step $site_dbu
    } else {
      set x [expr {$origin + int(floor(double([$macro xMin] - $halo_dbu - $width - $origin) / $site_dbu)) * $site_dbu}]
      set step [expr {-$site_dbu}]
    }
    set y [$row_box yMin]
    set y_top [$row_box yMax]
    while {abs($x - $pin_x) <= $gate_reach} {
      if {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax] && [sites_free $x $y [expr {$x + $width}] $y_top]} {
        set distance [expr {abs(($east ? $x : $x + $width) - $pin_x) + abs(($y + $y_top) / 2 - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y [$row getOrient]]
        }
        break
      }
      incr x $step
    }
  }
  if {$best eq ""} {
    error "[$sram getName]: no free sites for [$gate getName] within [ord::dbu_to_microns $gate_reach] um of rclk"
  }
  lassign $best distance x y row_orient

  # GCLK is on the cell's east side, so a gate east of the pins is mirrored
  if {$east} {
    set orient [dict get {R0 MY MX R180} $row_orient]
  } else {
    set orient $row_orient
  }
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  set box [$gate getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr gates
  puts [format "read gate %s at (%.3f, %.3f) %s, %.2f um from rclk" [$gate getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient [ord::dbu_to_microns $distance]]
}
if {$gates != [llength $srams]} {
  error "$gates read gates placed for [llength $srams] macros"
}
