set database [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
set report_name cell_share
source scripts/report_common.tcl

set slvt_limit 28.0
set thresholds {L LVT R RVT SL SLVT SRAM SRAM}

say "database $database"
result "database" [file isfile $database] $database
if {$failures} {
  finish
}
read_db $database
set block [ord::get_db_block]

# cells by threshold voltage
set count [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
set area [dict create LVT 0.0 RVT 0.0 SLVT 0.0 SRAM 0.0]
set physical [dict create tap 0 fill 0 decap 0]
set unknown {}
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  switch [$master getType] {
    CORE_WELLTAP {
      dict incr physical tap
      set tap_area [expr {$tap_area + $size}]
      continue
    }
    CORE_SPACER {
      dict incr physical [expr {[string match DECAP* $name] ? "decap" : "fill"}]
      continue
    }
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> suffix]} {
    lappend unknown $name
    continue
  }
  set vt [dict get $thresholds $suffix]
  incr cells
  set cell_area [expr {$cell_area + $size}]
  dict incr count $vt
  dict set area $vt [expr {[dict get $area $vt] + $size}]
}

say ""
say [format "%-6s %8s %8s %12s %8s" vt cells share area_um2 share]
dict for {vt number} $count {
  say [format "%-6s %8d %7.2f%% %12.1f %7.2f%%" $vt $number [expr {$cells ? 100.0 * $number / $cells : 0}] \
    [dict get $area $vt] [expr {$cell_area > 0 ? 100.0 * [dict get $area $vt] / $cell_area : 0}]]
}
say [format "%-6s %8d %8s %12.1f" all $cells "" $cell_area]
say ""
say "cells are every standard cell except taps, fill and decaps ([dict get $physical tap], [dict get $physical fill] and [dict get $physical decap] here)"

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used [expr {$cell_area + $tap_area + $macro_area}]
say [format "utilization %.2f%%: %.1f um2 of cells, %.1f of taps and %.1f of %d macros over a core of %.1f um2" \
  [expr {$core_area > 0 ? 100.0 * $used / $core_area : 0}] $cell_area $tap_area $macro_area $macros $core_area]
say ""

# targets
result "cells found" [expr {$cells > 0}] $cells
result "threshold voltage known" [expr {![llength $unknown]}] [lrange [lsort -unique $unknown] 0 4]
if {$cells} {
  set share [expr {100.0 * [dict get $count SLVT] / $cells}]
  result "slvt share" [expr {$share <= $slvt_limit}] [format "%.2f%% of %d cells, limit %.0f%%" $share $cells $slvt_limit]
}
finish
