# Pin placement

source [file join [file dirname [info script]] bands.tcl]

proc port_names {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return $names
}

# Place the interfaces on their edges
set_io_pin_constraint -pin_names [port_names fab_*] -region top:*
set_io_pin_constraint -pin_names [port_names link_*] -region bottom:*
set_io_pin_constraint -pin_names [port_names ks_*] -region left:*

# Keep east pins off the macro rows
set south_top [expr {($row0_lly - $halo) / double($dbu)}]
set channel_bottom [expr {($channel_lly + $halo) / double($dbu)}]
set channel_top [expr {($channel_ury - $halo) / double($dbu)}]
set north_bottom [expr {($band_ury + $halo) / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set_io_pin_constraint -pin_names [port_names scan_in*] -region right:0-$south_top
set_io_pin_constraint -pin_names [port_names scan_out*] -region right:$north_bottom-$die_top
set_io_pin_constraint -pin_names [port_names {scan_en rst_* clk_ks}] -region right:$channel_bottom-$channel_top

# Put the core clock at the middle of the east edge
set clock_y [expr {(([$die yMax] + [$die yMin]) / 2 / $m4_pitch) * $m4_pitch + [um 0.012]}]
place_pin -pin_name clk_core -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] [expr {$clock_y / double($dbu)}]] \
  -pin_size {0.192 0.024} -force_to_die_boundary
