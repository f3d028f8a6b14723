# points where the chip's grid feeds the block's M7 straps of one rail
# the chip's M8 straps are taken to run east-west with one strap of each rail every chip_pitch um, the two
# rails half a pitch apart, so each rail is fed at every crossing of its M8 straps with its own M7 straps;
# a stride above one feeds only every so many of a rail's M7 straps, west to east
proc feed_points {block rail {chip_pitch 21.6} {stride 1}} {
  set first_y [dict get [list VDD [expr {$chip_pitch / 4}] VSS [expr {3 * $chip_pitch / 4}]] $rail]
  set die [$block getDieArea]
  set columns {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M7"} continue
      lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {![llength $columns]} {
    error "no M7 straps on $rail"
  }
  set fed {}
  set index 0
  foreach column [lsort -integer -index 0 $columns] {
    if {$index % $stride == 0} {
      lappend fed $column
    }
    incr index
  }
  set points {}
  for {set y [ord::microns_to_dbu $first_y]} {$y < [$die yMax]} {incr y [ord::microns_to_dbu $chip_pitch]} {
    foreach column $fed {
      lassign $column x low high
      if {$y < $low || $y > $high} continue
      lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  return $points
}
