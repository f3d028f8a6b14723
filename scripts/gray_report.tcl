source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set report_name gray_report
source scripts/report_common.tcl

# limits in ps
set delay_limit 600.0
set skew_limit 250.0
set bus_count 8
set bus_width 8
set member_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3}
set core_clock clk_core

# inputs
say "Gray pointer buses of aralia_foht"
say ""
say "database $database"
say "mode $mode, corner SS, 5% derates on cells and nets"
result "database" [file isfile $database] $database
if {$spef ne ""} {
  result "parasitics file" [file isfile $spef] $spef
}
# the pointer crossings are timed in the functional mode only
result "mode" [expr {$mode eq "func"}] $mode
if {$failures} {
  finish
}

# database and libraries
read_db $database
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $sram_lib
set block [ord::get_db_block]

read_sdc constraints/$mode.sdc

# clocks are propagated once a tree exists, because an unbuffered clock net would give every launch flop a clock slew of nanoseconds
set tree_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|CLKBUF|HB)} [[$inst getMaster] getName]]} continue
  set input [get_pins -quiet "[$inst getName]/A"]
  if {$input ne "" && [sta::is_clock $input]} {
    incr tree_cells
  }
}
if {$tree_cells} {
  set_propagated_clock [all_clocks]
  say "clocks propagated through $tree_cells tree buffers and inverters"
} else {
  say "clocks ideal: the database has no clock tree yet, so every launch latency is zero"
}

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set unannotated {}
if {$spef ne ""} {
  read_spef $spef
  say "parasitics from $spef"
  # a net that the file misses would be timed with its pin loads alone, so such nets fail the measure
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set bare_clock 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    # the tree builder's dummy loads drive nothing, so they have nothing to annotate
    if {$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] <= 1} continue
    if {$pin ne ""} {
      dict set unannotated [get_full_name $pin] 1
      if {[sta::is_clock $pin]} {
        incr bare_clock
      }
    } elseif {[get_clocks -quiet $name] ne ""} {
      incr bare_clock
    }
  }
  # the launch latencies need the clock nets too
  if {$tree_cells && $bare_clock} {
    result "clock net parasitics" 0 "$bare_clock clock nets without parasitics"
  }
} elseif {$routed} {
  result "parasitics" 0 "the database is routed, so give its extracted SPEF"
  finish
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  say "parasitics estimated from placement"
}

# first synchronizer stages and the single register that feeds each
set crossings {}
set mixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*)\.stage1(\\?\[([0-9]+)\\?\])?(\$[^.]*)?$} $name -> synchronizer - index]} continue
  if {$index eq ""} {
    set index 0
  }
  set stage [get_cells $name]
  set data [get_pins -quiet -of_objects $stage -filter "lib_pin_name == D"]
  set clock_pin [get_pins -quiet -of_objects $stage -filter "lib_pin_name == CLK"]
  if {$data eq "" || $clock_pin eq ""} {
    lappend mixed "[get_full_name $stage]: no D or CLK pin"
    continue
  }
  set starts [get_fanin -to $data -startpoints_only -flat]
  set capture [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  set launch {}
  foreach start $starts {
    if {[string first / [get_full_name $start]] >= 0 && [get_property $start is_register_clock]} {
      lappend launch {*}[lmap clock [get_property $start clocks] {get_name $clock}]
    }
  }
  set launch [lsort -unique $launch]
  set between_member_and_core 0
  foreach from $launch {
    foreach to $capture {
      if {($from in $member_clocks && $to eq $core_clock) || ($from eq $core_clock && $to in $member_clocks)} {
        set between_member_and_core 1
      }
    }
  }
  if {!$between_member_and_core} continue

  # every pointer bit must come from exactly one register, or its receiver could sample a glitch
  if {[llength $starts] != 1 || [llength $launch] != 1 || [llength $capture] != 1} {
    lappend mixed "[get_full_name $data]: [llength $starts] startpoints, clocks $launch to $capture"
    continue
  }
  set start [lindex $starts 0]
  if {$launch in $member_clocks && $capture eq $core_clock} {
    set bus "write pointer [string index $launch end]"
  } elseif {$launch eq $core_clock && $capture in $member_clocks} {
    set bus "read pointer [string index $capture end]"
  } else {
    continue
  }
  dict lappend crossings [list $bus $synchronizer $launch $capture] [list $start $data $index]
}

# buses: crossings of more than one bit from one clock into one synchronizer
set buses {}
dict for {key bits} $crossings {
  if {[llength $bits] > 1} {
    dict set buses $key $bits
  }
}
set names [lsort -unique [lmap key [dict keys $buses] {lindex $key 0}]]
result "bus count" [expr {[dict size $buses] == $bus_count && [llength $names] == $bus_count}] "[dict size $buses] found, $bus_count expected"
set widths [lsort -unique [lmap bits [dict values $buses] {llength $bits}]]
result "bus width" [expr {$widths eq $bus_width}] "[join $widths ,] bits, $bus_width expected"
if {[llength $mixed]} {
  result "single-register crossings" 0 [lrange $mixed 0 3]
}

# arrivals, with the late latency of the launch clock for both bounds so that a shared clock path is not derated twice
sta::worst_slack_cmd max
proc arrival {pin side edges} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach edge $edges {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL"} continue
    set time [expr {1e12 * [$path arrival]}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  return $found
}
set table {}
set details {}
foreach key [lsort -dictionary -index 0 [dict keys $buses]] {
  lassign $key bus synchronizer launch capture
  set worst ""
  set earliest ""
  set latest ""
  set unmeasured 0
  set bits [lsort -integer -index 2 [dict get $buses $key]]
  foreach bit $bits {
    lassign $bit start data index
    # an ideal clock pin keeps the unbuffered net's arrival in the graph, but the data starts at the edge
    if {$tree_cells} {
      set clock_late [arrival $start max rise]
      set clock_early [arrival $start min rise]
    } else {
      set clock_late 0.0
      set clock_early 0.0
    }
    set data_late [arrival $data max {rise fall}]
    set data_early [arrival $data min {rise fall}]
    set bare 0
    foreach pin [get_fanin -to $data -flat] {
      if {[dict exists $unannotated [get_full_name $pin]]} {
        incr bare
      }
    }
    if {$bare || "" in [list $clock_late $clock_early $data_late $data_early]} {
      incr unmeasured
      continue
    }
    set delay [expr {$data_late - $clock_late}]
    set delay_early [expr {$data_early - $clock_early}]
    set first [expr {$clock_late + $delay_early}]
    set last [expr {$clock_late + $delay}]
    set worst [expr {$worst eq "" ? $delay : max($worst, $delay)}]
    set earliest [expr {$earliest eq "" ? $first : min($earliest, $first)}]
    set latest [expr {$latest eq "" ? $last : max($latest, $last)}]
    set register [regsub {/[^/]+$} [get_full_name $start] ""]
    lappend details [format "%-16s %-60s %10.1f %8.1f %8.1f" $bus $register $clock_late $delay_early $delay]
  }
  if {$unmeasured} {
    lappend table [list $bus $launch $capture [llength $bits] "" "" "$unmeasured bits without an arrival or without parasitics"]
    continue
  }
  set skew [expr {$latest - $earliest}]
  set ok [expr {$worst <= $delay_limit && $skew <= $skew_limit && [llength $bits] == $bus_width}]
  lappend table [list $bus $launch $capture [llength $bits] $worst $skew [expr {$ok ? "PASS" : "FAIL"}]]
}

# table
say ""
say [format "%-16s %-9s %-9s %4s %10s %10s  %s" bus launch capture bits worst_ps skew_ps result]
foreach row $table {
  lassign $row bus launch capture count worst skew verdict
  if {$worst eq ""} {
    say [format "%-16s %-9s %-9s %4d %10s %10s  FAIL %s" $bus $launch $capture $count - - $verdict]
  } else {
    say [format "%-16s %-9s %-9s %4d %10.1f %10.1f  %s" $bus $launch $capture $count $worst $skew $verdict]
  }
}
say ""
say "worst_ps is the longest delay of any bit from the launch register's clock pin to the first synchronizer stage's D"
say "pin, without clock latency (as set_max_delay -ignore_clock_latency times it), with late derates; limit $delay_limit ps."
say "skew_ps is the spread of the bits' arrivals at the D pins, counted from the launch clock edge at the clock port:"
say "the latest arrival (launch latency plus late delay) less the earliest (launch latency plus early delay). The launch"
say "latency takes its late value in both, so latency differences between the bits' launch registers count and the shared"
say "clock path is not derated twice. Capture clock latency is left out; limit $skew_limit ps."
say ""
say [format "%-16s %-60s %10s %8s %8s" bus "launch register" latency_ps early_ps late_ps]
foreach line $details {
  say $line
}

# targets
say ""
foreach row $table {
  lassign $row bus launch capture count worst skew verdict
  if {$worst eq ""} {
    result $bus 0 $verdict
    continue
  }
  result "$bus delay" [expr {$worst <= $delay_limit}] [format "%.1f ps, limit %.0f" $worst $delay_limit]
  result "$bus skew" [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %.0f" $skew $skew_limit]
}
finish
