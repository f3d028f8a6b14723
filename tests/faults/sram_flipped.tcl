read_db build/flow/3_place.odb
set block [ord::get_db_block]

# mirrored about the x axis in place; a FIRM macro is unfixed to turn it
set sram [$block findInst u_sram_m2_l1.u_macro]
set box [$sram getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setLocation $x $y
$sram setPlacementStatus $status
puts "[$sram getName]: [$sram getOrient] at [$sram getLocation]"

write_db build/flow/3_place.odb
