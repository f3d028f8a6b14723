source flow/settings.tcl
source flow/timing.tcl
set build $::env(BUILD)
set mode $::env(MODE)
set_thread_count $::env(THREADS)
read_corners

read_db $build/6_final.odb
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_timing_report $build/6_final_timing_$mode.rpt
write_path_reports $build/6_final_$mode
