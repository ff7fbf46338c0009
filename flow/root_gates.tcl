# Root clock gates

set block [ord::get_db_block]
set die [$block getDieArea]

set root_gates [get_cells {u_pad.u_root_gate.* u_req.u_root_gate.* u_rsp.u_root_gate.* u_tag.u_root_gate.* u_cfg.u_root_gate.*}]
if {[llength $root_gates] != 5} {
  error "expected the 5 root clock gates, found [llength $root_gates]"
}

# Find the row at the die centre
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set centre_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $centre_y && $centre_y < [$box yMax] && [$box xMin] <= $centre_x && $centre_x < [$box xMax]} {
    set centre_row $row
  }
}
if {$centre_row eq ""} {
  error "no row at the die centre"
}
set row_box [$centre_row getBBox]
set site_width [[$centre_row getSite] getWidth]

# Collect the fixed cells of that row
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_span {x width fixed} {
  foreach span $fixed {
    lassign $span from to
    if {$x < $to && $from < $x + $width} {
      return 0
    }
  }
  return 1
}

# Stand the gates side by side at the centre
# They are fixed before global placement, so that the placer draws each unit's enable logic and
# spare cluster toward the gate, and the clock trunk from the east pin ends where they stand.
set gates [lmap gate $root_gates {$block findInst [get_full_name $gate]}]
set total_width 0
foreach inst $gates {
  incr total_width [[$inst getMaster] getWidth]
}
set x [expr {[$row_box xMin] + (($centre_x - $total_width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
while {![free_span $x $total_width $fixed]} {
  incr x $site_width
}
foreach inst $gates {
  $inst setOrient [$centre_row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  puts [format "Root gate %s at %.3f %.3f" [$inst getName] [expr {$x / double([$block getDbUnitsPerMicron])}] \
    [expr {[$row_box yMin] / double([$block getDbUnitsPerMicron])}]]
  incr x [[$inst getMaster] getWidth]
}
