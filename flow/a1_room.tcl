# Routing room round the spare clusters

set room_margin [expr {10 * $dbu}]
set room_layers {M2 M3 M4}
set grid [$block getGCellGrid]
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]

# Frame each cluster in whole gcells
set room_windows [dict create]
foreach cluster $room_clusters {
  set boxes [lmap inst [dict get $spares $cluster] {$inst getBBox}]
  set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $room_margin) / $gcell}]
  set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $room_margin) / $gcell}]
  set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $room_margin) / $gcell}]
  set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $room_margin) / $gcell}]
  dict set room_windows $cluster [list $x0 $y0 $x1 $y1]
}

# Add up the signal and clock wire in each gcell
# Only the preferred direction counts, and the supply rails are special wires, left out here.
array unset room_use
array set room_total {M2 0 M3 0 M4 0}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $room_layers} {
      continue
    }
    set horizontal [expr {[[$shape getTechLayer] getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
      set low [$shape xMin]
      set high [$shape xMax]
      set across [expr {([$shape yMin] + [$shape yMax]) / 2 / $gcell}]
    } else {
      set low [$shape yMin]
      set high [$shape yMax]
      set across [expr {([$shape xMin] + [$shape xMax]) / 2 / $gcell}]
    }
    set room_total($layer) [expr {$room_total($layer) + $high - $low}]
    for {set cell [expr {$low / $gcell}]} {$cell * $gcell < $high} {incr cell} {
      set span [expr {min($high, ($cell + 1) * $gcell) - max($low, $cell * $gcell)}]
      set key [expr {$horizontal ? "$layer,$cell,$across" : "$layer,$across,$cell"}]
      if {[info exists room_use($key)]} {
        set room_use($key) [expr {$room_use($key) + $span}]
      } else {
        set room_use($key) $span
      }
    }
  }
}

# Report the share of tracks in use
set die [$block getDieArea]
set die_gcells [expr {double([$die dx]) * [$die dy] / $gcell / $gcell}]
foreach layer $room_layers {
  set tracks [expr {double($gcell) / [[[$block getTech] findLayer $layer] getPitch]}]
  set room_capacity($layer) [expr {$tracks * $gcell}]
  puts [format "A1 room: %s whole die %.0f%% of the tracks in use" $layer \
    [expr {100 * $room_total($layer) / ($room_capacity($layer) * $die_gcells)}]]
}
dict for {cluster window} $room_windows {
  lassign $window x0 y0 x1 y1
  foreach layer $room_layers {
    set sum 0
    set peak 0
    set full 0
    set count 0
    for {set x $x0} {$x <= $x1} {incr x} {
      for {set y $y0} {$y <= $y1} {incr y} {
        set use [expr {[info exists room_use($layer,$x,$y)] ? $room_use($layer,$x,$y) / $room_capacity($layer) : 0}]
        set sum [expr {$sum + $use}]
        set peak [expr {max($peak, $use)}]
        if {$use >= 0.9} {
          incr full
        }
        incr count
      }
    }
    puts [format "A1 room: cluster %s, %d gcells from (%.1f, %.1f) to (%.1f, %.1f) um, %s %.0f%% in use,\
      fullest gcell %.0f%%, %d gcells at 90%% or more" $cluster $count [expr {$x0 * $gcell / double($dbu)}] \
      [expr {$y0 * $gcell / double($dbu)}] [expr {($x1 + 1) * $gcell / double($dbu)}] \
      [expr {($y1 + 1) * $gcell / double($dbu)}] $layer [expr {100 * $sum / $count}] [expr {100 * $peak}] $full]
  }
}
