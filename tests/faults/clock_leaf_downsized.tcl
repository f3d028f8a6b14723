set build [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build/flow"}]
read_db $build/6_final.odb
set block [ord::get_db_block]

# core leaf buffer with the most clock pins
set leaf ""
set most 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_*core_clk_regs [$net getName]]} continue
  set count [llength [$net getITerms]]
  if {$count > $most} {
    set most $count
    set leaf $net
  }
}
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}

# BUFx2 of the same threshold voltage
set old [[$driver getMaster] getName]
set new [regsub {^BUFx[0-9]+f?_} $old BUFx2_]
$driver swapMaster [[ord::get_db] findMaster $new]
puts "[$driver getName] on [$leaf getName] ([expr {$most - 1}] pins): $old to $new"

write_db $build/6_final.odb
