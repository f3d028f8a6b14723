# hold cells of one database, each with the class of the endpoints that it serves
# DB names the database and DUMP the table that this writes, a line a hold cell: name, master, area in
# um2, endpoint class, and the endpoint pins that it reaches (at most three). scripts/hold_report.py
# adds the tables of a flow's stages up by class and by the repair round that added each cell.
#
# A hold cell is one that repair_timing -hold made (named hold<N>). From its output the netlist is
# followed forward through further hold cells and through combinational cells to the endpoints: a
# register's or latch's data pin, a clock gate's enable, an SRAM input or an output port. Its class:
#   sram_input           an SRAM input pin
#   scan_si              a scan flop's SI pin
#   d_from_port          a register's D pin whose fan-in cone (back from the hold cell's input, through
#                        combinational cells) starts at input ports only
#   d_from_same_clock    ... at registers on the endpoint register's own clock root only
#   d_from_other_clock   ... at registers on another clock root only
#   d_from_mixed         ... at several of these kinds
#   output_port          an output port
#   other:MASTER/PIN     any other endpoint, named by its cell's master without flavor and its pin
# and a cell whose endpoints fall in several classes is "several:" with them, sorted.
set db_path $::env(DB)
set dump_path $::env(DUMP)
read_db $db_path
set block [ord::get_db_block]

proc sequential {master} {
  return [expr {[string match SDFH* $master] || [string match DFF* $master] || [string match DLL* $master] ||
                [string match DHL* $master] || [string match ICG* $master] || [string match fakeregfile* $master]}]
}
proc hold_cell {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc short_master {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} short
  return $short
}

# clock root of a register: its clock pin's net traced back through buffers, inverters and clock gates
set root_of {}
proc clock_root {net} {
  global root_of
  if {$net eq "NULL"} {
    return none
  }
  set name [$net getName]
  if {[dict exists $root_of $name]} {
    return [dict get $root_of $name]
  }
  set root $name
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] || [string match HB* $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      set root [$inst getName]
    }
  }
  dict set root_of $name $root
  return $root
}

# sources of a net's fan-in cone: "port", "tie", or "reg:ROOT" for a register's output, "sram"
set sources_of {}
proc net_sources {net depth} {
  global sources_of
  if {$net eq "NULL"} {
    return {}
  }
  set name [$net getName]
  if {[dict exists $sources_of $name]} {
    return [dict get $sources_of $name]
  }
  if {$depth > 64} {
    error "hold_cells: fan-in of $name deeper than 64 cells"
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set found port 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match fakeregfile* $master]} {
      dict set found sram 1
    } elseif {[string match TIE* $master]} {
      dict set found tie 1
    } elseif {[sequential $master]} {
      set clock [$inst findITerm CLK]
      dict set found reg:[clock_root [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]] 1
    } else {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        foreach source [net_sources [$input getNet] [expr {$depth + 1}]] {
          dict set found $source 1
        }
      }
    }
  }
  set result [lsort [dict keys $found]]
  dict set sources_of $name $result
  return $result
}

# endpoints reached from a net: a list of {inst pin} or {port NAME}
set ends_of {}
proc net_ends {net depth} {
  global ends_of
  set name [$net getName]
  if {[dict exists $ends_of $name]} {
    return [dict get $ends_of $name]
  }
  if {$depth > 64} {
    error "hold_cells: fan-out of $name deeper than 64 cells"
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set found [list port [$bterm getName]] 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[sequential $master]} {
      dict set found [list $inst [[$iterm getMTerm] getName]] 1
    } else {
      set output [output_net $inst]
      if {$output eq "NULL"} continue
      foreach end [net_ends $output [expr {$depth + 1}]] {
        dict set found $end 1
      }
    }
  }
  set result [dict keys $found]
  dict set ends_of $name $result
  return $result
}

# input net of a hold chain: back from a hold cell through hold cells
proc chain_input {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![hold_cell $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc end_class {end source_net} {
  lassign $end inst pin
  if {$inst eq "port"} {
    return output_port
  }
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile* $master]} {
    return sram_input
  }
  if {[string match SDFH* $master] && $pin eq "SI"} {
    return scan_si
  }
  if {([string match SDFH* $master] || [string match DFF* $master]) && $pin eq "D"} {
    set kinds {}
    set own [clock_root [[$inst findITerm CLK] getNet]]
    foreach source [net_sources $source_net 0] {
      switch -glob -- $source {
        port { dict set kinds port 1 }
        reg:* { dict set kinds [expr {$source eq "reg:$own" ? "same_clock" : "other_clock"}] 1 }
        tie {}
        default { dict set kinds $source 1 }
      }
    }
    if {[dict size $kinds] == 1} {
      return d_from_[lindex [dict keys $kinds] 0]
    }
    if {[dict size $kinds] == 0} {
      return d_from_constant
    }
    return d_from_mixed
  }
  return other:[short_master $master]/$pin
}

set dump [open $dump_path w]
puts $dump "# hold cells of $db_path: name master area_um2 class endpoints"
set count 0
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} continue
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set source_net [chain_input $inst]
  set ends [net_ends [output_net $inst] 0]
  if {![llength $ends]} {
    set class unloaded
  } else {
    set classes {}
    foreach end $ends {
      dict set classes [end_class $end $source_net] 1
    }
    set class [expr {[dict size $classes] == 1 ? [lindex [dict keys $classes] 0] : "several:[join [lsort [dict keys $classes]] +]"}]
  }
  set names {}
  foreach end [lrange $ends 0 2] {
    lassign $end inst_or_port pin
    lappend names [expr {$inst_or_port eq "port" ? $pin : "[$inst_or_port getName]/$pin"}]
  }
  puts $dump [format "%s %s %.5f %s %s" [$inst getName] [$master getName] $area $class [join $names ,]]
  incr count
}
close $dump
puts "hold_cells: $count hold cells of $db_path in $dump_path"
