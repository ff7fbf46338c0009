# Clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Swap the root clock gates to SLVT
# They stand at the top of every gated branch, so their delay is in most insertion delays. The
# leaf gates stay RVT: in SLVT their leakage and clock-pin power were a fifth of the idle power.
set swapped 0
foreach gate [get_cells {u_pad.u_root_gate.* u_req.u_root_gate.* u_rsp.u_root_gate.* u_tag.u_root_gate.* u_cfg.u_root_gate.*}] {
  set inst [$block findInst [get_full_name $gate]]
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} $master -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "Swapped $swapped root clock gates to SLVT"

# Check the root gates
set root_gates [get_cells {u_pad.u_root_gate.* u_req.u_root_gate.* u_rsp.u_root_gate.* u_tag.u_root_gate.* u_cfg.u_root_gate.*}]
if {[llength $root_gates] != 5} {
  error "expected the 5 root clock gates, found [llength $root_gates]"
}
foreach gate $root_gates {
  lassign [[$block findInst [get_full_name $gate]] getLocation] x y
  puts [format "Root gate %s at %.2f %.2f" [get_full_name $gate] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Buffer clk_core at its pin and at the die centre
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {[$port_box xMin] / double($dbu) - 3.0}]
set pin_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set pin_buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net clk_core \
  -location [list $pin_x $pin_y] -buffer_name clk_core_pin -net_name clk_core_tree]
set trunk [get_nets -of_objects [get_pins -of_objects $pin_buffer -filter "direction == output"]]
set centre_buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_full_name $trunk] \
  -location [list $centre_x $centre_y] -buffer_name clk_core_centre -net_name clk_core_trunk]
set trunk [get_nets -of_objects [get_pins -of_objects $centre_buffer -filter "direction == input"]]
set clock_trunk [get_full_name $trunk]
detailed_placement

# Route the trunk wide and keep it whole
# ASAP7's width tables allow no double width: after the least width, M6 and M7 take 0.16 um,
# and wires that wide need 0.072 um to their neighbours.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
assign_ndr -ndr clock_trunk -net $clock_trunk
set_dont_touch [list $pin_buffer $centre_buffer]
set_dont_touch $trunk
puts "Clock trunk $clock_trunk from [get_full_name $pin_buffer] to [get_full_name $centre_buffer]"
