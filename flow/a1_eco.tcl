# Stepping A1 metal ECO

source $::env(SCRIPTS_DIR)/load.tcl
set a0_dir $::env(A1_A0_DIR)

# Read the routed A0 layout
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $a0_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(A1_SDC)
puts "A1: layout $a0_dir/6_final.odb"

proc pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance in um between two cells
proc distance {first second} {
  lassign [centre $first] x0 y0
  lassign [centre $second] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
}

# Collect the spare cells by cluster
# A spare is free while every input is on its own tie net and its output is open.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> cluster index]} {
    dict lappend spares $cluster $inst
  }
}
proc spare_free {inst} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "CLK"
        && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
      return 0
    }
  }
  return 1
}
proc free_spares {cluster master} {
  set found {}
  foreach inst [dict get $::spares $cluster] {
    if {[[$inst getMaster] getName] eq "${master}_ASAP7_75t_R" && [spare_free $inst]} {
      lappend found [list [lindex [split [$inst getName] _] end] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
proc cluster_centre {cluster} {
  set xs [lmap inst [dict get $::spares $cluster] {lindex [centre $inst] 0}]
  set ys [lmap inst [dict get $::spares $cluster] {lindex [centre $inst] 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
# Find the nearest cluster, with a free spare of the master if one is named
proc nearest_cluster {x y {master ""}} {
  set best ""
  set best_distance Inf
  foreach cluster [dict keys $::spares] {
    if {$master ne "" && [llength [free_spares $cluster $master]] == 0} {
      continue
    }
    lassign [cluster_centre $cluster] cx cy
    set span [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$span < $best_distance} {
      set best $cluster
      set best_distance $span
    }
  }
  return $best
}

# Reconnect a pin and note both nets for routing
# Spares, tie cells and their nets are dont_touch, which odb enforces on every connection,
# so the flags are cleared for the change and set again after it.
set touched [dict create]
proc reconnect {pin net} {
  set inst [$pin getInst]
  set old [$pin getNet]
  set nets [lsearch -all -inline -not [list $old $net] NULL]
  set flags [lmap object [concat $inst $nets] {$object isDoNotTouch}]
  foreach object [concat $inst $nets] {
    $object setDoNotTouch 0
    if {$object in $nets} {
      dict set ::touched [$object getName] 1
    }
  }
  if {$old ne "NULL"} {
    $pin disconnect
  }
  if {$net ne "NULL"} {
    $pin connect $net
  }
  foreach object [concat $inst $nets] flag $flags {
    $object setDoNotTouch $flag
  }
}

proc take_spare {cluster master} {
  set free [free_spares $cluster $master]
  if {[llength $free] == 0} {
    error "A1: spare cluster $cluster has no free $master"
  }
  set inst [lindex $free 0]
  lappend ::spares_used $inst
  return $inst
}

# Wire a free spare gate to its inputs and output
# The output is an existing net or the name of a new one.
proc spare_gate {cluster master inputs output} {
  set inst [take_spare $cluster $master]
  set pins [lmap pin [$inst getITerms] {
    if {[$pin isInputSignal]} { set pin } else { continue }
  }]
  set pins [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins]
  if {[llength $pins] != [llength $inputs]} {
    error "A1: $master has [llength $pins] inputs, [llength $inputs] given"
  }
  if {[catch {$output getName}]} {
    set output [odb::dbNet_create $::block $output]
    dict set ::touched [$output getName] 1
  }
  foreach pin $pins net $inputs {
    reconnect $pin $net
  }
  reconnect [$inst findITerm Y] $output
  return $output
}

# Record each cell's master and place
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places]

# Set the routing layers as the flow does
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# Make the two changes
set spares_used {}
source [file join [file dirname [info script]] a1_stale_guard.tcl]
source [file join [file dirname [info script]] a1_prefetch.tcl]
source [file join [file dirname [info script]] a1_stale_order.tcl]
puts "A1: [llength $spares_used] spare cells used:\
  [join [lmap inst $spares_used {format "%s (%s)" [$inst getName] [string map {_ASAP7_75t_R {}} [[$inst getMaster] getName]]}] {, }]"

# Check that no cell was added, moved, resized or removed
set places_after [cell_places]
set changed 0
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    puts "A1: cell $name changed"
    incr changed
  }
}
incr changed [expr {[dict size $places_before] - [dict size $places_after]}]
if {$changed != 0} {
  error "A1: $changed cells added, moved, resized or removed"
}
puts "A1: [dict size $places_after] cells, none added, moved, resized or removed"

# Measure the routing room of A0 round the clusters
set room_clusters [lsort -unique [concat $root_cluster \
  [lmap inst $spares_used {lindex [split [$inst getName] _] 1}]]]
source [file join [file dirname [info script]] a1_room.tcl]

# Destroy the wires of the touched nets
proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set destroyed [destroy_wires [dict keys $touched]]
puts "A1: [dict size $touched] nets touched, wires of $destroyed destroyed"

# Route the touched nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/a1_congestion.rpt
set drc_report $::env(REPORTS_DIR)/a1_drc.rpt

# Hold the clock nets where they are
# The router moves routed wires to make way for new ones; the clock nets' wires are held as
# fixed shapes for the route and restored after it (a1_hold_clocks.tcl).
source [file join [file dirname [info script]] a1_hold_clocks.tcl]
set clock_nets [lmap net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { set net } else { continue }
}]
puts "A1: [llength $clock_nets] clock nets"
set held [hold_net_wires $clock_nets]

# The router can stop with DRT-1231, a pin without access, on a net that was not touched.
# The wires of the nets that the message names are then destroyed too and the route is run
# again, up to three times.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    break
  }
  set named [lsort -unique [lmap word [regexp -all -inline {[^\s'\"/(),]+} $message] {
    if {[$block findNet $word] ne "NULL"} { set word } else { continue }
  }]]
  if {$attempt == 3 || ![string match *DRT-1231* $message] || [llength $named] == 0} {
    error "A1: detailed route failed: $message"
  }
  puts "A1: detailed route stopped on [join $named {, }], their wires are destroyed and routed again"
  destroy_wires $named
}
release_net_wires $held

# Count the violations again with the clock wires back in place
drt::check_drc -output_file $drc_report
set report [open $drc_report]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/a1_antennas.log]
puts "A1: $violations router violations, $antennas antenna violations"

# Report the routed length of the new nets
set logic_nets [lmap name [lsort [dict keys $touched]] {
  if {[string match spare_*_low_* $name]} { continue } else { set name }
}]
foreach name $logic_nets {
  set wire [[$block findNet $name] getWire]
  set length($name) [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  puts [format "A1 wire: %-48s %7.1f um" $name $length($name)]
}
proc total_length {names} {
  set sum 0
  set longest 0
  foreach name $names {
    set sum [expr {$sum + $::length($name)}]
    set longest [expr {max($longest, $::length($name))}]
  }
  return [format "%.1f um in %d nets, longest %.1f um" $sum [llength $names] $longest]
}
set stored_nets [lsort -unique [lmap key [array names hold_net stored,*] {$hold_net($key) getName}]]
set received_nets [lsort -unique [lmap key [array names hold_net received,*] {$hold_net($key) getName}]]
set buffered_nets [lsort -unique [lmap key [array names compare_input stored,*] {
  if {$compare_input($key) ne $hold_net($key)} { $compare_input($key) getName } else { continue }
}]]
set order_nets [lmap name $logic_nets {
  if {([string match *.a1_* $name] && ![string match u_rsp.u_stale_guard.* $name])
      || [regexp {u_check_queue\.(stale_waiting|stale_match|left_unchecked)} $name]} { set name } else { continue }
}]
set compare_nets [lmap name $logic_nets {
  if {[string match u_rsp.u_stale_guard.a1_* $name]} { set name } else { continue }
}]
set other_nets [lmap name $logic_nets {
  if {$name in [concat $stored_nets $received_nets $buffered_nets $order_nets $compare_nets [$stale_net getName] [$prefetch_net getName]]} {
    continue
  } else {
    set name
  }
}]
puts "A1 wire: stored_hold outputs [total_length $stored_nets]"
puts "A1 wire: stored_hold buffers [total_length $buffered_nets]"
puts "A1 wire: received_hold outputs [total_length $received_nets]"
puts "A1 wire: comparator [total_length $compare_nets]"
puts "A1 wire: stale flag [total_length [list [$stale_net getName]]]"
puts "A1 wire: prefetch input [total_length [list [$prefetch_net getName]]]"
puts "A1 wire: stale order [total_length $order_nets]"
puts "A1 wire: A0 nets with new loads [total_length $other_nets]"

# Extract the routed wires for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/a1.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/a1.spef
}

# Time the new paths at both corners
proc path_slack {corner delay args} {
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Split the stale loads into the flops and the AND2
# STA's names drop the backslashes that odb keeps in bus indices.
set stale_classes [dict create]
foreach pin $stale_loads {
  dict set stale_classes [string map {\\ {}} [pin_name $pin]] [expr {[[[$pin getInst] getMaster] isSequential] ? "flop" : "gate"}]
}
set flop_pins {}
set gate_pins {}
foreach pin [get_pins -of_objects [get_nets [$stale_net getName]]] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {![dict exists $stale_classes $name]} {
    continue
  }
  if {[dict get $stale_classes $name] eq "flop"} {
    lappend flop_pins $pin
  } else {
    lappend gate_pins $pin
  }
}
if {[llength $flop_pins] + [llength $gate_pins] != [llength $stale_loads]} {
  error "A1: found [llength $flop_pins] flop and [llength $gate_pins] gate pins for [llength $stale_loads] stale loads"
}
set prefetch_output [get_pins -of_objects [get_nets [$gate_output getName]] -filter "direction == output"]
proc driver_output {net} {
  return [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
}
set left_input [get_pins [string map {\\ {}} [$left_register getName]]/D]
set path_groups [list \
  "sequence registers to stale flops" [list -to $flop_pins] \
  "sequence registers through the AND2" [list -through $gate_pins] \
  "fifo_nonempty to the root gate enable" [list -through $prefetch_output] \
  "stale window to the first beat select" [list -through [driver_output $first_selected]] \
  "head verdict" [list -through [driver_output $verdict]] \
  "left-unchecked register input" [list -to $left_input] \
  "left-unchecked register to the credit hold" [list -through [driver_output $credit_held]] \
  "stale flag inputs" [list -to [lmap slot {0 1 2 3} {get_pins [$flop($slot) getName]/D}]] \
  "tag match inputs" [list -to [lmap slot {0 1 2 3} {get_pins [$match_flop($slot) getName]/D}]]]
set misses 0
foreach {label selection} $path_groups {
  set figures {}
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set slack [path_slack $corner $delay {*}$selection]
      if {$slack eq ""} {
        lappend figures "$check unconstrained at $corner"
        incr misses
      } else {
        lappend figures [format "%s %+.1f ps at %s" $check $slack $corner]
        if {$slack < 0} {
          incr misses
        }
      }
    }
  }
  puts "A1 slack: $label: [join $figures {, }]"
}
set late_ends [find_timing_paths -path_delay max -corner slow -through $gate_pins -slack_max 0 \
  -group_path_count 10000 -endpoint_path_count 1]
puts "A1 slack: [llength $late_ends] endpoints behind the AND2 miss setup at slow"
foreach {label selection} $path_groups {
  report_checks -path_delay max -corner slow -format full_clock_expanded {*}$selection
  report_checks -path_delay min -corner fast -format full_clock_expanded {*}$selection
}
puts [format "A1 slack: whole layout setup %+.1f ps at slow, hold %+.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Write the A1 layout as the variant's routed layout
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

if {$violations + $antennas > 0 || $misses > 0} {
  error "A1: the router left $violations violations and $antennas antenna violations,\
    and $misses checks of the new paths miss or are unconstrained"
}
