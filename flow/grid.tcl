# power grid, sourced by the floorplan stage
# M7 straps are the block's supply pins; the SRAM grid adds M5 straps over each macro to reach its M4 pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at 2.7 um puts both rails into every 8.64 um pin channel between SRAMs, where the write and
# read-capture registers draw most; at 5.4 um a channel could hold one rail's strap and not the other's
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# M6 at twice the first width: the east-west straps carry each band's current to the M7 straps, and
# their resistance was the larger part of the drop outside the SRAM column
add_pdn_stripe -grid core -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 carries most of the drop from the chip's feed rows, 21.6 um apart, to the SRAMs, which draw 7.9 mW each
# with their allowance; at the widest strap that the kit allows, one strap of each rail every 2.7 um put the
# worst drop at 0.56% and 0.72% on run 017's database, against 1.77% and 1.84% every 10.8 um
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias of the default array stand closer than the V6 spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
# each SRAM's 11 mA runs down its M5 straps to the M4 pins: at 0.216 um every 1.35 um the M5 share of its
# drop fell from up to 5.4 mV to under 1.4 mV
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.459 -pitch 1.35 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
