include = ["signoff/aralia_foht.limits.toml", "signoff/power_sources.toml", "signoff/aralia_foht.common.toml"]
name = "aralia_foht_eco1"
design = "$eco/design.json"
patience = 4

[vars]
build = "build/flow"
eco = "build/eco1"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# faults in the project's own checks, planted in the ECO's database, views and patched copy

# a queue register without its reset leaves a control output unknown after reset
[[fault]]
patch = "tests/faults/osmc_queue_reset.patch"
command = "make eco1-four-state"
says = "txf_osmc_valid unknown"

# a hold repair that ignores the crossing stacks buffers on one write pointer bit
[[fault]]
name = "gray_hold_chain"
build = "FAULT_BUILD=build/eco1 openroad -no_init -exit tests/faults/gray_hold_chain.tcl"
command = "make gray-report DB=build/eco1/6_final.odb SPEF=build/eco1/6_final.spef THREADS=1"
says = "FAIL write pointer 3 delay"
needs = ["build/eco1/6_final.odb", "build/eco1/6_final.spef"]
release = true

# a resize that treats a clock net as data leaves one core leaf on BUFx2
[[fault]]
name = "clock_leaf_downsized"
build = "FAULT_BUILD=build/eco1 openroad -no_init -exit tests/faults/clock_leaf_downsized.tcl"
command = "make clock-report DB=build/eco1/6_final.odb SPEF=build/eco1/6_final.spef THREADS=1"
says = "FAIL clk_core skew"
needs = ["build/eco1/6_final.odb", "build/eco1/6_final.spef"]
release = true

# an exception that takes the aligner's common enable for static leaves the lockstep read loop untimed
[[fault]]
patch = "tests/faults/common_enable_false_path.patch"
command = "make risk-report DB=build/eco1/6_final.odb SPEF=build/eco1/6_final.spef THREADS=1"
says = "FAIL read loop, common enable"
needs = ["build/eco1/6_final.odb", "build/eco1/6_final.spef"]
release = true

# repair buffers and inverters taken from the SLVT library
[[fault]]
name = "slvt_buffers"
build = "FAULT_BUILD=build/eco1 openroad -no_init -exit tests/faults/slvt_buffers.tcl"
command = "make cell-share DB=build/eco1/6_final.odb"
says = "FAIL slvt share"
needs = ["build/eco1/6_final.odb"]
release = true

# one macro placed mirrored about the x axis, an orientation that the floorplan never uses; the ECO
# keeps release 1.2's floorplan, so this reads the release's placed database
[[fault]]
name = "sram_flipped"
build = "openroad -no_init -exit tests/faults/sram_flipped.tcl"
command = "make check-floorplan"
says = "FAIL orientation u_sram_m2_l1.u_macro"
needs = ["build/flow/1_synth.v", "build/flow/2_floorplan.odb", "build/flow/3_place.odb"]

# two chains crossed at their first flops, as a stitching mix-up would leave them; the flush reads the
# ECO's chain report, which counts the new flop. The needs name every built file of over 1 MB whose
# contents a stage's hash reads, since a copy of a project over 3 GB lacks them otherwise and make would
# rebuild from the recovery stage
[[fault]]
name = "scan_in_crossed"
build = "FAULT_BUILD=build/eco1 openroad -no_init -exit tests/faults/scan_in_crossed.tcl"
command = "make scan-shift SCAN_DB=build/eco1/6_final.odb SCAN_REPORT=build/eco1/4_cts_scan.rpt SIM_BUILD=build/eco1/sim THREADS=4"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/1_synth.v", "build/flow/2_floorplan.odb", "build/flow/3_place.odb", "build/flow/4_cts_func.odb",
         "build/flow/4_cts.odb", "build/flow/5_route.odb", "build/flow/5_eco_shift.odb", "build/flow/5_eco_func.odb", "build/flow/5_recover.odb",
         "build/flow/5_eco_func.spef",
         "build/flow/6_final.odb", "build/flow/4_cts_scan.rpt", "build/eco1/design.json", "build/eco1/source/*", "build/eco1/1_synth.v",
         "build/eco1/5_recover.odb", "build/eco1/4_cts_scan.rpt", "build/eco1/6_final.odb"]
release = true

# an abstract whose clock port lost USE CLOCK, as run 007's views had
[[fault]]
name = "lef_clock_use"
build = "FAULT_BUILD=build/eco1 sh tests/faults/lef_clock_use.sh"
command = "make eco1-check-views"
says = "FAIL lef clock pins"
needs = ["build/flow/1_synth.v", "build/flow/2_floorplan.odb", "build/flow/3_place.odb", "build/flow/4_cts_func.odb",
         "build/flow/4_cts.odb", "build/flow/5_route.odb", "build/flow/5_eco_shift.odb", "build/flow/5_eco_func.odb", "build/flow/5_recover.odb",
         "build/flow/5_eco_func.spef",
         "build/flow/6_final.odb", "build/flow/4_cts_scan.rpt", "build/eco1/design.json", "build/eco1/source/*", "build/eco1/1_synth.v",
         "build/eco1/5_recover.odb", "build/eco1/6_final.odb", "build/eco1/6_final.spef", "build/eco1/6_final.def", "build/eco1/6_final.gds",
         "build/eco1/views/*"]
release = true

# ECO 1 starts from release 1.2's final database and may change only its own cells. The cells that it
# adds (eco1_* and the new register) move no start cell; the new register is the one clock sink that it
# adds, and the old cone's five dead gates are the cells that it removes
[frozen]
start = "$build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_overhead_unit.good_before$_SDFFE_PP0P_", "_78732_", "_78733_", "_78734_", "_78735_", "_78736_"]
reason = "ECO 1 adds the new register, whose clock pin joins a core leaf, and removes the old cone's dead gates"

# the ECO's size, from the patch's cones before the run: 19 cone cells and one flop added, five dead
# gates removed, 91 nets routed again by the stage's count (trial 019a, on run 019's routed database)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 100
