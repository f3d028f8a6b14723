include = ["signoff/aralia_foht.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; functional mode holds the scan enable and test mode low"

# the project's own port budgets, beyond the specification's

# reset pins are asynchronous and bounded by set_max_delay from the pin; their zero input delay against
# the clock at its pin only starts that bound
[[timing.port]]
name = ["rst_*"]
input_ns = [0, 0]

# in func the scan ports meet each chain's flops on the chain's functional clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# in shift every register runs on scan_clk, and every data port has 40% of the 10 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["g_member[*].u_deskew_write.gray", "g_member[*].u_deskew_write.rptr_gray_async"]
reason = "Gray write and read pointers; each moves one step a cycle, or its receiver ignores it while align_hold is set"

[[crossing]]
scheme = "synchroniser"
from = ["g_member[*].u_deskew_write.mf_toggle", "g_member[*].u_deskew_write.ovf_flag", "g_member[*].u_rx_framer.crc_err_flag", "g_member[*].u_rx_framer.oof_flag", "align_loss_toggle", "skew_alarm_toggle", "oh_mismatch_toggle", "u_group_aligner.g_member[*].lost_event"]
reason = "event and announcement toggles, which change at most once a frame"

[[crossing]]
scheme = "synchroniser"
from = ["core_cfg_update", "g_member[*].u_config_rx.u_update_sync.d", "core_cfg_ack", "g_member[*].u_config_rx.ack"]
reason = "configuration update and acknowledge toggles, compared as levels by the receiver"

[[crossing]]
scheme = "synchroniser"
from = ["g_member[*].u_rx_framer.framed", "g_member[*].u_rx_framer.mf_lock", "g_member[*].u_rx_framer.activity", "align_hold", "aligned", "skew_alarm", "lost", "oh_mismatch", "txf_rpf"]
reason = "status levels and the member clock activity flag, read as levels"

[[crossing]]
scheme = "qualified"
from = ["g_member[*].u_deskew_write.mf_addr"]
to = ["u_group_aligner.g_member[*].start_address"]
reason = "multiframe-start address, held until the next multiframe and taken on a change of the synchronized multiframe toggle"

[[crossing]]
scheme = "qualified"
from = ["g_member[*].u_config_rx.word_async", "core_cfg_word"]
to = ["g_member[*].rx_enable", "align_enable", "cfg_avail", "cfg_gid", "cfg_map", "cfg_pid"]
reason = "configuration words, held while an update is pending and taken when the synchronized update toggle differs from the acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx*_n", "rst_core_n", "rst_mgmt_n"]
reason = "reset pins are asynchronous and reach only the two-flop synchronizers of each domain that uses them"

# faults in the project's own checks, each planted in a copy of the project and its build

# a queue register without its reset leaves a control output unknown after reset
[[fault]]
patch = "tests/faults/osmc_queue_reset.patch"
command = "make four-state"
says = "txf_osmc_valid unknown"

# a hold repair that ignores the crossing stacks buffers on one write pointer bit
[[fault]]
name = "gray_hold_chain"
build = "openroad -no_init -exit tests/faults/gray_hold_chain.tcl"
command = "make gray-report DB=build/flow/6_final.odb SPEF=build/flow/6_final.spef THREADS=1"
says = "FAIL write pointer 3 delay"
needs = ["build/flow/6_final.odb", "build/flow/6_final.spef"]
release = true

# a resize that treats a clock net as data leaves one core leaf on BUFx2
[[fault]]
name = "clock_leaf_downsized"
build = "openroad -no_init -exit tests/faults/clock_leaf_downsized.tcl"
command = "make clock-report DB=build/flow/6_final.odb SPEF=build/flow/6_final.spef THREADS=1"
says = "FAIL clk_core skew"
needs = ["build/flow/6_final.odb", "build/flow/6_final.spef"]
release = true

# an exception that takes the aligner's common enable for static leaves the lockstep read loop untimed
[[fault]]
patch = "tests/faults/common_enable_false_path.patch"
command = "make risk-report DB=build/flow/6_final.odb SPEF=build/flow/6_final.spef THREADS=1"
says = "FAIL read loop, common enable"
needs = ["build/flow/6_final.odb", "build/flow/6_final.spef"]
release = true

# repair buffers and inverters taken from the SLVT library
[[fault]]
name = "slvt_buffers"
build = "openroad -no_init -exit tests/faults/slvt_buffers.tcl"
command = "make cell-share DB=build/flow/6_final.odb"
says = "FAIL slvt share"
needs = ["build/flow/6_final.odb"]
release = true

# one macro placed mirrored about the x axis, an orientation that the floorplan never uses
[[fault]]
name = "sram_flipped"
build = "openroad -no_init -exit tests/faults/sram_flipped.tcl"
command = "make check-floorplan"
says = "FAIL orientation u_sram_m2_l1.u_macro"
needs = ["build/flow/1_synth.v", "build/flow/2_floorplan.odb", "build/flow/3_place.odb"]

# two chains crossed at their first flops, as a stitching mix-up would leave them
# four compile jobs, since with one the netlist's C++ build was still running when run 014's release bars were stopped
[[fault]]
name = "scan_in_crossed"
build = "openroad -no_init -exit tests/faults/scan_in_crossed.tcl"
command = "make scan-shift SCAN_DB=build/flow/6_final.odb SCAN_REPORT=build/flow/4_cts_scan.rpt THREADS=4"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/1_synth.v", "build/flow/2_floorplan.odb", "build/flow/3_place.odb", "build/flow/4_cts_func.odb",
         "build/flow/4_cts.odb", "build/flow/5_route.odb", "build/flow/5_eco_shift.odb", "build/flow/5_eco_func.odb", "build/flow/5_recover.odb",
         "build/flow/6_final.odb"]
release = true

# an abstract whose clock port lost USE CLOCK, as run 007's views had
[[fault]]
name = "lef_clock_use"
build = "sh tests/faults/lef_clock_use.sh"
command = "make check-views"
says = "FAIL lef clock pins"
needs = ["build/flow/1_synth.v", "build/flow/2_floorplan.odb", "build/flow/3_place.odb", "build/flow/4_cts_func.odb",
         "build/flow/4_cts.odb", "build/flow/5_route.odb", "build/flow/5_eco_shift.odb", "build/flow/5_eco_func.odb", "build/flow/5_recover.odb",
         "build/flow/6_final.odb", "build/flow/6_final.spef", "build/flow/6_final.def", "build/flow/6_final.gds",
         "build/flow/views/*"]
release = true
