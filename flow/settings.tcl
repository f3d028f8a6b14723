# platform
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_list {LVT RVT SLVT}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeregfile_128x64
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib

proc corner_libs {corner} {
  global lib_dir vt_list
  set libs {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# synthesis
set synth_corner SS
set synth_period_ps 941
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# DFFHQx4 and the set/reset flop have no scan twin; the rest follow the platform's own list
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# floorplan
set site asap7sc7p5t
set utilization 0.54
# outline fixed at RTL freeze, in um; the specification derives it from the cell area at 54% utilization
set die_area {0 0 136.62 163.35}
set core_area {2.052 2.16 134.568 161.19}
set tap_cell TAPCELL_ASAP7_75t_R
# the kit's rule is 30 um from a tap; checkerboard taps at 25 um keep every cell inside it
set tap_distance 25
set sram_halo 1.0
set member_zone 45.0
set pin_channel 8.64
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch_min 0.192
# the plan's member band layout needs this much height for four SRAM rows and their gaps
set band_height_min 142.0

# placement
set place_density 0.62
set derate_cell 0.05
set derate_sram 0.10
set scan_chain_max 500

# clock tree
set cts_options {}

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set clock_wire_layer M5
