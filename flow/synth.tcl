yosys -import
source flow/settings.tcl
set build $::env(BUILD)

# design sources
set design [exec python3 -c "import json,sys; d=json.load(open(sys.argv\[1\])); print(d\['top'\]); print(' '.join(d\['files'\]))" $::env(DESIGN)]
set top [lindex [split $design \n] 0]
set files [lindex [split $design \n] 1]

set libs [corner_libs $synth_corner]
foreach lib [concat $libs [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list --top $top --compat=vcs --ignore-assertions -D SYNTHESIS]
foreach name {MARKER_BITS SCAN_CHAINS} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend slang_args -G $name=$::env($name)
  }
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $top

# kit cells that the wrappers instantiate stay as written
select -module $top
setattr -set keep 1 t:*_ASAP7_75t_* t:$sram_master
select -clear

# generic synthesis, no adder cells
synth -flatten -top $top -noabc
opt -purge

# registers carry their names through mapping
yosys rename -wire t:$*DFF*
setattr -set keep 1 t:*_ASAP7_75t_*

# flops, then logic over three threshold voltages
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set abc_libs {}
foreach lib $libs {
  lappend abc_libs -liberty $lib
}
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file
abc -D $synth_period_ps -constr $constraints {*}$abc_libs {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# checks and reports
tee -o $build/1_synth_check.rpt check -assert -mapped
tee -q -o $build/1_synth_stat.rpt stat -liberty $sram_lib {*}$abc_libs

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# cell counts
set counts [dict create total 0 macros 0 flops 0 clock_gates 0 ties 0 buffers 0 logic 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
set file [open $build/1_synth_stat.rpt]
foreach line [split [read $file] \n] {
  if {![regexp {^\s+(\d+)\s+([0-9.E+]+)\s+(\S+)$} $line -> count cell_area cell]} continue
  if {$cell ne $sram_master && ![string match *_ASAP7_75t_* $cell]} continue
  dict incr counts total $count
  set area [expr {$area + $cell_area}]
  if {$cell eq $sram_master} {
    dict incr counts macros $count
    continue
  }
  switch -glob $cell {
    DFF* - SDF* { dict incr counts flops $count }
    ICG* { dict incr counts clock_gates $count }
    TIE* { dict incr counts ties $count }
    BUF* - INV* { dict incr counts buffers $count }
    default { dict incr counts logic $count }
  }
  regexp {_ASAP7_75t_(\w+)$} $cell -> flavor
  dict incr counts [dict get {L LVT R RVT SL SLVT} $flavor] $count
}
close $file

set cells [expr {[dict get $counts total] - [dict get $counts macros]}]
set file [open $build/1_synth_cells.rpt w]
puts $file [format "%-12s %8s" class cells]
foreach key {total macros flops clock_gates ties buffers logic} {
  puts $file [format "%-12s %8d" $key [dict get $counts $key]]
}
foreach key {LVT RVT SLVT} {
  puts $file [format "%-12s %8d %5.1f%%" $key [dict get $counts $key] [expr {100.0 * [dict get $counts $key] / $cells}]]
}
puts $file [format "%-12s %8.1f um2" area $area]
close $file
