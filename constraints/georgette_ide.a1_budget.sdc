# Georgette-IDE layout budget for stepping A1

# Time the stale flag as the A1 comparator's output
# In A1 a comparator of spare gates between the sequence registers drives the flag, which reaches
# the tag state enables in the same cycle. In A0 a stand-in register drives it, whose output comes
# far earlier, so the layout is given the comparator's arrival on that output: 300 ps after the
# clock at the sequence registers (clock-to-output and five gate levels at SS, cells side by side).
# The stand-in's own arrival still sets hold. Sign-off reads no part of this file.
set a1_stale_flag [get_pins -of_objects [get_cells u_rsp.u_stale_guard.stale_stand_in*] -filter "direction == output"]
set a1_sequence_clock [get_pins -of_objects [lindex [get_cells u_rsp.u_stale_guard.stored_hold*] 0] -filter "name == CLK"]
set_input_delay -clock clk_core -max -reference_pin $a1_sequence_clock 300 -add_delay $a1_stale_flag
