# the layout's outline and block pins, one line each, for scripts/check_views.py
# DB names the database and PINS the file written:
#   die <x0> <y0> <x1> <y1>               in um
#   pin <name> <direction> <layer> <x0> <y0> <x1> <y1>   one line a pin shape, in um
#   end <pins> <shapes>
set block [ord::get_db_block]
if {$block eq "NULL"} {
  read_db $::env(DB)
  set block [ord::get_db_block]
}
set out [open $::env(PINS) w]
set dbu [$block getDefUnits]
set die [$block getDieArea]
puts $out [format "die %.4f %.4f %.4f %.4f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set pins 0
set shapes 0
foreach bterm [$block getBTerms] {
  incr pins
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      puts $out [format "pin %s %s %s %.4f %.4f %.4f %.4f" [$bterm getName] $direction [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
puts $out "end $pins $shapes"
close $out
puts "view_pins: $pins pins, $shapes shapes written to $::env(PINS)"
