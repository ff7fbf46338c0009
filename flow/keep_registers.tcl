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

# Keep the stepping A1 hooks whole
# A1 rewires the prefetch tie's output and the stale flag in metal, so each must stay one net
# from one driver. Tie fanout repair would otherwise replace the tie with copies under new names,
# and buffering would split the flag. The stand-in register that drives the flag stays free,
# because the tree builder stops on a dont_touch flop.
set a1_tie [get_cells u_pad.u_prefetch_tie.*]
set a1_stand_in [get_cells u_rsp.u_stale_guard.stale_stand_in*]
if {[llength $a1_tie] != 1 || [llength $a1_stand_in] != 1} {
  error "expected the stepping A1 prefetch tie and stale stand-in register, found [llength $a1_tie] and [llength $a1_stand_in]"
}
set a1_nets [get_nets -of_objects [get_pins -of_objects [concat $a1_tie $a1_stand_in] -filter "direction == output"]]
if {[llength $a1_nets] != 2} {
  error "expected one output net on each stepping A1 hook, found [llength $a1_nets]"
}
set_dont_touch $a1_tie
set_dont_touch $a1_nets
puts "Kept the prefetch tie and the nets [join [lmap net $a1_nets {get_full_name $net}] {, }] for stepping A1"
