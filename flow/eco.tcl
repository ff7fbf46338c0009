# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE_DIR)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Read the routed layout
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_1_fill.odb
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $source_dir/1_2_yosys.sdc

# Extract the routed wires for both corners
# The ASAP7 rules hold a single model, so one extraction serves the slow and the fast corner.
define_process_corner -ext_model_index 0 X
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Report setup at slow and hold at fast against the margins
proc report_eco_slack {stage} {
  global setup_margin hold_margin
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set setup_below 0
  set hold_below 0
  foreach pin [sta::endpoints] {
    if {[get_property $pin slack_max] < $setup_margin} {
      incr setup_below
    }
    if {[get_property $pin slack_min] < $hold_margin} {
      incr hold_below
    }
  }
  puts [format "ECO %s: setup %+.1f ps at slow, hold %+.1f ps at fast" $stage $setup $hold]
  puts [format "ECO %s: %d endpoints below the setup margin of %s ps, %d below the hold margin of %s ps" \
    $stage $setup_below $setup_margin $hold_below $hold_margin]
  report_tns
  report_checks -path_delay min -corner fast -format end -group_path_count 5 -endpoint_path_count 1
  return [dict create setup $setup hold $hold setup_below $setup_below hold_below $hold_below]
}

extract_corners $::env(OBJECTS_DIR)/6_0_eco_before.spef
set before [report_eco_slack before]

# Pass the layout through when nothing is below the margins
if {[dict get $before setup_below] == 0 && [dict get $before hold_below] == 0} {
  puts "ECO: no endpoint below the margins, the routed layout passes through unchanged"
  file copy -force $source_dir/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $source_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Record each cell's master, place and connections
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL"} {
        lappend pins [[$pin getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# Take the fillers out and open an incremental route
remove_fillers
global_route -start_incremental
set original [cell_states $block]

# Repair what is below the margins
# The make include adds the router's own options that keep the repair to the failing
# endpoints and leave the other cells where they stand.
set repair_args [env_var_or_empty ECO_REPAIR_ARGS]
if {[dict get $before setup_below] > 0} {
  repair_timing -setup -setup_margin $setup_margin {*}$repair_args -verbose
}
if {[dict get $before hold_below] > 0} {
  repair_timing -hold -hold_margin $hold_margin {*}$repair_args {*}[env_var_or_empty ECO_HOLD_ARGS] -verbose
}

# Legalize the new and resized cells around the locked rest
set repaired [cell_states $block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [dict get $original $name] eq [dict get $repaired $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the changed cells
set final [cell_states $block]
set added 0
set resized 0
set moved 0
set reconnected 0
set removed 0
set changed {}
dict for {name state} $final {
  if {![dict exists $original $name]} {
    incr added
    lappend changed $name
  } elseif {$state ne [dict get $original $name]} {
    set old [dict get $original $name]
    if {[lindex $state 0] ne [lindex $old 0]} {
      incr resized
    } elseif {[lrange $state 1 2] ne [lrange $old 1 2]} {
      incr moved
    } else {
      incr reconnected
    }
    lappend changed $name
  }
}
dict for {name state} $original {
  if {![dict exists $final $name]} {
    incr removed
    lappend changed $name
  }
}

# Destroy the wires of every net on a changed cell
set nets {}
foreach name $changed {
  foreach states [list $original $final] {
    if {[dict exists $states $name]} {
      foreach {pin net} [lindex [dict get $states $name] 3] {
        dict set nets $net 1
      }
    }
  }
}
set rerouted 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $added cells added, $resized resized, $moved moved, $reconnected reconnected,\
  $removed removed; wires of $rerouted nets destroyed"

# Route the changed nets
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set report [open $drc_report]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
puts "ECO: $violations router violations, $antennas antenna violations"

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the repaired layout
extract_corners $::env(OBJECTS_DIR)/6_0_eco_after.spef
set after [report_eco_slack after]
puts [format "ECO summary: %d added, %d resized; setup %+.1f to %+.1f ps, hold %+.1f to %+.1f ps;\
  %d router and %d antenna violations" $added $resized [dict get $before setup] [dict get $after setup] \
  [dict get $before hold] [dict get $after hold] $violations $antennas]

# Write the repaired layout as the variant's routed layout
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

if {$violations + $antennas > 0 || [dict get $after setup_below] > 0 || [dict get $after hold_below] > 0} {
  error "ECO left $violations router and $antennas antenna violations, [dict get $after setup_below]\
    setup and [dict get $after hold_below] hold endpoints below the margins"
}
