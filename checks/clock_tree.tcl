# Clock insertion delay and skew of clk_core

set insertion_limit 350
set skew_limit 80
source [file join [file dirname [info script]] read_layout.tcl]

# Time the clock without on-chip variation
# The figures are the nominal tree at SS, so the constraints' derates are taken off.
unset_timing_derate
set clock [get_clocks clk_core]
if {[llength $clock] != 1} {
    puts "FAIL: the constraints define no clk_core"
    exit 2
}

# Collect the sinks by class
puts "Collecting the clk_core flops and macro clock pins"
set sinks(flop) {}
set sinks(macro) {}
set sinks(other) {}
set skipped 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match spare_* [get_full_name $cell]]} {
        incr skipped
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        lappend sinks(flop) $pin
    } elseif {[string match fakeram* $master]} {
        lappend sinks(macro) $pin
    } elseif {![string match ICG* $master]} {
        lappend sinks(other) $pin
    }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] -filter "name == clk"] {
    if {[lsearch -exact $sinks(macro) $pin] < 0} {
        lappend sinks(macro) $pin
    }
}
puts "  [llength $sinks(flop)] flops, [llength $sinks(macro)] macros, [llength $sinks(other)] other registers,\
    $skipped spare flops left out"
if {[llength $sinks(flop)] == 0 || [llength $sinks(macro)] == 0} {
    puts "FAIL: no clk_core flops or macros found"
    exit 2
}

# Read the latest rising arrival at each sink
puts "Timing the clock pins"
set all_arrivals {}
foreach class {flop macro other} {
    set arrivals {}
    set unclocked 0
    foreach pin $sinks($class) {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            incr unclocked
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {$unclocked > 0} {
        puts "FAIL: $unclocked $class clock pins get no clk_core edge"
        exit 2
    }
    if {[llength $arrivals] == 0} {
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set spread($class) [expr {$latest - $earliest}]
    set latest_of($class) $latest
    puts [format "  %-6s %6d pins  earliest %7.1f ps  latest %7.1f ps  spread %6.1f ps" $class \
        [llength $arrivals] $earliest $latest $spread($class)]
    puts "         earliest $earliest_pin, latest $latest_pin"
    lappend all_arrivals {*}$arrivals
}
set all_arrivals [lsort -real -index 0 $all_arrivals]
set insertion [lindex $all_arrivals end 0]
set skew [expr {$insertion - [lindex $all_arrivals 0 0]}]

# Compare with the limits
puts [format "FIGURE clk_core_insertion_ps %.1f" $insertion]
puts [format "FIGURE clk_core_skew_ps %.1f" $skew]
foreach class {flop macro} {
    puts [format "FIGURE clk_core_%s_insertion_ps %.1f" $class $latest_of($class)]
    puts [format "FIGURE clk_core_%s_skew_ps %.1f" $class $spread($class)]
}
set failed 0
foreach {name value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
    if {$value > $limit} {
        puts [format "FAIL: clk_core %s %.1f ps, limit %d ps" $name $value $limit]
        set failed 1
    } else {
        puts [format "PASS: clk_core %s %.1f ps, limit %d ps" $name $value $limit]
    }
}
if {$estimated} {
    puts "FAIL: the figures are placement estimates of an unrouted layout, so the limits are not judged"
    exit 1
}
exit $failed
