# Register keep

# Hold every register through dead-logic removal
# Synthesis keeps some registers with no reader on purpose (the stale guard's sequences for the metal change),
# and the floorplan step would remove them. The scan swap clears the mark.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Kept $kept registers through dead-logic removal"

# Keep the stepping A1 tie cells whole
# A1 rewires the outputs of these two ties in metal, so each must stay one cell on its own net.
# Tie fanout repair would otherwise replace them with copies under new names.
set a1_ties [get_cells {u_rsp.u_stale_guard.u_stale_tie.* u_pad.u_prefetch_tie.*}]
if {[llength $a1_ties] != 2} {
  error "expected the 2 stepping A1 tie cells, found [llength $a1_ties]"
}
set a1_tie_nets [get_nets -of_objects [get_pins -of_objects $a1_ties -filter "direction == output"]]
set_dont_touch $a1_ties
set_dont_touch $a1_tie_nets
puts "Kept [llength $a1_ties] tie cells and [llength $a1_tie_nets] tie nets for stepping A1"
