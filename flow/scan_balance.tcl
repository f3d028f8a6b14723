# scan clock balance on the routed database, sourced by the ECO's shift round before its constraints
# in shift, scan_clk reaches the six trees through the delay chains that the tree stage put ahead of each
# mux's scan input. That stage balanced them on placement estimates; on run 006's routed parasitics the
# member trees' mean arrivals were 38 to 50 ps (FF) and 100 to 120 ps (SS) later than the core tree's,
# and the port budgets of shift count from the mean over all registers, so every port path into a
# member tree missed hold.
# Here each chain cell is sized, among SLVT delay cells and buffers, so that each tree's mean arrival
# meets the core tree's (which has no chain) at FF and at SS, on the routed parasitics; the mean over all
# registers then meets it too. The non-SLVT buffers that placement put on scan_clk ahead of the muxes
# become SLVT, like the chains, so that the paths to every tree scale alike from FF to SS.
# A register that scan_clk's rising edge does not reach in the timer is left out of the means, as
# the port budgets' mean leaves it out; scan_en is held at the scan flops' SE pins, as in the shift
# constraints, so that the registers behind clock gates are reached.

source scripts/scan_common.tcl

# scan_clk alone, as in shift, for the arrivals; the mode's constraints are read after the balance
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 $scan_enables
set_propagated_clock [get_clocks scan_clk]

# a sized cell's nets lose their estimated parasitics, which would make the scan clock look fast, so on
# placement parasitics they are estimated again at once
proc balance_resize {cell size} {
  replace_cell $cell [lindex [get_lib_cells */$size] 0]
  if {!$::routed} {
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        est::estimate_parasitic_net $net
      }
    }
    sta::arrivals_invalid
  }
}

# names of the register instances below a net, through buffers, inverters and clock gates; macros are
# left out, as the port budgets' mean leaves them out
proc balance_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]] ||
          [string match {HB*} [$master getName]] || [string match {ICG*} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set sinks [$inst getName] 1
      }
    }
  }
  return $sinks
}

# early arrival at FF and late arrival at SS, in ps (no derating is set in this session)
proc balance_arrivals {pin} {
  return [list [expr {[get_property $pin arrival_min_rise] * 1.0}] [expr {[get_property $pin arrival_max_rise] * 1.0}]]
}

# the scan_clk net ahead of the muxes: every non-SLVT buffer becomes its SLVT twin
set scan_net [[$block findBTerm scan_clk] getNet]
set nets [list $scan_net]
set swapped 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match {BUF*} $master] && ![string match {HB*} $master]} continue
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} {
      balance_resize [get_cells [$inst getName]] ${base}_ASAP7_75t_SL
      puts "scan balance: [$inst getName] from $master to ${base}_ASAP7_75t_SL"
      incr swapped
    }
    lappend nets [[$inst findITerm Y] getNet]
  }
}
puts "scan balance: $swapped buffers on scan_clk made SLVT"

# the trees: mux, its scan input, its chain cells and its registers
# the timer's objects are found from the database's through the timer's own lists, since the database's
# names of bused registers carry escapes that a name search would read as patterns
set trees {}
foreach cell [get_cells -hierarchical *clock_mux.u_select] {
  set inst [sta::sta_to_db_inst $cell]
  set port ""
  foreach bterm [[[$inst findITerm A1] getNet] getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    error "scan balance: [$inst getName] has no clock port on A1"
  }
  set chain {}
  set driver [net_driver [[$inst findITerm B1] getNet]]
  while {$driver ne "" && [string match ${port}_scan_delay* [$driver getName]]} {
    set chain [linsert $chain 0 [$driver getName]]
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  dict set trees $port [dict create input [get_pins -of_objects $cell -filter "lib_pin_name == B1"] chain $chain \
    sinks [balance_sinks [[$inst findITerm Y] getNet]] pins {}]
}
if {[dict size $trees] != 6} {
  error "scan balance: [dict size $trees] clock muxes found, six expected"
}
foreach port [dict keys $trees] {
  set tree_pins($port) {}
}
foreach pin [all_registers -clock_pins] {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  dict for {port tree} $trees {
    if {[dict exists $tree sinks $name]} {
      lappend tree_pins($port) $pin
      break
    }
  }
}
foreach port [dict keys $trees] {
  dict set trees $port pins $tree_pins($port)
}

# each tree's mean arrival less its scan input's, at each corner; the chain moves the scan input only
set total 0
dict for {port tree} $trees {
  # a register that scan_clk's rise does not reach (the timer gives no finite arrival) is left out
  set early 0.0
  set late 0.0
  set count 0
  set unreached 0
  foreach pin [dict get $tree pins] {
    lassign [balance_arrivals $pin] e l
    if {abs($e) > 1e6 || abs($l) > 1e6} {
      incr unreached
      if {$unreached <= 5} {
        puts "scan balance: [get_full_name $pin] has no finite arrival"
      }
      continue
    }
    set early [expr {$early + $e}]
    set late [expr {$late + $l}]
    incr count
  }
  if {$count == 0} {
    error "scan balance: no register found below the $port mux"
  }
  dict set trees $port unreached $unreached
  lassign [balance_arrivals [dict get $tree input]] e l
  dict set trees $port count $count
  dict set trees $port offset [list [expr {$early / $count - $e}] [expr {$late / $count - $l}]]
  puts [format "scan balance: %s, %d registers (%d unreached), %d chain cells, scan input at %.1f ps FF, %.1f ps SS, registers %.1f ps FF, %.1f ps SS later" \
    $port $count $unreached [llength [dict get $tree chain]] $e $l {*}[dict get $trees $port offset]]
  incr total $count
}

# each tree's mean at both corners, the mean over all registers, and the worst distance from it
proc balance_state {trees total} {
  set means {}
  set sum {0.0 0.0}
  dict for {port tree} $trees {
    lassign [balance_arrivals [dict get $tree input]] e l
    lassign [dict get $tree offset] oe ol
    set mean [list [expr {$e + $oe}] [expr {$l + $ol}]]
    dict set means $port $mean
    set count [dict get $tree count]
    set sum [list [expr {[lindex $sum 0] + $count * [lindex $mean 0]}] [expr {[lindex $sum 1] + $count * [lindex $mean 1]}]]
  }
  set all [list [expr {[lindex $sum 0] / $total}] [expr {[lindex $sum 1] / $total}]]
  set worst 0.0
  set squares 0.0
  dict for {port mean} $means {
    foreach m $mean a $all {
      set worst [expr {max($worst, abs($m - $a))}]
      set squares [expr {$squares + ($m - $a) * ($m - $a)}]
    }
  }
  return [list $worst $squares $all $means]
}

proc balance_print {label state} {
  lassign $state worst squares all means
  puts [format "scan balance %s: mean over all registers %.1f ps FF, %.1f ps SS; worst tree %.1f ps from it" \
    $label {*}$all $worst]
  dict for {port mean} $means {
    puts [format "  %-9s %7.1f ps FF %7.1f ps SS" $port {*}$mean]
  }
}

set state [balance_state $trees $total]
balance_print before $state

# the target: the mean of the trees without a chain (the core tree), which nothing here can move; when
# every other tree meets it at both corners, the mean over all registers meets it too
set fixed {0.0 0.0}
set fixed_count 0
dict for {port tree} $trees {
  if {[llength [dict get $tree chain]]} continue
  set mean [dict get [lindex $state 3] $port]
  set count [dict get $tree count]
  set fixed [list [expr {[lindex $fixed 0] + $count * [lindex $mean 0]}] [expr {[lindex $fixed 1] + $count * [lindex $mean 1]}]]
  incr fixed_count $count
}
if {$fixed_count == 0} {
  error "scan balance: every tree has a chain, so none sets the target"
}
set target [list [expr {[lindex $fixed 0] / $fixed_count}] [expr {[lindex $fixed 1] / $fixed_count}]]
puts [format "scan balance: target %.1f ps FF, %.1f ps SS" {*}$target]

# a tree's distance from the target: the worse corner, plus a tenth of the other, so that a size that
# helps one corner without hurting the other still counts
proc balance_error {tree target} {
  lassign [balance_arrivals [dict get $tree input]] e l
  lassign [dict get $tree offset] oe ol
  set fast [expr {abs($e + $oe - [lindex $target 0])}]
  set slow [expr {abs($l + $ol - [lindex $target 1])}]
  return [expr {max($fast, $slow) + 0.1 * min($fast, $slow)}]
}

# coordinate descent, tree by tree: each chain cell in turn takes the size, among SLVT delay cells and
# buffers, that brings its tree nearest the target, until a pass changes nothing
set sizes {HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
dict for {port tree} $trees {
  for {set pass 1} {$pass <= 6} {incr pass} {
    set moved 0
    foreach name [dict get $tree chain] {
      set cell [get_cells $name]
      set was [get_property $cell ref_name]
      set best $was
      set best_error [balance_error $tree $target]
      foreach size $sizes {
        if {$size eq $was} continue
        balance_resize $cell $size
        set error [balance_error $tree $target]
        if {$error < $best_error - 0.05} {
          set best $size
          set best_error $error
        }
      }
      balance_resize $cell $best
      if {$best ne $was} {
        incr moved
      }
    }
    if {$moved == 0} break
  }
  puts [format "scan balance: %s within %.1f ps of the target after %d passes" $port [balance_error $tree $target] $pass]
}
set state [balance_state $trees $total]
balance_print after $state
dict for {port tree} $trees {
  set names {}
  foreach name [dict get $tree chain] {
    lappend names [get_property [get_cells $name] ref_name]
  }
  puts "scan balance: $port chain [join $names { }]"
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis $scan_enables
