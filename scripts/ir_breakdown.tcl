# static drop of both rails by layer and tile, on the same grid, feed points and currents as the sign-off
# command's drop analysis, for scripts/ir_power_report.py
# DB names the database, RAIL the supply net and POWER the sign-off command's power/instances.tsv; OUT is
# the folder written. Each rail is solved in a session of its own, since a second net solved in the same
# session read over twice the sign-off command's drop.
# GRID, if set, names a grid script that replaces the database's grid, and CHIP_PITCH the chip's M8 strap
# pitch of one rail (21.6 um); the feed points then follow the new M7 straps. FEED_STRIDE feeds only every
# so many M7 straps of a rail (default 1, every one).
# Needs the GUI library for its heatmaps: run as QT_QPA_PLATFORM=offscreen openroad -gui.
source flow/settings.tcl
source scripts/feed_points.tcl
set out $::env(OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# no Liberty is read: with it loaded the solver adds its own estimate of each cell's power to the one set below
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {[info exists ::env(GRID)] && $::env(GRID) ne ""} {
  pdngen -ripup
  pdngen -reset
  source $::env(GRID)
}
set chip_pitch [expr {[info exists ::env(CHIP_PITCH)] && $::env(CHIP_PITCH) ne "" ? $::env(CHIP_PITCH) : 21.6}]

# the kit's sheet and cut resistances, which the sign-off command uses whatever the database holds
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# instance power: the sign-off command's table at TT, and each SRAM's allowance from the limits
regexp {macro_mw\.[A-Za-z0-9_]+ = ([0-9.]+)} [read [open signoff/aralia_foht.limits.toml]] -> sram_mw
set table [open $::env(POWER)]
gets $table
set watts [dict create]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set watts $name $total
}
close $table
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} continue
  set power [dict get $watts $name]
  if {[[$inst getMaster] getName] eq $sram_master} {
    set power [expr {$power + $sram_mw / 1000.0}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  incr powered
}
puts "instances with power: $powered of [dict size $watts]"
if {$powered != [dict size $watts]} {
  error "the power table names instances that the database lacks"
}

# instance classes and regions for the report
set classes [open $out/instances.tsv w]
puts $classes "instance\tmaster\tclass\tx\ty"
set sram_low {}
set sram_high {}
set sram_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set class other
  if {$master eq $sram_master} {
    set class sram
    set box [$inst getBBox]
    lappend sram_low [$box xMin]
    lappend sram_high [$box xMax]
    lappend sram_boxes [list [$inst getName] {*}[lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $edge}]]
  } elseif {[string match ICG* $master]} {
    set class clock_gate
  } elseif {[regexp {^(SDFH|DFF|DLL|DHL)} $master]} {
    set class register
  } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set class hold
  } elseif {[[$inst getMaster] getType] ne "CORE"} {
    set class physical
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set class clock_tree
      }
    }
  }
  lassign [$inst getLocation] x y
  puts $classes [join [list [string map {\\ {}} [$inst getName]] $master $class \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \t]
}
close $classes
set die [$block getDieArea]
set regions [open $out/regions.txt w]
puts $regions "die [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
puts $regions "sram_column [ord::dbu_to_microns [tcl::mathfunc::min {*}$sram_low]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$sram_high]]"
puts $regions "chip_pitch $chip_pitch"
puts $regions "feed_stride [expr {[info exists ::env(FEED_STRIDE)] && $::env(FEED_STRIDE) ne "" ? $::env(FEED_STRIDE) : 1}]"
foreach sram $sram_boxes {
  puts $regions "sram [join $sram]"
}
close $regions

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0.7
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

set rail $::env(RAIL)
set stride [expr {[info exists ::env(FEED_STRIDE)] && $::env(FEED_STRIDE) ne "" ? $::env(FEED_STRIDE) : 1}]
set points [feed_points $block $rail $chip_pitch $stride]
puts "$rail: [llength $points] feed points"
set net [$block findNet $rail]

# the block pins become plain straps and the feed points become the pins, since the solver feeds a
# net over all of its pins
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
# each feed box is one strap wide and 0.64 um long, the solver's node pitch along M7, so that it always
# holds a node: a shorter box can miss every node and feed nothing
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set half_width [expr {[ord::microns_to_dbu 0.544] / 2}]
set half_length [expr {[ord::microns_to_dbu 0.64] / 2}]
foreach point $points {
  lassign $point x y
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  odb::dbBox_create $pin [$tech findLayer M7] [expr {$x - $half_width}] [expr {$y - $half_length}] \
    [expr {$x + $half_width}] [expr {$y + $half_length}]
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $rail -voltage_file $out/$rail.voltage.csv

# worst node of each layer in each 10.8 um tile, one M7 strap pitch
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  gui::set_heatmap IRDrop Net $rail
  gui::set_heatmap IRDrop Layer $layer
  gui::set_heatmap IRDrop GridX 10.8
  gui::set_heatmap IRDrop GridY 10.8
  gui::set_heatmap IRDrop rebuild
  gui::dump_heatmap IRDrop $out/$rail.$layer.csv
}
puts "ir_breakdown: done"
