source flow/settings.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# libraries and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $sram_lib
read_verilog $build/1_synth.v
link_design aralia_foht
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# every DFFHQN becomes the SDFH of the same drive and threshold, which has the same QN polarity,
# so the core is sized with the scan area the placed design will have
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} continue
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach term {D CLK QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan flops: $swapped"

# outline
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl
lassign $die_area - - die_width die_height
lassign $core_area core_x core_y core_right core_top
set core_width [expr {$core_right - $core_x}]
set core_height [expr {$core_top - $core_y}]
set site_width 0.054
set row_height 0.270
set core [$block getCoreArea]
if {[$core xMin] != [ord::microns_to_dbu $core_x] || [$core yMin] != [ord::microns_to_dbu $core_y] ||
    [$core xMax] != [ord::microns_to_dbu $core_right] || [$core yMax] != [ord::microns_to_dbu $core_top]} {
  error "core was moved off its grid"
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
puts [format "core %.3f x %.3f um" $core_width $core_height]

# srams by member and lane
# a member is found from the clock mux that drives its write clock, and lanes follow instance names
set member_of {}
foreach sram $srams {
  set driver ""
  foreach iterm [[[$sram findITerm wclk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set port [[[$driver findITerm A1] getNet] getName]
  if {![regexp {^clk_rx([0-3])$} $port -> member]} {
    error "[$sram getName]: write clock comes from $port, not a member clock"
  }
  dict lappend member_of $member [$sram getName]
}

set sram_width 8.36
set sram_height 33.6
proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}
proc site_after {value} {
  global core_x site_width
  return [expr {$core_x + ceil(($value - $core_x) / $site_width - 1e-6) * $site_width}]
}
# macro rows step by eight placement rows (2.16 um), which also puts every M4 pin on its routing track
set macro_step [expr {8 * $row_height}]
set field_x [snap [expr {$core_x + $member_zone}] $core_x $site_width]
set channel [snap $pin_channel 0 $site_width]
set member_pitch [expr {$core_height / 4}]
if {$core_height >= $band_height_min} {
  # member bands, member 0 north: lanes 0 and 1 face each other across the pin channel, lane 2 faces east
  set layout bands
  foreach member {0 1 2 3} {
    set band_y [expr {$core_y + (3 - $member) * $member_pitch}]
    set y [snap [expr {$band_y + ($member_pitch - $sram_height) / 2}] $core_y $macro_step]
    set lanes [lsort -dictionary [dict get $member_of $member]]
    # lane 2 stands within one site of lane 1's back, since the macro width is no multiple of the site
    set lane1_x [site_after [expr {$field_x + $sram_width + $channel}]]
    set lane2_x [site_after [expr {$lane1_x + $sram_width}]]
    place_macro -macro_name [lindex $lanes 0] -location [list $field_x $y] -orientation MY -exact
    place_macro -macro_name [lindex $lanes 1] -location [list $lane1_x $y] -orientation R0 -exact
    place_macro -macro_name [lindex $lanes 2] -location [list $lane2_x $y] -orientation MY -exact
  }
} else {
  # column field, one column of three per member, west to east, columns paired face to face
  set layout columns
  set y0 [snap [expr {$core_y + ($core_height - 3 * $sram_height) / 2}] $core_y $macro_step]
  foreach member {0 1 2 3} {
    set pair [expr {$member / 2}]
    set x [site_after [expr {$field_x + $pair * (2 * $sram_width + $channel) + ($member % 2) * ($sram_width + $channel)}]]
    set orient [expr {$member % 2 ? "R0" : "MY"}]
    set lanes [lsort -dictionary [dict get $member_of $member]]
    foreach lane {0 1 2} {
      set y [expr {$y0 + (2 - $lane) * ceil($sram_height / $macro_step) * $macro_step}]
      place_macro -macro_name [lindex $lanes $lane] -location [list $x $y] -orientation $orient -exact
    }
  }
}
foreach sram $srams {
  $sram setPlacementStatus FIRM
}
puts "sram layout: $layout"

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# read clock gates beside their macros' read clock pins
source scripts/read_gate_place.tcl

# spare cell groups on their grid
source scripts/spare_place.tcl

# power grid
source flow/grid.tcl

# pins
proc track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
proc spread {names low high offset pitch} {
  set count [llength $names]
  set places {}
  set index 0
  foreach name $names {
    lappend places $name [track [expr {$low + ($index + 0.5) * ($high - $low) / $count}] $offset $pitch]
    incr index
  }
  return $places
}
proc bus {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set pin_horizontal [list -layer $pin_layer_horizontal -pin_size {0.192 0.024} -force_to_die_boundary]
set pin_vertical [list -layer $pin_layer_vertical -pin_size {0.024 0.192} -force_to_die_boundary]

# west, each member in its own band
foreach member {0 1 2 3} {
  set band_y [expr {$core_y + (3 - $member) * $member_pitch}]
  set names [concat [lreverse [bus rx${member}_data 80 80]] clk_rx$member rst_rx${member}_n [lreverse [bus rx${member}_data 80]]]
  foreach {name y} [spread $names $band_y [expr {$band_y + $member_pitch}] 0.012 0.048] {
    place_pin -pin_name $name -location [list 0 $y] {*}$pin_horizontal
  }
}

# east, transmit framer at the top, then the group word by member
set names [concat txf_rpf txf_fcc_valid [bus txf_fcc_member 2] [bus txf_fcc_data 8] \
  txf_osmc_valid [bus txf_osmc_member 2] [bus txf_osmc_data 8] txf_tod_valid [bus txf_tod_stamp 64] grp_valid]
foreach member {0 1 2 3} {
  set names [concat $names [bus grp_data 160 [expr {160 * $member}]] [bus grp_marker 32 [expr {32 * $member}]]]
}
foreach {name y} [spread [lreverse $names] $core_y $core_top 0.012 0.048] {
  place_pin -pin_name $name -location [list $die_width $y] {*}$pin_horizontal
}

# north and south share slots, so ft_in[i] and ft_out[i] stand at one x
# clk_core stands at the middle of the north edge: its registers span the whole die (the feed-through
# stages along the north and south edges, the output stage along the east), and a pin at the middle
# keeps the trunk from the pin to the tree's root, and so the insertion delay to the far corners, short
set north [concat rst_core_n clk_mgmt rst_mgmt_n [bus tod 64] reg_req reg_write [bus reg_addr 16] \
  [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
set scan_chains [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] scan_in*]]
set south [concat scan_clk scan_en test_mode [bus scan_in $scan_chains] [bus scan_out $scan_chains]]
set ft_width 544
set slots [expr {$ft_width + max([llength $north], [llength $south]) + 1}]
set slot_x [dict values [spread [lsearch -all [lrepeat $slots x] x] $core_x $core_right 0.012 0.048]]
# the register port and time of day sit over the core zone, on every other slot of its east end
set other_slots {}
for {set slot [expr {$slots - 1}]} {[llength $other_slots] < [llength $north]} {incr slot -2} {
  lappend other_slots $slot
}
set clock_slot [expr {$slots / 2}]
set bit 0
set free {}
for {set slot 0} {$slot < $slots} {incr slot} {
  set x [lindex $slot_x $slot]
  if {$slot == $clock_slot} {
    place_pin -pin_name clk_core -location [list $x $die_height] {*}$pin_vertical
  } elseif {$slot in $other_slots} {
    lappend free $x
  } elseif {$bit < $ft_width} {
    place_pin -pin_name "ft_in\[$bit\]" -location [list $x $die_height] {*}$pin_vertical
    place_pin -pin_name "ft_out\[$bit\]" -location [list $x 0] {*}$pin_vertical
    incr bit
  } else {
    lappend free $x
  }
}
foreach name [lreverse $north] x [lrange $free end-[expr {[llength $north] - 1}] end] {
  place_pin -pin_name $name -location [list $x $die_height] {*}$pin_vertical
}
set stride [expr {[llength $free] / [llength $south]}]
foreach name $south index [lsearch -all [lrepeat [llength $south] x] x] {
  place_pin -pin_name $name -location [list [lindex $free [expr {$index * $stride}]] 0] {*}$pin_vertical
}

# report
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set file [open $build/2_floorplan.rpt w]
puts $file [format "die %.3f x %.3f um" $die_width $die_height]
puts $file [format "core %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $file [format "utilization %.2f%%" [expr {100 * $used / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]]
puts $file "sram layout $layout"
puts $file "scan flops $swapped"
close $file

write_db $build/2_floorplan.odb
