# Standard-cell idle power against full load

set limit_pct 15.0
package require json
source [file join [file dirname [info script]] read_layout.tcl]
set runs [list full $::env(CHECK_FULL_ACTIVITY) idle $::env(CHECK_IDLE_ACTIVITY)]
set scope(full) $::env(CHECK_FULL_SCOPE)
set scope(idle) $::env(CHECK_IDLE_SCOPE)
foreach {run activity} $runs {
    if {![file exists $activity]} {
        puts "FAIL: no $run-load activity at $activity"
        exit 2
    }
}

# Report each run's power with its activity, from SAIF or VCD
# Macros and pads are taken out of the sum, so that only standard cells are compared. The idle
# activity is read last, so a pin that only the full run annotates would count against idle.
foreach {run activity} $runs {
    puts "Reading the $run-load activity from $activity under $scope($run)"
    if {[string match *.vcd $activity]} {
        read_vcd -scope $scope($run) $activity
    } else {
        read_saif -scope $scope($run) $activity
    }
    report_activity_annotation
    report_power
    set json_file [file rootname $activity].power.json
    report_power -format json -digits 6 > $json_file
    set channel [open $json_file]
    set report [json::json2dict [read $channel]]
    close $channel
    foreach group {Total Macro Pad} {
        if {![dict exists $report $group total]} {
            puts "FAIL: the power report of the $run run has no $group total"
            exit 2
        }
    }
    set total [dict get $report Total total]
    set macro [dict get $report Macro total]
    set cells($run) [expr {($total - $macro - [dict get $report Pad total]) * 1e3}]
    puts [format "  %s load: %.3f mW in all, %.3f mW in macros, %.3f mW in standard cells" $run \
        [expr {$total * 1e3}] [expr {$macro * 1e3}] $cells($run)]
}
if {$cells(full) <= 0} {
    puts "FAIL: the full-load run gives no standard-cell power"
    exit 2
}

# Compare with the limit
set ratio [expr {100.0 * $cells(idle) / $cells(full)}]
puts [format "FIGURE std_cell_power_full_mw %.3f" $cells(full)]
puts [format "FIGURE std_cell_power_idle_mw %.3f" $cells(idle)]
puts [format "FIGURE idle_power_pct %.2f" $ratio]
if {$ratio > $limit_pct} {
    puts [format "FAIL: idle standard-cell power is %.2f%% of full load, limit %.0f%%" $ratio $limit_pct]
    set failed 1
} else {
    puts [format "PASS: idle standard-cell power is %.2f%% of full load, limit %.0f%%" $ratio $limit_pct]
    set failed 0
}
if {$estimated} {
    puts "FAIL: the figures use placement estimates of an unrouted layout, so the limit is not judged"
    exit 1
}
exit $failed
