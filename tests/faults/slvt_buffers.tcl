read_db build/flow/6_final.odb
set block [ord::get_db_block]

# repair's buffer and inverter on SLVT
set swapped 0
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![regexp {^(BUFx2|INVx1)_ASAP7_75t_R$} $old -> cell]} continue
  $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  incr swapped
}
puts "$swapped cells swapped to SLVT"

write_db build/flow/6_final.odb
