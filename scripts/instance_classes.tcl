# instance classes of a database for scripts/ir_power_report.py --groups, in the table that
# scripts/ir_breakdown.tcl writes beside its drop maps: DB names the database, OUT the folder written
source flow/settings.tcl
set out $::env(OUT)
file mkdir $out
read_db $::env(DB)
set block [ord::get_db_block]

set classes [open $out/instances.tsv w]
puts $classes "instance\tmaster\tclass\tx\ty"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set class other
  if {$master eq $sram_master} {
    set class sram
  } elseif {[string match ICG* $master]} {
    set class clock_gate
  } elseif {[regexp {^(SDFH|DFF|DLL|DHL)} $master]} {
    set class register
  } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set class hold
  } elseif {[[$inst getMaster] getType] ne "CORE"} {
    set class physical
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set class clock_tree
      }
    }
  }
  lassign [$inst getLocation] x y
  puts $classes [join [list [string map {\\ {}} [$inst getName]] $master $class \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \t]
}
close $classes
puts "instance_classes: done"
