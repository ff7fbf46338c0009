# Stepping A1: hold the clock nets' wires while the changed nets are routed
#
# The detailed router loads routed wires as movable: it shifts them to make way for new ones,
# and in one run it moved a leaf clock net by a jog for a comparator net. Routing those nets
# first did not prevent it. Supply wiring, in contrast, is never moved. So each clock net's
# wire is copied shape by shape into special wiring of the same net, the wire itself is
# detached and kept, and the net is marked special for the route. Afterwards the special
# wiring is removed and the kept wire attached again, unchanged.
# The router keeps only the LEF spacing to special wiring, so the copies of a net with a
# non-default rule, their vias' metal included, are widened by the rule's extra spacing on
# each side, on M2 and above, above the cell pins. A0 was routed with the rule, so the widened copies keep the LEF
# spacing to every wire already there.

# Extra spacing of a net's non-default rule on a layer, in database units
proc rule_extra_spacing {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$layer getRoutingLevel] < 2} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

# Copy a routed net's wire into special wiring, detach the wire, and mark the net special
proc hold_net_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [llength [$net getSWires]] > 0} {
    return ""
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set extra [rule_extra_spacing $net $layer]
        if {$extra > 0} {
          odb::dbSBox_create $swire $layer [expr {$via_x + [$box xMin] - $extra}] \
            [expr {$via_y + [$box yMin] - $extra}] [expr {$via_x + [$box xMax] + $extra}] \
            [expr {$via_y + [$box yMax] + $extra}] NONE
        }
      }
    } else {
      set layer [$shape getTechLayer]
      set extra [rule_extra_spacing $net $layer]
      odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
        [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
    }
    incr count
  }
  $wire detach
  $net setSpecial
  return [list $net $wire $swire $count]
}

# Hold the wires of the given nets; returns what release_net_wires needs
proc hold_net_wires {nets} {
  set held {}
  set shapes 0
  foreach net $nets {
    set entry [hold_net_wire $net]
    if {$entry ne ""} {
      lappend held $entry
      incr shapes [lindex $entry 3]
    }
  }
  puts "A1 hold: wires of [llength $held] nets held as $shapes fixed shapes"
  return $held
}

# Remove the special wiring, clear the mark and attach the kept wires again
proc release_net_wires {held} {
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    if {[$net getWire] ne $wire || [llength [$net getSWires]] != 0 || [$net isSpecial]} {
      error "A1 hold: the wire of [$net getName] was not restored"
    }
  }
  puts "A1 hold: wires of [llength $held] nets restored"
}
