source flow/settings.tcl
set build $::env(BUILD)
set mode $::env(MODE)
set failures 0
proc result {check ok {detail ""}} {
  global failures
  if {$ok} {
    puts "PASS $check $detail"
  } else {
    puts "FAIL $check $detail"
    incr failures
  }
}

read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_global.odb"}]
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $sram_lib
set block [ord::get_db_block]

# constraints, in which every name must match something
foreach command {get_ports get_clocks get_pins get_cells get_nets get_lib_cells} {
  rename $command loose_$command
  proc $command {args} [format {
    set found [loose_%1$s {*}$args]
    if {![llength $found]} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}
result "sdc $mode" [expr {![catch {read_sdc constraints/$mode.sdc} message]}] $message

# endpoints and clocks
sta::with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
result "check_setup $mode" [expr {[string trim $setup_text] eq ""}] [string trim $setup_text]

# macros
set core [$block getCoreArea]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  result "macro orientation $name" [expr {[$inst getOrient] in {R0 MY}}] [$inst getOrient]
  result "macro inside core $name" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result "macro on grid $name" [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
  result "macro fixed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {!$apart} {
      result "macro overlap [$first getName] [$second getName]" 0
    }
  }
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
    }
  }
}
result "supply pins connected" [expr {$open == 0}] "$open open"
foreach net {VDD VSS} {
  # cells are not yet legalized onto the rails here, so the grid and the macros are checked without them
  result "power grid $net" [expr {![catch {check_power_grid -net $net -floorplanning} message]}] $message
}

if {$failures} {
  puts "ci_check failed: $failures"
  exit 1
}
puts "ci_check passed"
