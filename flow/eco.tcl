# timing repair on a placed or routed database, one mode a session
# ECO_IN and ECO_OUT name the databases and MODE the constraints. On the placed tree database (no
# ECO_SPEF) the shift round balances the scan clock's delay chains and repairs hold on placement
# parasitics, so that routing lays every cell once. On the routed database ECO_SPEF names its extracted
# parasitics, and each round mends what they still show: the shift round places and globally routes its
# cells, and the func round does the same and writes a database whose nets without wires, both rounds',
# flow/eco_route.tcl then routes in detail
source flow/settings.tcl
source flow/timing.tcl
source scripts/route_freeze.tcl
set build $::env(BUILD)
set mode $::env(MODE)
set in_db $::env(ECO_IN)
set out_db $::env(ECO_OUT)
set report $build/$::env(ECO_REPORT)
set_thread_count $::env(THREADS)

read_corners

read_db $in_db
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# parasitics
# on a routed database, extraction here would drop the router's patches from the database that this
# session writes, so the parasitics come from the file that the stage before extracted; the kit has one
# set of extraction rules, so the slow and fast corners share it
set routed [expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""}]
if {$routed} {
  set in_spef $::env(ECO_SPEF)
  read_spef -corner slow $in_spef
  read_spef -corner fast $in_spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1

# the cells as they come in: each one's master and place, to find what the round changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# the incremental global route starts before any edit, so that every net that a sizing, a repair or
# the legalization touches or creates is routed again globally; started after the repair (run 007), it
# missed three new hold buffers' nets that legalization did not move, and those nets stayed open. The
# shift round's flavor swaps along the west edge (below) come first: run 022c, which swapped under the
# incremental route, found 6,110 nets without wires after 1,377 swaps and 290 new cells
if {$routed && $mode ne "shift"} {
  global_route -start_incremental
}

if {$mode eq "shift" && !$routed} {
  source flow/scan_balance.tcl
  estimate_parasitics -placement
}

read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_timing_report ${report}_before_timing.rpt

if {$mode eq "shift"} {
  # hold in shift
  # with the trees at one mean, what still misses is a port's path to the first flop of a tree that runs
  # late, and a flop's path to an output port from a tree that runs early. The data inputs are timed from
  # one register's clock arrival (the reference pin that the shift constraints choose, nearest the mean),
  # with no credit for the clock path that it shares with the capture register, so their paths carry the
  # derate of both whole trees and move more with the route. From the tree stage to the routed database
  # of run 011, shift hold at FF moved by -2.9 ps at the 10th percentile of register paths (-18.2 ps at
  # worst) and by -10.4 ps of port paths (-44.8 ps at worst, a scan input's long wire to its chain's first
  # flop). The tree stage repairs to those 10th percentiles, 5 ps and 15 ps, and leaves the tail to the
  # round on the routed database, which routes only the nets that it changes; its 15 and 25 ps in run 011
  # cost 6,269 cells and put seven hold buffers on a feed-through input's func path
  # every margin adds the chip's hold margin (flow/settings.tcl)
  if {$routed} {
    set hold_margin [expr {3 + $chip_hold_margin}]
    set input_hold_extra 3
  } else {
    set hold_margin [expr {5 + $chip_hold_margin}]
    set input_hold_extra 10
  }
  set chosen [array names ::clock_arrival::chosen scan_clk,*]
  if {[llength $chosen] != 1} {
    error "eco: the shift constraints chose [llength $chosen] reference pins for scan_clk, not one"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    # the shift constraints' own list of data inputs
    if {[get_full_name $port] ni {clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_core clk_mgmt rst_rx0_n rst_rx1_n rst_rx2_n
                                  rst_rx3_n rst_core_n rst_mgmt_n test_mode}} {
      lappend data_inputs $port
    }
  }
  # the sign-off command times hold at FF in a session of its own, in which the reference is the register
  # nearest the FF mean; here the constraints choose the one nearest the mean at both corners, whose early
  # arrival at FF can differ by 10 ps or more, so the repair moves the data inputs by that difference too
  lassign [::clock_arrival::measure scan_clk] - latencies means
  set fast_reference ""
  foreach {pin corners} $latencies {
    set distance [expr {abs([dict get $corners fast] - [dict get $means fast])}]
    if {$fast_reference eq "" || $distance < $fast_distance} {
      set fast_reference $pin
      set fast_distance $distance
    }
  }
  set reference_shift [expr {[get_property $reference arrival_min_rise] - [get_property $fast_reference arrival_min_rise]}]
  set input_hold_extra [expr {max(0.0, $input_hold_extra + $reference_shift)}]
  puts [format "eco: reference %s arrives %.1f ps after the FF reference %s at FF" [get_full_name $reference] \
    $reference_shift [get_full_name $fast_reference]]
  puts "eco: [llength $data_inputs] data inputs against [get_full_name $reference], repaired with $input_hold_extra ps more"
  set_input_delay -clock scan_clk -reference_pin $reference -min [expr {-$input_hold_extra}] $data_inputs
  # hold by flavor along the west edge
  # the 12 um along the die's west edge hold the member ports' 640 input paths with their flops and hold
  # chains (77% of that strip's core area in cells on run 022's routed database, 1,511 hold cells among
  # them), which the routing stage lays once, in full. Run 022's round put 256 of its 290 new cells in
  # that strip (run 021a's 245 of 274), and the func round's detailed route, with the routed nets frozen,
  # stopped at 1,048 violations, 699 of them in the strip (run 021a: 1,074 and 664, which stayed through a
  # whole route of the block from its guides); new cells moved out of the strip to its edge left 1,190 at
  # the first try's stop. So on the routed database a path that still misses takes its delay first from
  # a hold cell in the strip that goes one flavor up (SL to L, L to R), which keeps its footprint and
  # pins, so its nets keep their wires; those paths start at member ports, whose func setup has over 300
  # ps to spare. What no such swap mends goes to the repair
  if {$routed} {
    set strip [expr {[[$block getDieArea] xMin] + [ord::microns_to_dbu 12.0]}]
    set swapped 0
    for {set round 1} {$round <= 8} {incr round} {
      set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_margin - 0.01}]]
      set held {}
      foreach path $paths {
        foreach pin [lreverse [[$path path] pins]] {
          set cell [get_cells -quiet -of_objects $pin]
          if {![llength $cell]} continue
          set inst [sta::sta_to_db_inst $cell]
          set master [[$inst getMaster] getName]
          # only the repairs' hold cells: a path's pins start at its clock's source, and the scan clock's
          # delay cells beside the member clock muxes are HB cells in the strip too (run 022d swapped them,
          # and the endpoints below the margin rose from 290 to 1,182)
          if {![string match hold* [$inst getName]]} continue
          if {![regexp {^(HB[0-9a-z]+_ASAP7_75t_)(SL|L)$} $master -> stem flavor]} continue
          if {[lindex [$inst getLocation] 0] >= $strip || [dict exists $held [$inst getName]]} continue
          replace_cell $cell [lindex [get_lib_cells */$stem[dict get {SL L L R} $flavor]] 0]
          dict set held [$inst getName] 1
          # a swapped cell is not a changed one: its nets keep their wires
          dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
          break
        }
      }
      if {![dict size $held]} break
      incr swapped [dict size $held]
      # the extraction again, so that the swapped cells' nets keep their parasitics
      read_spef -corner slow $in_spef
      read_spef -corner fast $in_spef
      puts "eco: hold by flavor, round $round: [llength $paths] endpoints below $hold_margin ps at FF, [dict size $held] hold cells in the west strip one flavor up"
    }
    puts "eco: $swapped hold cell swaps in the west strip"
    global_route -start_incremental
  }
  repair_hold $hold_margin -verbose
  set_input_delay -clock scan_clk -reference_pin $reference -min 0 $data_inputs
} else {
  # slew and capacitance
  # one feed-through net crossing the die from a small inverter missed the 320 ps slew limit after
  # detailed routing; the repair works to 90% of each limit, since the wires that the new detailed route
  # lays differ from the ones extracted here
  repair_design -slew_margin 10 -cap_margin 10 -verbose

  # hold
  # the routing stage repairs hold at global route with a 10 ps margin; this round mends what detailed
  # routing left below zero or nearly so on the extracted parasitics (run 006 met hold at FF by 0.3 ps).
  # Only the changed nets are routed again, so a few ps cover their new wires; the chip's hold margin comes on top
  set hold_margin [expr {3 + $chip_hold_margin}]
  repair_hold $hold_margin -verbose

  # clock pin slew
  # the sign-off limit on a clock pin's slew is 60 ps at TT. This round sized up the drivers of clock
  # pins over 75 ps at SS until run 022; the only such pins are SRAM write clock pins, and their drivers
  # are member tree buffers one stage ahead of the leaves. A larger buffer is wider, so legalization moves
  # it and both of its clock nets, the member root net among them, are laid again with every other routed
  # net frozen: run 022e's func round left 235 violations after its second try, 15 of them on
  # clknet_0_g_member[0].clk, and run 020 traced clk_rx0's skew rise to the same sizing. So the round
  # only names those pins; the clock report judges them at TT
  set clock_slew_bound_ss 75
  foreach clock [all_clocks] {
    foreach pin [clock_sinks [get_name $clock]] {
      set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
      if {$slew <= $clock_slew_bound_ss} continue
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      puts [format "clock pin %s: slew %.1f ps at SS, driver %s (%s) not sized" [get_full_name $pin] $slew \
        [get_full_name $driver] [get_property $driver ref_name]]
    }
  }
}

# placement of new and resized cells only
# every cell that was there before is locked, so legalization moves only what the repair added. On the
# routed database a new or resized cell keeps a site clear on each side, since a new buffer abutting an
# untouched flop left its SI pin without an access point for the router (DRT-1231 in run 006)
set locked {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend moved $inst
  }
}
if {$routed} {
  foreach inst $moved {
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$routed} {
  foreach inst $moved {
    dpl::set_padding_inst $inst 0 0
  }
}
check_placement -verbose

# what the repair changed, and the nets of those cells
set changed 0
set changed_insts {}
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
    lappend changed_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr changed
    puts "eco: $name removed"
  }
}
puts "eco: $changed cells new, changed or removed, on [dict size $changed_nets] nets"

# tree stage: placed only
if {!$routed} {
  write_db $out_db
  write_timing_report ${report}_after_timing.rpt
  exit
}

# the changed cells' nets lose their wires, so that detailed routing lays them again from the new guides
puts "eco: wires of [destroy_wires [dict values $changed_nets]] nets destroyed"
global_route -end_incremental -congestion_report_file ${report}_congestion.rpt
global_connect

# nets without wires: this round's and the shift round's, which detailed routing lays after the func round
set unrouted [unrouted_nets $block]
puts "eco: [llength $unrouted] nets without wires"
foreach net $unrouted {
  if {[llength [$net getGuides]] == 0} {
    error "eco: net [$net getName] has neither wires nor routing guides"
  }
}

if {$mode eq "shift"} {
  write_db $out_db
  write_timing_report ${report}_after_timing.rpt
  exit
}

# wires across the new cells
# in a routed database the router finds access points only for the pins of nets without wires, so a
# routed net's M1 or M2 wire across a new or moved cell, or the clear site beside it, can leave that
# cell's pins without a way in, and a pin of such a net that the router rips up has none (DRT-1231:
# grp_data[482]'s SI pin in runs 006 and 011, a framer flop's SE pin in runs 012 and 013). So those signal
# nets lose their wires too. The new cells are this round's changed ones and the shift round's, whose
# signal pins all lie on nets without wires. Clock nets keep their wires, since the trees' wires are not
# laid again in this round
set new_cells $changed_insts
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [lsearch -exact $changed_insts $inst] >= 0} continue
  set signal_pins 0
  set unrouted_pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr signal_pins
    if {[$net getWire] eq "NULL"} {
      incr unrouted_pins
    }
  }
  if {$signal_pins > 0 && $unrouted_pins == $signal_pins} {
    lappend new_cells $inst
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set crossing {}
set kept {}
foreach net [nets_over $block $new_cells $site_width {M1 M2}] {
  if {[signal_net $net]} {
    lappend crossing $net
  } else {
    lappend kept [$net getName]
  }
}
puts "eco: [llength $new_cells] new or moved cells, [llength $crossing] signal nets with M1 or M2 wires across them"
puts "eco: clock nets across them, which keep their wires: [lsort $kept]"
puts "eco: wires of [destroy_wires $crossing] nets destroyed"

# the detailed route of the nets without wires runs in sessions of its own (flow/eco_route.tcl): a second
# detailed_route in one session worked from the first one's state, and its counts were not the block's.
# In run 022's pass f, the second try and the whole route from the guides, each the second or third call
# of the session, both reported 213 violations, with iterations of no seconds from the fourth on, while
# the router's check of the whole route's database in a fresh session found 5
write_db $out_db
