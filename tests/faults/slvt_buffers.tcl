read_db build/flow/6_final.odb
set block [ord::get_db_block]

# repair's buffer and inverter on SLVT, from RVT and LVT
# RVT alone sufficed while the hold cells were BUFx2_R; with the hold cells on HB4xp67_SL, the RVT
# BUFx2 and INVx1 took the share to about 26% at global route of run 017, under the 28% limit, while
# the port buffers (BUFx2_L) take it to about 32%
set swapped 0
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![regexp {^(BUFx2|INVx1)_ASAP7_75t_(R|L)$} $old -> cell]} continue
  $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  incr swapped
}
puts "$swapped cells swapped to SLVT"

write_db build/flow/6_final.odb
