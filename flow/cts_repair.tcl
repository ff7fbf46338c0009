# Timing repair after the clock tree

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement

# Report the tree at each corner
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the repaired tree and slack
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
