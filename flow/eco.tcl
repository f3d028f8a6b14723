# post-route timing ECO on the routed database, one mode a session
# ECO_IN and ECO_OUT name the databases, ECO_SPEF the routed database's extracted parasitics and, in func,
# ECO_SPEF_OUT the output's; MODE names the constraints
# shift runs first: the scan clock's delay chains are sized so that every tree's mean arrival meets the
# mean over all six, then hold is repaired in shift; its cells are placed and globally routed, and the
# database goes on unrouted in detail. func then repairs slew, hold and the clock pins' slew, places its
# cells, and routes the whole block again in detail if either round changed a cell
source flow/settings.tcl
source flow/timing.tcl
set build $::env(BUILD)
set mode $::env(MODE)
set in_db $::env(ECO_IN)
set out_db $::env(ECO_OUT)
set_thread_count $::env(THREADS)

# in shift, the kit's sequential views are read from run-time copies whose clock gates pass the clock
# unconditionally: the clock gates (ICGx*) condition their CLK-to-GCLK arcs on "(ENA) + (!ENA * SE)",
# and OpenSTA passes no rising edge through a gate whose SE is held at 1 by case analysis, so that in
# run 007 the 1,633 registers behind gates had no scan_clk arrival here and their shift paths were
# neither balanced nor repaired. In shift the gate is transparent whatever ENA is, so the arc without
# its condition is the one the silicon uses. The copies differ from the kit's files only in those lines
proc unconditioned_gate_lib {lib dir} {
  set copy $dir/[file tail $lib]
  file mkdir $dir
  set in [open $lib r]
  set text [read $in]
  close $in
  set count [regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$count == 0} {
    error "unconditioned_gate_lib: no clock gate condition in $lib"
  }
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  puts "unconditioned_gate_lib: $count clock gate arcs without condition in $copy"
  return $copy
}
if {$mode eq "shift"} {
  # read_corners of flow/timing.tcl, with the copies in place of the sequential files
  define_corners slow fast
  foreach lib [kit_libs SS] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib [unconditioned_gate_lib $lib $build/shift_libs]
    }
    read_liberty -corner slow $lib
  }
  read_liberty -corner slow $sram_lib
  foreach lib [kit_libs FF] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib [unconditioned_gate_lib $lib $build/shift_libs]
    }
    read_liberty -corner fast $lib
  }
  suppress_message STA 1140
  read_liberty -corner fast $sram_lib
  unsuppress_message STA 1140
} else {
  read_corners
}

read_db $in_db
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# the routed database's extracted parasitics at both corners
# extraction here would drop the router's patches from the database that this session writes, so the
# parasitics come from the file that the stage before extracted; the kit has one set of extraction
# rules, so the slow and fast corners share it
set in_spef $::env(ECO_SPEF)
read_spef -corner slow $in_spef
read_spef -corner fast $in_spef
set ::clock_tree_built 1

# the cells as they come in: each one's master and place, to find what the round changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# the incremental global route starts before any edit, so that every net that a sizing, a repair or
# the legalization touches or creates is routed again globally; started after the repair (run 007), it
# missed three new hold buffers' nets that legalization did not move, and those nets stayed open
global_route -start_incremental

if {$mode eq "shift"} {
  source flow/scan_balance.tcl
}

read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_timing_report $build/eco_${mode}_before_timing.rpt

if {$mode eq "shift"} {
  # hold in shift
  # with the trees at one mean, what still misses is a port's path to the first flop of a tree that runs
  # late, and a flop's path to an output port from a tree that runs early; the scan inputs and the member
  # data inputs are the ports that the sign-off run found below zero. The margin is for the new
  # detailed route, whose wires differ from the ones extracted here: with 5 ps, run 007's sign-off found
  # seven endpoints missing by up to 1.4 ps, so the route moved them by up to 6.4 ps; 10 ps covers that
  set hold_margin 10
  # the data inputs' paths are timed against one register's arrival, the one nearest the mean over all
  # six trees (the reference pin that the shift constraints choose), and share only the scan clock port
  # with their capture register's tree, so that a new route moves them with both trees' whole latency:
  # in run 008 every endpoint that the new route left below 5 ps (35 of them, four below zero, by up to
  # 2.1 ps) was a data input's path, moved by up to 12.1 ps, while every other endpoint kept 5 ps or more.
  # For the repair the data inputs' minimum input delay is lowered by a further 12 ps, so that their paths
  # are repaired to 22 ps; it is set back before the timing report
  set input_hold_extra 12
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
  puts "eco: [llength $data_inputs] data inputs against [get_full_name $reference], repaired with $input_hold_extra ps more"
  set_input_delay -clock scan_clk -reference_pin $reference -min [expr {-$input_hold_extra}] $data_inputs
  repair_timing -hold -hold_margin $hold_margin -verbose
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
  # The block is routed again in detail whenever either round changed a cell, so the margin costs no
  # route of its own; with 5 ps, run 008's new route left func hold at FF at +2.6 ps (first_stage to
  # ft_out registers, moved by up to 2.4 ps), and 8 ps keeps twice that move in hand; on run 008's final
  # database 23 endpoints lay under 8 ps at FF
  set hold_margin 8
  repair_timing -hold -hold_margin $hold_margin -verbose

  # clock pin slew
  # after the hold repair, since the timer's parasitics go stale once a cell is swapped outside a repair
  # the sign-off limit on a clock pin's slew is 60 ps at TT; the leaf drivers are sized here on the
  # slow corner's slew against this project's own bound for it, which keeps every pin under the limit
  # at TT with margin
  set clock_slew_bound_ss 75
  set stronger {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  set resized 0
  foreach clock [all_clocks] {
    foreach pin [clock_sinks [get_name $clock]] {
      set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
      if {$slew <= $clock_slew_bound_ss} continue
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      set master [get_property $driver ref_name]
      set index [lsearch -exact $stronger $master]
      if {$index < 0 || $index == [llength $stronger] - 1} {
        puts [format "clock pin %s: slew %.1f ps, driver %s (%s) not sized" [get_full_name $pin] $slew [get_full_name $driver] $master]
        continue
      }
      replace_cell $driver [lindex [get_lib_cells */[lindex $stronger [expr {$index + 1}]]] 0]
      incr resized
      puts [format "clock pin %s: slew %.1f ps, driver %s from %s to %s" [get_full_name $pin] $slew [get_full_name $driver] \
        $master [lindex $stronger [expr {$index + 1}]]]
    }
  }
  puts "clock leaf drivers sized: $resized"
}

# placement of new and resized cells only
# every cell that was there before is locked, so legalization moves only what the repair added; the
# global router follows the nets that placement changes
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# what the repair changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr changed
  }
}
puts "eco: $changed cells new, changed or removed"

# cells that an earlier round of this stage changed, kept in the database
set property [odb::dbIntProperty_find $block eco_changed]
if {$property eq "NULL"} {
  set earlier 0
  set property [odb::dbIntProperty_create $block eco_changed 0]
} else {
  set earlier [$property getValue]
}
$property setValue [expr {$earlier + $changed}]
puts "eco: $earlier cells changed by an earlier round"

# shift's round places and globally routes its cells; func's round routes them in detail
if {$mode eq "shift"} {
  global_route -end_incremental -congestion_report_file $build/eco_${mode}_congestion.rpt
  write_db $out_db
  write_timing_report $build/eco_${mode}_after_timing.rpt
  exit
}

# a stage that changed nothing keeps the routed database as it is
if {$changed + $earlier == 0} {
  global_route -end_incremental
  write_db $out_db
  file copy -force $in_spef $::env(ECO_SPEF_OUT)
  write_timing_report $build/eco_${mode}_after_timing.rpt
  exit
}

# every signal net loses its wires and is routed again from its guides
# routing only the changed nets stopped with DRT-1231 (a pin of an untouched flop, next to a new hold
# buffer, without an access point) after 40 minutes, so detailed routing starts afresh on every net,
# with the guides of the routed database and the new nets' guides from the incremental global route
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed"
global_route -end_incremental -congestion_report_file $build/eco_${mode}_congestion.rpt

# every net of two pins or more needs routing guides, or detailed routing lays only stubs; in run 007
# three nets of this round's hold buffers had none after the incremental global route, which was started
# after the repair, and stayed open. The incremental route now starts before the edits; should a net
# still lack guides, the block is globally routed again as a whole, with the routing stage's settings,
# and a net still without guides then stops the stage
proc unguided_nets {block} {
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  return $unguided
}
set unguided [unguided_nets $block]
puts "eco: [llength $unguided] nets without routing guides after the incremental global route: [lrange $unguided 0 9]"
if {[llength $unguided]} {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route -congestion_iterations 100 -congestion_report_file $build/eco_${mode}_congestion_full.rpt -verbose
  set unguided [unguided_nets $block]
  if {[llength $unguided]} {
    error "eco: [llength $unguided] nets without routing guides after a whole global route: [lrange $unguided 0 9]"
  }
}
global_connect

detailed_route -output_drc $build/eco_${mode}_drc.rpt -verbose 1
check_antennas
# the database is written before extraction, which drops the router's patches
write_db $out_db

# timing after the round, from a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF_OUT)
read_spef -corner slow $::env(ECO_SPEF_OUT)
read_spef -corner fast $::env(ECO_SPEF_OUT)
write_timing_report $build/eco_${mode}_after_timing.rpt
write_path_reports $build/eco_${mode}_after
report_design_area
