# Macro placement

source [file join [file dirname [info script]] bands.tcl]

set rams [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"]
set pad_rams [lsearch -all -inline -regexp [lmap cell $rams {get_full_name $cell}] {^u_pad\.}]
set tag_rams [lsearch -all -inline -regexp [lmap cell $rams {get_full_name $cell}] {^u_tag\.u_tag_state_}]
if {[llength $pad_rams] != 20 || [llength $tag_rams] != 2} {
  error "expected 20 pad store and 2 tag state macros, found [llength $pad_rams] and [llength $tag_rams]"
}

# Lay five pairs east to west
# On a core too narrow for keep-outs between pairs, pairs stand back to back, where no pins are.
set pair_width [expr {2 * $ram_width + $pin_channel}]
set east_edge [expr {[$core xMax] - $halo}]
set pair_gap [expr {2 * $halo}]
if {5 * $pair_width + 4 * $pair_gap + 2 * $halo > [$core xMax] - [$core xMin]} {
  set pair_gap 0
}
set row_width [expr {5 * $pair_width + 4 * $pair_gap}]
set west_edge [expr {$east_edge - $row_width}]
if {$west_edge - $halo < [$core xMin]} {
  error "core is [expr {([$core xMax] - [$core xMin]) / double($dbu)}] um wide, the macro rows need [expr {($row_width + 2 * $halo) / double($dbu)}] um"
}
puts "Macro rows: [expr {$row_width / double($dbu)}] um wide, [expr {$pair_gap / double($dbu)}] um between pairs"
set pair_step [expr {$pair_width + $pair_gap}]

# Place the pad store by bank
foreach name $pad_rams {
  if {![regexp {u_bank_p([0-4])_([eo])_(lo|hi)} $name -> position parity half]} {
    error "cannot read bank position, parity and half from $name"
  }
  set y [expr {$parity eq "e" ? $row0_lly : $row1_lly}]
  set pair_x [expr {$west_edge + $position * $pair_step}]
  # Face the pin edges of each pair into its channel
  if {$half eq "lo"} {
    set x $pair_x
    set orient MY
  } else {
    set x [expr {$pair_x + $ram_width + $pin_channel}]
    set orient R0
  }
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  puts "place $name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient"
  place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation $orient -exact
}

# Place the tag state pair at the centre of the north band
set north_lly [expr {$band_ury + $halo}]
set tag_y [band_snap [expr {($north_lly + [$core yMax] - $ram_height) / 2 - $row_height}]]
set tag_x [expr {([$core xMin] + [$core xMax] - $pair_width) / 2}]
foreach name [lsort $tag_rams] orient {MY R0} offset [list 0 [expr {$ram_width + $pin_channel}]] {
  set x [expr {$tag_x + $offset}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  puts "place $name at [expr {$x / double($dbu)}] [expr {$tag_y / double($dbu)}] $orient"
  place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$tag_y / double($dbu)}]] -orientation $orient -exact
}
