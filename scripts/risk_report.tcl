source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set report_name risk_report
source scripts/report_common.tcl

# a check that can't run fails, and the report then ends without its closing line
proc stop {} {
  global report
  close $report
  exit 1
}

# inputs
say "Setup slack of the named timing risks of aralia_foht"
say ""
say "database $database"
say "parasitics [expr {$spef eq "" ? "estimated where the database is placed only" : $spef}]"
say "mode $mode, corner SS, 5% derates on cells and nets, 10% on the macros"
result "database" [file isfile $database] $database
if {$spef ne ""} {
  result "parasitics file" [file isfile $spef] $spef
}
result "mode" [expr {$mode eq "func"}] $mode
if {$failures} {
  stop
}

# database and libraries at SS
# one corner a session, as the sign-off command times its func SS run, so that the port budgets'
# reference pins are chosen from the SS clock arrivals alone and not from both corners of read_corners
read_db $database
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $sram_lib

# a routed database is timed on its extracted parasitics only; a placed one, such as the tree stage's,
# on placement estimates
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef eq "" && $routed} {
  result "parasitics" 0 "the database is routed, so give its extracted SPEF"
  stop
}

# parasitics, then constraints
# the parasitics are read first because the port budgets pick their reference pins from the clock
# arrivals at read_sdc. Read after it, they left the references on clock nets without parasitics, and
# the feed-through inputs showed 6 ps more slack than the sign-off run gives them
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  say "parasitics estimated from placement, clock nets on $clock_wire_layer"
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -placement
}

# drivers that the parasitics miss, without the tree builder's dummy loads, which drive nothing
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] <= 1} continue
  }
  dict set unannotated $name 1
}

proc named {label count objects} {
  result $label [expr {[llength $objects] == $count}] "[llength $objects] found, $count expected"
  return $objects
}

# read loop registers
# flat synthesis names a flop after one of the nets that it drives, so the aligner's read_gray carries
# the member's rptr_gray_async name, read_binary bits 6:0 carry sram_raddr, and the second stage of the
# write pointer synchronizer carries write_gray, with bit 7 as write_binary. ahead_gray bit 7 always
# equals ahead_binary bit 7, and the two share one flop
say ""
set write_sync [named "write pointer synchronizers" 32 [get_cells -quiet -regexp \
  {u_group_aligner\.g_member\[[0-3]\]\.(write_gray\[[0-7]\]|write_binary\[7\])\$.*}]]
set read_gray [named "read_gray" 32 [get_cells -quiet -regexp \
  {g_member\[[0-3]\]\.u_deskew_write\.rptr_gray_async\[[0-7]\]\$.*}]]
set read_binary [named "read_binary" 32 [get_cells -quiet -regexp \
  {(sram_raddr\[[0-9]+\]|u_group_aligner\.g_member\[[0-3]\]\.read_binary\[[0-7]\])\$.*}]]
set increments [named "ahead_binary, ahead_gray" 60 [get_cells -quiet -regexp \
  {u_group_aligner\.g_member\[[0-3]\]\.ahead_(binary|gray)\[[0-7]\]\$.*}]]
set common_enable [named "common_enable net" 1 [get_nets -quiet u_group_aligner.common_enable]]

# macro read port
set srams [named "SRAM macros" 12 [get_cells -quiet -regexp {u_sram_m[0-3]_l[0-2]\.u_macro} \
  -filter "ref_name == $sram_master"]]
set read_enables [named "SRAM ren_in" 12 [get_pins -quiet -of_objects $srams -filter "name == ren_in"]]
set read_addresses [named "SRAM raddr_in" 84 [get_pins -quiet -of_objects $srams -filter "name =~ raddr_in*"]]

# read gates, whose enable is the read enable and whose setup is taken at the gate's CLK, one gate
# delay ahead of the macro
set read_gates [named "read gates" 12 [get_cells -quiet -regexp {u_sram_m[0-3]_l[0-2]\.u_read_gate\..*} \
  -filter "ref_name =~ ICG*"]]
set gate_enables [named "read gate ENA" 12 [get_pins -quiet -of_objects $read_gates -filter "name == ENA"]]

# feed-through, whose second stage is named after ft_out
set feed_in [named "ft_in" 544 [get_ports -quiet ft_in*]]
set first_stage [named "first_stage" 544 [get_cells -quiet -regexp {u_feedthrough\.first_stage\[[0-9]+\]\$.*}]]
set second_stage [named "second stage" 544 [get_cells -quiet -regexp {ft_out\[[0-9]+\]\$.*}]]
set feed_out [named "ft_out" 544 [get_ports -quiet ft_out*]]

# every register above is on the core clock, which also tells the aligner's flops from the members'
set core_registers {}
foreach cell [all_registers -cells -clock clk_core] {
  dict set core_registers [get_full_name $cell] 1
}
set stray {}
foreach cell [concat $write_sync $read_gray $read_binary $increments $first_stage $second_stage] {
  if {![dict exists $core_registers [get_full_name $cell]]} {
    lappend stray [get_full_name $cell]
  }
}
result "registers on clk_core" [expr {![llength $stray]}] "[llength $stray] on another clock [lrange $stray 0 2]"

# data pins, so that no group ends at a scan input
proc data_pins {cells} {
  return [get_pins -quiet -of_objects $cells -filter "name == D"]
}
set pointer_ends [named "read pointer D pins" 64 [data_pins [concat $read_gray $read_binary]]]
set increment_ends [named "increment D pins" 60 [data_pins $increments]]
set first_ends [named "first stage D pins" 544 [data_pins $first_stage]]
set second_ends [named "second stage D pins" 544 [data_pins $second_stage]]
if {$failures} {
  stop
}

# path groups: section, name, search, and the endpoints that must each have a timed path
set loop_ends [concat $pointer_ends $increment_ends $read_enables $gate_enables]
set groups [list \
  [list "read loop" "write pointer synchronizers" [list -from $write_sync -to $loop_ends] {}] \
  [list "read loop" "read_gray to empty compares" [list -from $read_gray -to $loop_ends] {}] \
  [list "read loop" "common enable" [list -through $common_enable] {}] \
  [list "read loop" "read pointer registers" [list -to $pointer_ends] $pointer_ends] \
  [list "read loop" "pointer increments" [list -to $increment_ends] $increment_ends] \
  [list "read loop" "SRAM read enables" [list -to $read_enables] $read_enables] \
  [list "read loop" "SRAM read addresses" [list -to $read_addresses] $read_addresses] \
  [list "read loop" "read gate enables" [list -to $gate_enables] $gate_enables] \
  [list "feed-through" "input to first stage" [list -from $feed_in -to $first_ends] $first_ends] \
  [list "feed-through" "first to second stage" [list -from $first_stage -to $second_ends] $second_ends] \
  [list "feed-through" "second stage to output" [list -from $second_stage -to $feed_out] $feed_out]]
foreach clock {clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_mgmt clk_core} {
  lappend groups [list "clock domain" $clock [list -path_group $clock] {}]
}

# worst setup path of each group, with the path report's clock, arrival and slack lines
set ps [sta::time_sta_ui 1e-12]
sta::set_report_path_format full
sta::set_report_path_digits 1
set rows {}
set details {}
set worst_of {}
foreach group $groups {
  lassign $group section name search timed_ends
  set required [lmap pin $timed_ends {get_full_name $pin}]
  set ends [find_timing_paths -path_delay max {*}$search -group_path_count [expr {max(1, [llength $required])}] \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    result "$section, $name" 0 "no timed path"
    continue
  }
  set reached {}
  foreach end $ends {
    dict set reached [get_full_name [$end pin]] 1
  }
  set missing {}
  foreach pin $required {
    if {![dict exists $reached $pin]} {
      lappend missing $pin
    }
  }
  if {[llength $missing]} {
    result "$section, $name" 0 "[llength $missing] of [llength $required] endpoints without a timed path [lrange $missing 0 2]"
    continue
  }
  set end [lindex $ends 0]
  set bare {}
  foreach pin [[$end path] pins] {
    if {[dict exists $unannotated [get_full_name $pin]]} {
      lappend bare [get_full_name $pin]
    }
  }
  if {[llength $bare]} {
    result "$section, $name" 0 "worst path has drivers without parasitics [lrange $bare 0 2]"
    continue
  }

  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set clock_lines {}
  set kept {}
  set arrival_seen 0
  foreach line [split $text "\n"] {
    if {[regexp {clock network delay} $line]} {
      lappend clock_lines [expr {[lindex $line 0] / $ps}]
      lappend kept $line
    } elseif {[regexp {external delay|slack \(} $line]} {
      lappend kept $line
    } elseif {[regexp {data arrival time} $line] && !$arrival_seen} {
      set arrival_seen 1
      lappend kept $line
    }
  }
  if {[llength $clock_lines] != 2} {
    result "$section, $name" 0 "the path report has [llength $clock_lines] clock network delay lines, 2 expected"
    continue
  }
  lassign $clock_lines launch capture
  set slack [expr {1e12 * [$end slack]}]
  set arrival [expr {1e12 * [$end data_arrival_time]}]
  set start [get_property $end startpoint]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  lappend rows [list $section $name [expr {[llength $required] ? [llength $required] : "-"}] $slack $arrival $launch $capture]
  if {![dict exists $worst_of $section] || $slack < [dict get $worst_of $section]} {
    dict set worst_of $section $slack
  }
  dict set worst_of $name $slack
  lappend details "$section, $name"
  lappend details "  startpoint [get_full_name $start] ([expr {$start_clock eq "" ? "-" : [get_name $start_clock]}])"
  lappend details "  endpoint   [get_full_name [$end pin]] ([expr {$end_clock eq "" ? "-" : [get_name $end_clock]}])"
  foreach line $kept {
    lappend details "  $line"
  }
  lappend details ""
}
if {$failures} {
  stop
}

# table
say ""
say [format "%-14s %-28s %9s %9s %10s %9s %10s" section group endpoints slack_ps arrival_ps launch_ps capture_ps]
foreach row $rows {
  say [format "%-14s %-28s %9s %9.1f %10.1f %9.1f %10.1f" {*}$row]
}
say ""
say "endpoints counts the group's named endpoints, each of which has a timed path. arrival_ps is the data"
say "arrival, launch_ps and capture_ps the clock network delays of the launch and capture registers (for a"
say "port, of its budget's reference register). A clock group holds the paths that its clock captures"
say "within its period, so the crossings, which set_max_delay bounds, are not in it."
say ""
foreach line $details {
  say $line
}

# the read gates' enables hold this much setup at SS, so that the gates' early clock leaves the loop room
set gate_enable_bar 50.0
result "read gate enables" [expr {[dict get $worst_of "read gate enables"] >= $gate_enable_bar}] \
  [format "%+.1f ps, at least %+.0f" [dict get $worst_of "read gate enables"] $gate_enable_bar]
say ""

# figures
set figures [list [format "read loop %+.1f ps (through common_enable %+.1f ps)" [dict get $worst_of "read loop"] \
  [dict get $worst_of "common enable"]]]
foreach key {feed-through clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_mgmt clk_core} {
  lappend figures [format "%s %+.1f ps" $key [dict get $worst_of $key]]
}
if {$failures} {
  say "$report_name: $failures failed; worst setup slack at SS: [join $figures {, }]"
  close $report
  exit 1
}
say "$report_name: worst setup slack at SS: [join $figures {, }]"
close $report
exit 0
