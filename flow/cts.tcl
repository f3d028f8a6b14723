source flow/settings.tcl
source flow/timing.tcl
source scripts/scan_common.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
read_corners

# database and constraints at both corners
read_db $build/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# the clock mux at the root of a clock net, through any buffers
proc clock_root {net} {
  set driver [net_driver $net]
  while {[string match BUF* [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}

# nets of a tree that clock registers directly, below buffers only, so gated branches are left out
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[tree_leaves $output]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      set sinks 1
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

# clock muxes at their ports
# placement leaves each mux near the middle of its domain, where the port's weak driver and long wire
# cost up to 150 ps of insertion, so each mux moves next to its pin and the tree starts there
set core [$block getCoreArea]
set muxes {}
foreach bterm [$block getBTerms] {
  set mux ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match *clock_mux.u_select [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq ""} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$mux getMaster] getWidth]
  set height [[$mux getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  $mux setLocation $x $y
  lappend muxes [$bterm getName] $mux
}
detailed_placement
foreach {port mux} $muxes {
  $mux setPlacementStatus FIRM
}

# sram clock pins and read gates
# the tree builder would put the macros on a tree of their own, clocked well ahead of the registers
# that talk to them, so the write clock pins leave the net here and join the register tree below.
# Each read clock pin stays on its gate, and the gate's CLK leaves the net instead: as a sink the
# gate would get a tree of its own for the one macro pin behind it
set sram_pins {}
set read_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm wclk]
  lappend sram_pins [list $iterm [clock_root [$iterm getNet]]]
  $iterm disconnect
  set gate [net_driver [[$inst findITerm rclk] getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]: rclk is not driven by a clock gate"
  }
  set iterm [$gate findITerm CLK]
  lappend read_gates [list $iterm [clock_root [$iterm getNet]] $inst]
  $iterm disconnect
}

# clock trees
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets {*}$cts_options

# trunk drivers
# each tree is rooted at the middle of its sinks, far from the port, and the mux alone would drive
# that wire slowly, so a strong buffer beside the mux takes it
set trunk_buffer BUFx24_ASAP7_75t_SL
foreach {port mux} $muxes {
  lassign [$mux getLocation] x y
  insert_buffer -net [[[$mux findITerm Y] getNet] getName] -buffer_cell $trunk_buffer -buffer_name ${port}_trunk \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# the nearest leaf of a tree that no other macro pin or read gate has taken
set used {}
proc nearest_leaf {root x y} {
  global used
  set best ""
  foreach leaf [tree_leaves [[$root findITerm Y] getNet]] {
    if {[lsearch -exact $used $leaf] >= 0} continue
    lassign [[net_driver $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  if {$best eq ""} {
    error "no free leaf below [$root getName]"
  }
  lappend used [lindex $best 0]
  return $best
}

# the net that drives a tree buffer, or "" at the top of the tree
proc stage_ahead {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  return [[$driver findITerm A] getNet]
}

# write clock pins one stage ahead of their nearest leaf, onto the net that drives the leaf's buffer
# the macro wants 50 ps of hold on every input at every corner, and all its inputs but the read
# address and enable are on the write side; at the leaf the write clock came at or after the member
# tree's mean arrival, and one stage ahead it comes at about the tree's earliest, which takes a
# stage's delay off each write input's hold need (tree stage: 2,943 hold cells in the func repair
# against 3,726 at the leaf) for the same off its setup, where the member clocks have over 360 ps to
# spare
foreach pair $sram_pins {
  lassign $pair iterm root
  lassign [$iterm getAvgXY] - pin_x pin_y
  lassign [nearest_leaf $root $pin_x $pin_y] leaf distance
  set parent [stage_ahead $leaf]
  if {$parent eq ""} {
    error "the leaf [$leaf getName] hangs from no tree buffer"
  }
  $iterm connect $parent
  puts [format "%s/wclk on %s, %.1f um from its leaf's driver" [[$iterm getInst] getName] [$parent getName] \
    [ord::dbu_to_microns $distance]]
}

# read gates ahead of their nearest leaf
# rclk must arrive with the leaf's registers, as it did on the leaf itself before the gates, because
# the core tree's skew counts the macro pins and the read path's hold is balanced against them. The
# gate's CLK therefore goes onto the net along the leaf's path from the root whose arrival, with the
# gate's own delay at its load, brings rclk nearest the leaf's mean register arrival at SS; where no
# net of the path comes within the tolerance and one comes early, a buffer off that net, sized among
# the gate buffers, takes up the rest
# the clocks are propagated ahead of the estimate: propagated after it, they leave the clock nets'
# parasitics stale, and the first resizer command then stops (EST-0104)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gate_tolerance 5.0
set gate_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set gate_dead {}

proc estimate_pin_nets {pins} {
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      est::estimate_parasitic_net $net
    }
  }
  sta::arrivals_invalid
}

# late arrivals at SS, in ps: the gate's CLK and GCLK and the macro's rclk
proc gate_arrivals {gate macro} {
  set clk [get_pins [$gate getName]/CLK]
  set gclk [get_pins [$gate getName]/GCLK]
  set rclk [get_pins [$macro getName]/rclk]
  estimate_pin_nets [list $clk $gclk]
  return [lmap pin [list $clk $gclk $rclk] {expr {[get_property $pin arrival_max_rise] * 1.0}}]
}

# mean late arrival of the register clock pins on a net
proc register_arrival {net_name} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "no register clock pin on $net_name"
  }
  return [expr {$total / $count}]
}

foreach item $read_gates {
  lassign $item iterm root macro
  set gate [$iterm getInst]
  lassign [$gate getLocation] gate_x gate_y
  lassign [nearest_leaf $root $gate_x $gate_y] leaf distance
  set target [register_arrival [$leaf getName]]

  # each net of the path, leaf first, while the one below still comes late
  set trials {}
  set net $leaf
  set stage 0
  while {$net ne ""} {
    $iterm connect $net
    lassign [gate_arrivals $gate $macro] clk_arrival gclk_arrival rclk_arrival
    set error [expr {$rclk_arrival - $target}]
    lappend trials [list [expr {abs($error)}] $error $net $stage "" [expr {$gclk_arrival - $clk_arrival}] $rclk_arrival]
    set driver_pins [get_pins -of_objects [get_nets -of_objects [get_pins [$gate getName]/CLK]] -filter "direction == output"]
    $iterm disconnect
    estimate_pin_nets $driver_pins
    if {$error <= $gate_tolerance} break
    set net [stage_ahead $net]
    incr stage
  }
  set early [lindex $trials end]
  set best [lindex [lsort -real -index 0 $trials] 0]

  # a buffer off the early net, sized for the least error
  if {[lindex $best 0] > $gate_tolerance && [lindex $early 1] < 0} {
    set net [lindex $early 2]
    $iterm connect $net
    # the resizer's commands stop on nets that changed since the last full estimate (EST-0104)
    estimate_parasitics -placement
    set buffer_name [$gate getName]_clock_buffer
    insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell [lindex $gate_buffers 0] -buffer_name $buffer_name \
      -net_name $buffer_name -location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
    set buffer [net_driver [$iterm getNet]]
    set buffer_cell [get_cells [$buffer getName]]
    foreach size $gate_buffers {
      estimate_parasitics -placement
      replace_cell $buffer_cell [lindex [get_lib_cells */$size] 0]
      estimate_pin_nets [get_pins -of_objects $buffer_cell]
      lassign [gate_arrivals $gate $macro] clk_arrival gclk_arrival rclk_arrival
      set error [expr {$rclk_arrival - $target}]
      if {abs($error) < [lindex $best 0]} {
        set best [list [expr {abs($error)}] $error $net [lindex $early 3] $size [expr {$gclk_arrival - $clk_arrival}] $rclk_arrival]
      }
    }
    if {[lindex $best 4] eq ""} {
      # no size did better than a net of the path, so the buffer is left without its load and removed at the end
      dict set gate_dead [$buffer getName] [[$iterm getNet] getName]
      $iterm disconnect
      estimate_pin_nets [get_pins -of_objects $buffer_cell]
      $iterm connect [lindex $best 2]
    } else {
      estimate_parasitics -placement
      replace_cell $buffer_cell [lindex [get_lib_cells */[lindex $best 4]] 0]
      [$iterm getNet] setSigType CLOCK
    }
  } else {
    $iterm connect [lindex $best 2]
  }
  lassign [gate_arrivals $gate $macro] clk_arrival gclk_arrival rclk_arrival
  lassign $best - - net stage size
  set place [expr {$stage == 0 ? "on its leaf" : "$stage stages ahead"}]
  if {$size ne ""} {
    append place " through $size"
  }
  puts [format "%s: gate %s, CLK on %s (%s), CLK to GCLK %.1f ps at SS; rclk %.1f ps against its leaf %s at %.1f ps (%+.1f)" \
    [$macro getName] [$gate getName] [$net getName] $place [expr {$gclk_arrival - $clk_arrival}] $rclk_arrival \
    [$leaf getName] $target [expr {$rclk_arrival - $target}]]
}

# write clock buffers
# hung one stage ahead of its leaf, a write clock pin sits on a member tree net with the leaf buffers of
# its area, and that net's wire to the macro is long: run 021 read 84.0 and 63.0 ps of transition at TT on
# two such pins once routed, against the 60 ps bar for macro clock pins, after the post-route ECO had
# sized the nets' drivers up (which also moves the other leaves on them). So each write clock pin moves
# to a clock buffer of its own, placed on the tree net's driver and fed from the driver's own input net:
# the pin keeps the driver's tap on the tree, on a net that carries it alone. Run 021a placed a buffer
# beside each macro, fed from the member root nets; its post-route shift round then put 245 of 274 new
# hold cells within 12 um of the west edge, where they could not be routed.
# On this stage's placement parasitics a buffer that drove two write clock pins left 45 to 56 ps of
# transition at SS even as BUFx16f, and run 021 read the routed pins up to 7 ps worse at TT than this
# stage's estimate at SS, so each buffer drives one pin and is held to 45 ps here. The size is the one
# within that bound that brings the pin nearest the late arrival at SS that it had on the tree net, so
# the write side keeps its hold; where no size is within it, the one with the least transition
set wclk_transition 45.0
proc wclk_timing {pin} {
  set arrival [expr {[get_property $pin arrival_max_rise] * 1.0}]
  set transition [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  return [list $arrival $transition]
}
set wclk_items {}
foreach pair [lsort -index 0 [lmap pair $sram_pins {list [[[lindex $pair 0] getInst] getName] [lindex $pair 0]}]] {
  lassign $pair sram_name iterm
  lappend wclk_items [list $sram_name $iterm [get_pins $sram_name/wclk] {*}[wclk_timing [get_pins $sram_name/wclk]]]
}
# the buffers are made in the database, since a resizer command between two edits stops on the nets that
# changed since the last full estimate (EST-0104)
set wclk_buffers {}
set wclk_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
foreach item $wclk_items {
  lassign $item sram_name iterm pin
  set net [$iterm getNet]
  set driver [net_driver $net]
  set feed [[$driver findITerm A] getNet]
  set name [string map {. _} $sram_name]_wclk
  set buffer [odb::dbInst_create $block $wclk_master ${name}_buffer]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $feed
  lappend wclk_buffers [list $buffer [$net getName] [$feed getName]]
}
# the trials estimate only the buffer's two nets, between full estimates before and after
estimate_parasitics -placement
foreach item $wclk_items buffer_item $wclk_buffers {
  lassign $item sram_name iterm pin target transition_before
  lassign $buffer_item buffer net_name feed_name
  set buffer_cell [get_cells [$buffer getName]]
  set within {}
  set beyond {}
  foreach size $clock_buffers {
    replace_cell $buffer_cell [lindex [get_lib_cells */$size] 0]
    estimate_pin_nets [get_pins -of_objects $buffer_cell]
    lassign [wclk_timing $pin] arrival transition
    if {$transition <= $wclk_transition} {
      lappend within [list [expr {abs($arrival - $target)}] $size $arrival $transition]
    } else {
      lappend beyond [list $transition $size $arrival $transition]
    }
    puts [format "  trial %s through %s: %.1f ps (%+.1f), transition %.1f ps at SS" $sram_name $size $arrival \
      [expr {$arrival - $target}] $transition]
  }
  if {[llength $within]} {
    lassign [lindex [lsort -real -index 0 $within] 0] - size arrival transition
  } else {
    lassign [lindex [lsort -real -index 0 $beyond] 0] - size arrival transition
  }
  replace_cell $buffer_cell [lindex [get_lib_cells */$size] 0]
  estimate_pin_nets [get_pins -of_objects $buffer_cell]
  puts [format "%s/wclk from %s to %s (%s) on %s: %.1f ps against %.1f, transition %.1f ps against %.1f at SS" \
    $sram_name $net_name [$buffer getName] $size $feed_name $arrival $target $transition $transition_before]
}
estimate_parasitics -placement

# scan chains in clock leaf order, so that shift links rarely cross between leaves
source scripts/scan_leaf_order.tcl

# constraints again, with the port budgets at the built tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_clock_report $build/4_cts_clocks_before_repair.rpt

# scan clock balance
# in shift every tree hangs from scan_clk, and the timer still checks hold at every D pin, where a
# crossing from a member meets the later core tree, so delay cells ahead of each mux's scan input
# bring every tree to the arrival of the latest one
# hold is what the balance serves (setup has the whole 10 ns shift period), so the trees are balanced
# by their early arrivals at FF; the slow corner's arrivals then differ, which no check in shift minds
create_clock -name scan_balance -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_balance]
proc arrival {name} {
  return [get_property [get_pins $name] arrival_min_rise]
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set latency {}
foreach {port mux} $muxes {
  set name [$mux getName]
  set tree [expr {[mean_arrival [clock_sinks $port]] - [arrival $name/A1]}]
  dict set tree_of $port $tree
  dict set latency $port [expr {[arrival $name/B1] + $tree}]
}
set target [tcl::mathfunc::max {*}[dict values $latency]]
puts "shift latency before balance: $latency"
set delay_cells {HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set tolerance 5
foreach {port mux} $muxes {
  set name [$mux getName]
  set tree [dict get $tree_of $port]
  lassign [$mux getLocation] x y
  while {[arrival $name/B1] + $tree < $target - $tolerance} {
    insert_buffer -load_pins [get_pins $name/B1] -buffer_cell [lindex $delay_cells 0] -buffer_name ${port}_scan_delay \
      -net_name ${port}_scan_delay -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    # a cell that overshoots is swapped for the next smaller one
    set cell [get_cells -of_objects [get_nets -of_objects [get_pins $name/B1]] -filter "ref_name =~ HB*"]
    foreach smaller [lrange $delay_cells 1 end] {
      if {[arrival $name/B1] + $tree <= $target + $tolerance} break
      replace_cell $cell [lindex [get_lib_cells */$smaller] 0]
    }
  }
  dict set latency $port [expr {[arrival $name/B1] + $tree}]
}
puts "shift latency after balance: $latency"
delete_clock [get_clocks scan_balance]

# scan enable and test mode
# func holds scan_en and test_mode at 0, so placement's repair left their loads on one port buffer each
# (10,900 scan flops and clock gates; the six clock muxes across the die), and the slew limits hold on
# every net whatever its value, so both nets are repaired here with the case lifted
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup and hold at both corners
# the hold margin covers the movement from placement parasitics to the routed block, and the chip's hold
# margin (flow/settings.tcl) comes on top
set setup_margin 0
set hold_margin [expr {10 + $chip_hold_margin}]
set hold_buffer_percent 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_hold $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
write_timing_report $build/4_cts_timing.rpt
write_clock_report $build/4_cts_clocks.rpt
write_path_reports $build/4_cts
report_design_area

# the buffers that the scan order and the read gates left without loads, once this session has no
# more timing to do
puts "[leaf_remove_unloaded $leaf_dead] buffers left without loads by the scan order removed"
puts "[leaf_remove_unloaded $gate_dead] trial buffers of the read gates removed"

global_connect
write_db $build/4_cts_func.odb
