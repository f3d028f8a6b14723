# wire freezing and rerouting helpers of the routed-database ECOs: the post-route ECO and its detailed
# route (flow/eco.tcl, flow/eco_route.tcl), the hold trim and the functional ECO
proc destroy_wires {nets} {
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK wclk rclk}} {
      return 1
    }
  }
  return 0
}
proc find_named {block kind name} {
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {\\ {}} $name]]
  }
  return $found
}
proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![clock_net $net]}]
}
proc blocked_nets {block text} {
  set blocked {}
  foreach {- name} [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $text] {
    set found [find_named $block Inst $name]
    if {$found eq "NULL"} continue
    foreach iterm [$found getITerms] {
      if {[signal_net [$iterm getNet]]} {
        lappend blocked [$iterm getNet]
      }
    }
  }
  return $blocked
}
proc violation_nets {block report} {
  set nets {}
  set count 0
  if {![file exists $report]} {
    return [list 0 {}]
  }
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "*violation type:*" $line]} {
      incr count
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [find_named $block Net $name]
      if {[signal_net $net]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return [list $count [dict values $nets]]
}
# nets with a wire on one of the layers across any of the boxes of the cells, widened by the margin; the
# boxes are sorted into 2 um bins so that each segment is compared with the few boxes near it
proc nets_over {block insts margin layers} {
  set bin 2000
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend boxes $i,$j [list $x1 $y1 $x2 $y2]
      }
    }
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set on 0
    set previous ""
    set hit 0
    while {!$hit} {
      set opcode [$decoder next]
      if {$opcode == 12} break
      if {$opcode == 0} {
        set on [expr {[[$decoder getLayer] getName] in $layers}]
        set previous ""
        continue
      }
      if {!$on || $opcode ni {4 5}} continue
      lassign [$decoder getPoint] x y
      if {$previous eq ""} {
        set previous [list $x $y]
      }
      lassign $previous px py
      set previous [list $x $y]
      set sx1 [expr {min($x, $px)}]
      set sy1 [expr {min($y, $py)}]
      set sx2 [expr {max($x, $px)}]
      set sy2 [expr {max($y, $py)}]
      for {set i [expr {$sx1 / $bin}]} {$i <= $sx2 / $bin && !$hit} {incr i} {
        for {set j [expr {$sy1 / $bin}]} {$j <= $sy2 / $bin && !$hit} {incr j} {
          if {![dict exists $boxes $i,$j]} continue
          foreach box [dict get $boxes $i,$j] {
            lassign $box x1 y1 x2 y2
            if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} {
              set hit 1
              break
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}
# a wire's paths, points, vias and patches, read back in order; the patches' offsets are taken from the
# wire's own operands (opcode 14), since the decoder does not return them to Tcl
proc wire_items {wire} {
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 {
        set layer [$decoder getLayer]
        set rule ""
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend items [list path $layer $rule]
      }
      4 {lappend items [list point {*}[$decoder getPoint]]}
      5 {lappend items [list point {*}[$decoder getPoint_ext]]}
      7 {lappend items [list via [$decoder getTechVia]]}
      8 {
        set rects [lassign $rects rect]
        lappend items [list rect {*}$rect]
      }
      12 break
      default {error "eco: wire of [[$wire getNet] getName] holds opcode $opcode, which is not rewritten"}
    }
  }
  return $items
}
proc set_wire_type {wire type} {
  set length [$wire length]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item [wire_items $wire] {
    set args [lassign $item kind]
    switch $kind {
      path {
        lassign $args layer rule
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      point {$encoder addPoint {*}$args}
      via {$encoder addTechVia {*}$args}
      rect {$encoder addRect {*}$args}
    }
  }
  $encoder end
  if {[$wire length] != $length} {
    error "eco: wire of [[$wire getNet] getName] changed length from $length to [$wire length] when marked $type"
  }
}
# the wire type sits in the top three bits of a path's opcode, 2 for FIXED
proc fixed_wire {wire} {
  return [expr {$wire ne "NULL" && ([$wire getOpcode 0] >> 5) == 2}]
}
proc freeze_wires {block} {
  set frozen 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [fixed_wire $wire]} continue
    set_wire_type $wire FIXED
    incr frozen
  }
  return $frozen
}
proc thaw_wires {block} {
  set thawed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![fixed_wire $wire]} continue
    set_wire_type $wire ROUTED
    incr thawed
  }
  return $thawed
}
# signal nets of two or more pins that have no wires
proc unrouted_nets {block} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted $net
    }
  }
  return $unrouted
}
