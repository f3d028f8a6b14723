set build [expr {[info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build/flow"}]
read_db $build/6_final.odb
set block [ord::get_db_block]

# the scan input pin of a chain's first flop, past the buffers and hold delay cells on the port
proc first_flop {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  while {$net ne ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "no scan flop behind $port"
}

# chains 4 and 5 crossed at their first flops
set first [first_flop {scan_in[4]}]
set second [first_flop {scan_in[5]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "[[$first getInst] getName] now on [$second_net getName], [[$second getInst] getName] on [$first_net getName]"

write_db $build/6_final.odb
