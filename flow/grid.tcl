# power grid, sourced by the floorplan stage
# M7 straps are the block's supply pins; the SRAM grid adds M5 straps over each macro to reach its M4 pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at 2.7 um puts both rails into every 8.64 um pin channel between SRAMs, where the write and
# read-capture registers draw most; at 5.4 um a channel could hold one rail's strap and not the other's
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# M6 at 0.416 um from the kit's M6 width table (0.032, 0.16, 0.288, 0.416, 0.544): the east-west straps
# carry each band's current to the M7 straps. At 0.544 pdngen removed every M5 to M6 via array (PDN-0195)
# and left the grid open. The straps keep the top edges of the earlier 0.576 um straps, because the M5
# straps under the SRAM column's lowest macros end there and got no M5 to M6 via (PDN-0110) otherwise.
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.256 -pitch 5.4 -offset 0.673
# M7 carries most of the drop from the chip's feed rows, 21.6 um apart, to the SRAMs, which draw 7.9 mW each
# with their allowance; at the widest strap that the kit allows, one strap of each rail every 2.7 um put the
# worst drop at 0.56% and 0.72% on run 017's database, against 1.77% and 1.84% every 10.8 um
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias of the default array stand closer than the V6 spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
# each SRAM's 11 mA runs down its M5 straps to the M4 pins: at 0.216 um every 1.35 um the M5 share of its
# drop fell from up to 5.4 mV to under 1.4 mV
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.459 -pitch 1.35 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# M6 to M7 bar vias
# pdngen arrays only square V6 cuts, and a cut narrower than its M7 strap breaks V6.M7.AUX.2, which wants
# every V6 exactly as wide as its M7 wire. Each array under a whole M7 strap is therefore redrawn as bars
# of the kit's 0.032 x 0.544 cut class (Vx_2p176), which span the strap. Four bars count as 64 cuts in the
# kit's cut classes, against 10 in the square array. An array where an M6 strap ends inside an M7 strap
# keeps its square cuts.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set v6 [$tech findLayer V6]
set bar_length [expr {round(0.544 * $dbu)}]
set bar_width [expr {round(0.032 * $dbu)}]
set bar_pitch [expr {round(0.096 * $dbu)}]
set bar_margin [expr {round(0.016 * $dbu)}]
set arrays {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
      if {[$box getDX] == $bar_length} {
        lappend arrays $box
      }
    }
  }
}
foreach box $arrays {
  set height [$box getDY]
  set name via6_7_bar_${bar_length}_${height}
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set left [expr {-$bar_length / 2}]
    set right [expr {$left + $bar_length}]
    set bottom [expr {-$height / 2}]
    odb::dbBox_create $via $m6 $left $bottom $right [expr {$bottom + $height}]
    odb::dbBox_create $via $m7 $left $bottom $right [expr {$bottom + $height}]
    set rows [expr {($height - 2 * $bar_margin - $bar_width) / $bar_pitch + 1}]
    set first [expr {$bottom + ($height - ($rows - 1) * $bar_pitch - $bar_width) / 2}]
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$first + $row * $bar_pitch}]
      odb::dbBox_create $via $v6 $left $y $right [expr {$y + $bar_width}]
    }
  }
  set wire [$box getSWire]
  set type [$box getWireShapeType]
  set x [expr {[$box xMin] + $bar_length / 2}]
  set y [expr {[$box yMin] + $height / 2}]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $wire $via $x $y $type
}
puts "grid: [llength $arrays] M6 to M7 arrays drawn as bar vias"

check_power_grid -net VDD
check_power_grid -net VSS
