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

# hold cells
# repair_timing -hold inserts one master, the usable buffer with the most fast-corner delay per area, and the
# platform's *xp* pattern above bars the kit's delay cells, so run 015 bought all its hold with BUFx2_R.
# scripts/hold_cell_choice.py reads every buffer's and delay cell's A-to-Y arc from the kit's Liberty (20 ps
# slew, 1.5 fF): BUFx2_R gives 17.7 ps at FF for 31.6 ps at SS (1.78 ps at SS for each ps bought) in 0.073 um2.
# HB4xp67_SL gives 35.3 ps at FF for 60.8 ps at SS (1.72) in 0.102 um2, 30% less area for each ps bought,
# and half the cells; the RVT and LVT delay cells buy more delay per area but cost 1.86 to 2.05 ps at SS for
# each ps at FF. HB1xp67_SL (15.0 ps for 25.8, 1.72, 0.058 um2) follows for what the larger cell leaves:
# an endpoint whose setup slack is below the larger cell's delay. Both are on the script's list of cells that
# no other cell beats in SS cost, area and leakage for each ps bought. Each leaks 3.6 or 5.1 nW at TT, where
# HB4xp67_R leaks 0.04 nW, so the threshold recovery (flow/recover.tcl) moves a hold cell to LVT or RVT
# wherever the routed path has setup slack to spare
set hold_cells {HB4xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL}
# a chip that times the block flat reads hold inside it 4 to 6 ps worse than the block's own timing, so every
# hold repair works to its own margin plus this one, and the block meets hold at FF by at least this much
set chip_hold_margin 6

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
