# Placement checks

set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set failures {}

# Check macro placement
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend failures "macro $name is off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is rotated ([$inst getOrient])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "Checked [llength $macros] macros"
check_placement -verbose

# Check supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      if {[incr open_supplies] <= 10} {
        lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[check_power_grid -net $net] != 1} {
    lappend failures "grid of $net is broken"
  }
}
puts "Checked supply pins: $open_supplies unconnected"

# Check endpoints
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set unconstrained [regexp -all -inline -line {^\s+(\S+)$} $report]
set unconstrained [lmap {line pin} $unconstrained {set pin}]
# Pass over the test enables, because the SDC leaves scan_en free in the flow on purpose.
set unconstrained [lsearch -all -inline -not -glob $unconstrained */SE]
foreach pin [lrange $unconstrained 0 9] {
  lappend failures "endpoint $pin is unconstrained"
}
puts "Checked endpoints: [llength $unconstrained] unconstrained"

# Check that every SDC query matches
set sdc_file $::env(RESULTS_DIR)/1_2_yosys.sdc
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::sdc_unmatched {}
foreach query $queries {
  rename ::$query ::sdc_check_$query
  # Try each pattern of a query alone, so that one dead pattern in a list is found too
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sdc_check_QUERY {*}$args]
    set patterns [lindex $args end]
    if {[llength $args] > 0 && ![string match -* $patterns] && "-of_objects" ni $args} {
      foreach pattern $patterns {
        if {[llength [::sdc_check_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]] == 0} {
          lappend ::sdc_unmatched "QUERY $pattern"
        }
      }
    } elseif {[llength $found] == 0} {
      lappend ::sdc_unmatched "QUERY [join $args]"
    }
    return $found
  }]
}
set sdc_status [catch {read_sdc $sdc_file} sdc_message]
foreach query $queries {
  rename ::$query {}
  rename ::sdc_check_$query ::$query
}
if {$sdc_status} {
  lappend failures "SDC does not read again: $sdc_message"
}
foreach query $::sdc_unmatched {
  lappend failures "SDC query matches nothing: $query"
}
puts "Checked SDC queries: [llength $::sdc_unmatched] unmatched"

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "placement checks failed ([llength $failures])"
}
puts "Placement checks passed"
