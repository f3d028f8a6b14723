set build [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build/flow"}]
read_db $build/6_final.odb
set block [ord::get_db_block]

# write pointer 3 bit 1 at its first synchronizer stage
set name {g_member[3].u_deskew_write.gray[1]}
set net [$block findNet [regsub -all {[][]} $name {\\&}]]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set sink $iterm
  }
}
set location [[$sink getInst] getLocation]

# a chain of the ECO's hold buffers in front of the stage
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set length 24
$sink disconnect
set from $net
for {set index 1} {$index <= $length} {incr index} {
  set buffer [odb::dbInst_create $block $master gray_hold_$index]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $from
  set from [odb::dbNet_create $block gray_hold_net_$index]
  [$buffer findITerm Y] connect $from
}
$sink connect $from
write_db $build/6_final.odb

# matching parasitics, with a short wire for each new net
set spef $build/6_final.spef
set file [open $spef]
set text [read $file]
close $file
set escaped [regsub -all {[].[]} $name {\\&}]
set mapped [string first " $escaped\n" $text]
set id [string range $text [expr {[string last "\n" $text $mapped] + 1}] [expr {$mapped - 1}]]
set start [string first "\n*D_NET $id " $text]
set end [string first "\n*END" $text $start]
set section [string range $text $start $end]
regexp {\n\*I (\S+) I \*D (\S+)} $section -> pin cell
set section [string map [list "$pin I *D $cell" "gray_hold_1:A I *D BUFx2_ASAP7_75t_R" $pin gray_hold_1:A] $section]

set file [open $spef w]
puts -nonewline $file [string range $text 0 [expr {$start - 1}]]
puts -nonewline $file $section
puts $file [string trimright [string range $text [expr {$end + 1}] end]]
for {set index 1} {$index <= $length} {incr index} {
  if {$index < $length} {
    set load "gray_hold_[expr {$index + 1}]:A I *D BUFx2_ASAP7_75t_R"
  } else {
    set load "$pin I *D $cell"
  }
  set load_pin [lindex $load 0]
  puts $file ""
  puts $file "*D_NET gray_hold_net_$index 0.0001"
  puts $file "*CONN"
  puts $file "*I gray_hold_$index:Y O *D BUFx2_ASAP7_75t_R"
  puts $file "*I $load"
  puts $file "*CAP"
  puts $file "1 gray_hold_$index:Y 5e-05"
  puts $file "2 $load_pin 5e-05"
  puts $file "*RES"
  puts $file "1 gray_hold_$index:Y $load_pin 20"
  puts $file "*END"
}
close $file
puts "$name: $length buffers in front of [[$sink getInst] getName]"
