set build [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build/flow"}]
read_db $build/6_final.odb
set block [ord::get_db_block]

# repair's buffers, inverters and hold cells on SLVT, from RVT and LVT
# the threshold recovery leaves about 2% of the cells on SLVT, and the BUFx2 and INVx1 alone then take the
# share to 24% of run 017's recovered database, under the 28% limit; the hold cells take it over
set swapped 0
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![regexp {^(BUFx2|INVx1|HB[1-4]xp67)_ASAP7_75t_(R|L)$} $old -> cell]} continue
  # the spare cells are dont_touch, and the database refuses a new master for them (release 1.4)
  if {[$inst isDoNotTouch]} continue
  $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  incr swapped
}
puts "$swapped cells swapped to SLVT"

write_db $build/6_final.odb
