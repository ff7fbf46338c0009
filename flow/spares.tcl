# Spare cell clusters

source [file join [file dirname [info script]] bands.tcl]
set db [ord::get_db]
set reach [um 36]
set sample_step [um 2]

# Size the spares from the cell area
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
# The target is 3% of the final cell area in spare gates and flops. The clock tree and
# repair add about a quarter to the area after this point (12,812 to 15,769 um2 in the
# first whole sign-off run), so the budget is sized on 1.3 times the area here.
set spare_budget [expr {0.03 * 1.3 * $cell_area}]

proc master_area {master} {
  return [expr {[$master getWidth] * double([$master getHeight])}]
}

# Collect the macro keep-outs
global keepouts
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc in_keepout {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Anchor a cluster beside the stale flag's loads
# In A1 a comparator of spare gates between the two sequence registers drives the stale flag,
# which reaches the tag state enables in the same cycle. In A0 the registers' outputs are unread,
# so the placer leaves them where their inputs pull them (over 100 um from the flag's loads in the
# first layout, which missed setup by 110 ps in A1). They are gathered beside the loads here,
# and the cluster stands between them.
set stand_in [$block findInst [get_full_name [lindex [get_cells u_rsp.u_stale_guard.stale_stand_in*] 0]]]
set stale_x 0
set stale_y 0
set stale_loads 0
foreach pin [[[$stand_in findITerm QN] getNet] getITerms] {
  if {[$pin isInputSignal]} {
    lassign [[$pin getInst] getLocation] x y
    incr stale_x $x
    incr stale_y $y
    incr stale_loads
  }
}
if {$stale_loads == 0} {
  error "the stale flag has no loads"
}
set stale_x [expr {$stale_x / $stale_loads}]
set stale_y [expr {$stale_y / $stale_loads}]
set clusters [list [list $stale_x $stale_y]]

# Gather the sequence registers above the cluster, eight to a row
set hold_regs {}
foreach cell [lsort -dictionary [lmap cell [get_cells u_rsp.u_stale_guard.*_hold*] {get_full_name $cell}]] {
  set inst [$block findInst $cell]
  if {[string match *DF* [[$inst getMaster] getName]]} {
    lappend hold_regs $inst
  }
}
if {[llength $hold_regs] != 32} {
  error "expected 32 sequence register bits in the stale guard, found [llength $hold_regs]"
}
set hold_width [[[lindex $hold_regs 0] getMaster] getWidth]
set hold_x0 [expr {$stale_x - 4 * $hold_width}]
set hold_y0 [expr {$stale_y + [um 5]}]
set index 0
foreach inst $hold_regs {
  $inst setLocation [expr {$hold_x0 + ($index % 8) * $hold_width}] [expr {$hold_y0 + ($index / 8) * $row_height}]
  $inst setPlacementStatus PLACED
  incr index
}
puts [format "Stale guard: 32 sequence registers and a spare cluster at %.1f %.1f um, beside %d loads" \
  [expr {$stale_x / double($dbu)}] [expr {$stale_y / double($dbu)}] $stale_loads]

# Anchor a cluster beside the pad store root gate
set clock_net [[$block findBTerm clk_core] getNet]
set root_gate ""
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_pad.* [$inst getName]]} {
    set root_gate $inst
  }
}
if {$root_gate eq ""} {
  error "no clock gate of the pad store hangs on clk_core"
}
lassign [$root_gate getLocation] gate_x gate_y
lappend clusters [list [expr {$gate_x + [um 3]}] $gate_y]
puts "Spares beside [$root_gate getName] and the stale flag's loads"

# Add clusters along the bands
set band_centres [list [expr {([$core yMin] + $row0_lly - $halo) / 2}] [expr {($channel_lly + $channel_ury) / 2}] \
  [expr {($band_ury + $halo + [$core yMax]) / 2}]]
set core_width [expr {[$core xMax] - [$core xMin]}]
set columns [expr {int(ceil($core_width / (1.6 * $reach)))}]
foreach y $band_centres {
  for {set column 0} {$column < $columns} {incr column} {
    lappend clusters [list [expr {[$core xMin] + ($column + 0.5) * $core_width / $columns}] $y]
  }
}

# Fill gaps in the reach
while 1 {
  set worst 0
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $sample_step} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $sample_step} {
      set nearest Inf
      foreach cluster $clusters {
        lassign $cluster cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  if {$worst <= $reach} {
    break
  }
  lassign $worst_point x y
  while {[in_keepout $x $y]} {
    set y [expr {$y - $row_height}]
  }
  lappend clusters [list $x $y]
}
puts "Spares: [llength $clusters] clusters, every point within [format %.1f [expr {$worst / double($dbu)}]] um of one"

# Fill each cluster to its share
set spare_masters {SDFHx1 NAND2x1 NOR2x1 XNOR2x1 INVx1 AOI22x1 OAI22x1 NAND2x1 NOR2x1 XOR2x1 BUFx2 AND2x2 OR2x2
  NAND3x1 NOR3x1 AO21x1 OA21x2 INVx2 AOI21x1 OAI21x1}
set vt_suffix _ASAP7_75t_R
set share [expr {$spare_budget / [llength $clusters]}]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_area 0
set spare_count 0
set cluster_index 0
foreach cluster $clusters {
  lassign $cluster cx cy
  set prefix spare_${cluster_index}
  set cells {}

  # Gate the spare flops off
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1$vt_suffix] ${prefix}_tie_gate]
  set tie_net [odb::dbNet_create $block ${prefix}_low_gate]
  [$tie findITerm L] connect $tie_net
  set gate [odb::dbInst_create $block [$db findMaster ICGx1$vt_suffix] ${prefix}_clock_gate]
  set gated_clock [odb::dbNet_create $block ${prefix}_clock]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm ENA] connect $tie_net
  [$gate findITerm SE] connect $scan_enable
  [$gate findITerm GCLK] connect $gated_clock
  foreach inst [list $tie $gate] {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  lappend cells $tie $gate
  set area 0

  set index 0
  while {$area < $share} {
    set master [$db findMaster [lindex $spare_masters [expr {$index % [llength $spare_masters]}]]$vt_suffix]
    set cell [odb::dbInst_create $block $master ${prefix}_$index]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1$vt_suffix] ${prefix}_tie_$index]
    set tie_net [odb::dbNet_create $block ${prefix}_low_$index]
    [$tie findITerm L] connect $tie_net
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "CLK"} {
        $pin connect $tie_net
      }
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    # Leave spare flops free, because the tree builder stops on a dont_touch flop
    if {[string match SDF* [$master getName]]} {
      [$cell findITerm CLK] connect $gated_clock
    } else {
      $cell setDoNotTouch 1
    }
    lappend cells $cell $tie
    set area [expr {$area + [master_area $master]}]
    incr index
  }

  # Pack the cluster round its centre
  set side [expr {int(sqrt(1.5 * $area)) + $row_height}]
  set x [expr {int($cx - $side / 2)}]
  set y [expr {int($cy - $side / 2)}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {$x > $cx + $side / 2} {
      set x [expr {int($cx - $side / 2)}]
      set y [expr {$y + $row_height}]
    }
  }
  set spare_area [expr {$spare_area + $area}]
  incr spare_count [llength $cells]
  incr cluster_index
}
global_connect
puts "Spares: $spare_count cells, [format %.1f [expr {$spare_area / double($dbu * $dbu)}]] um2,\
  [format %.2f [expr {100 * $spare_area / $cell_area}]]% of the cell area"
