# Hand-off views of the final layout

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# Read one corner's libraries and the final layout
# Each corner gets a session of its own, so that no figure of the other corner can
# enter its model.
source_env_var_if_exists PLATFORM_TCL
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints with the tree built, without port drivers
# The top gives each port its own driver, so the model starts at the port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Write the timing model
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "Views $corner: wrote ${design}_$corner.lib and ${design}_$corner.spef"

# Write the abstract and the netlists once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  write_verilog -include_pwr_gnd $views/$design.pg.v
  puts "Views: wrote $design.lef, $design.v and $design.pg.v"
}
