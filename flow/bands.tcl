# Floorplan bands

# Share the grid with the procs below, since the flow sources hooks inside a proc
global dbu core row_height m4_pitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]

# Round a height up to rows that also fall on the M4 tracks
proc band_snap {y} {
  global core row_height m4_pitch
  set y [expr {[$core yMin] + int(ceil(($y - [$core yMin]) / double($row_height))) * $row_height}]
  while {$y % $m4_pitch != 0} {
    incr y $row_height
  }
  return $y
}

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

set ram_width [um 16.72]
set ram_height [um 21.6]
set halo [um 2]
set pin_channel [um 8]
set row_channel [um 20]

# Lay the macro band out from the south
set row0_lly [band_snap [expr {[$core yMin] + [um 40]}]]
set row1_lly [band_snap [expr {$row0_lly + $ram_height + 2 * $halo + $row_channel - [um 1.1]}]]
set channel_lly [expr {$row0_lly + $ram_height}]
set channel_ury $row1_lly
set band_ury [expr {$row1_lly + $ram_height}]
