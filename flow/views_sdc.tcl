# Stand-alone constraints of one mode

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)

# Read both corners, the views' netlist and their wires
suppress_msg 1111 1140 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_verilog $views/$design.v
link_design $design
foreach corner {slow fast} {
  read_spef -corner $corner $views/${design}_$corner.spef
}
puts "Views SDC $mode: read the netlist and both corners' SPEF"

# Read the mode's constraints with the tree built
# Their port budgets count from the register clock pin nearest the mean arrival, which
# is measured on the wires read above, with both corners loaded.
set ::clock_tree_built 1
foreach file $::env(VIEW_MODE_SDC) {
  read_sdc $file
}

# Write them with every command resolved
write_sdc -no_timestamp -digits 4 $views/$design.$mode.sdc
puts "Views SDC $mode: wrote $design.$mode.sdc"

# Record the timing that the check of the written file compares with
set facts [open $::env(VIEW_FACTS) w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $facts "slack_${side}_$corner [format %.3f [sta::worst_slack -scene $corner -$side]]"
  }
}
foreach side {max min} {
  set constrained 0
  foreach pin [sta::endpoints] {
    if {abs([get_property $pin slack_$side]) < 1e20} {
      incr constrained
    }
  }
  puts $facts "endpoints_$side $constrained"
  # Skip ports held by case analysis: OpenSTA gives scan_en a finite slack when its input
  # delay comes ahead of the case analysis, as write_sdc orders them, though nothing is timed.
  foreach direction {input output} {
    set constrained 0
    foreach port [get_ports -filter "direction == $direction" *] {
      if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}
          && abs([get_property $port slack_$side]) < 1e20} {
        incr constrained
      }
    }
    puts $facts "${direction}s_$side $constrained"
  }
}
set constant 0
foreach port [get_ports *] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    incr constant
  }
}
puts $facts "constant_ports $constant"
close $facts
puts "Views SDC $mode: timing recorded in $::env(VIEW_FACTS)"
