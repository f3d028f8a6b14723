source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set database $::env(DB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set trace_clock $::env(CLOCK)
set output $::env(TRACE)

read_db $database
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $sram_lib
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# every sink of the clock with its late arrival and the cells that carry the clock to it, leaf first
set file [open $output w]
puts $file "sink\tarrival_ps\tslew_ps\tpath"
set sinks 0
foreach pin [get_pins -hierarchical */CLK] {
  lappend candidates $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend candidates [get_pins "[$inst getName]/wclk"] [get_pins "[$inst getName]/rclk"]
  }
}
foreach pin $candidates {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne $trace_clock} continue
  if {[get_property $pin lib_pin_name] eq "CLK" && ![get_property $pin is_register_clock]} continue
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend path "[$inst getName]:[[$inst getMaster] getName]"
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getMTerm] getName] in {A CLK A1}} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  puts $file [format "%s\t%.1f\t%.1f\t%s" $name $arrival $slew [join $path " "]]
  incr sinks
}
close $file
puts "clock_trace: $trace_clock, $sinks sinks in $output"
