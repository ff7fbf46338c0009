# Georgette-IDE synthesis

lassign $argv top out_dir sdc threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir $out_dir/reports
puts "synth: $top from [llength $rtl_files] files into $out_dir"

# Libraries, slow corner
# SYNTH_LIBS lists RVT first, so that it sets the units, and the macro last.
read_liberty {*}$::env(SYNTH_LIBS)

# Barred cells
# The platform bars the thin and fractional cells, scan flops and clock gates. Only
# ICGx1_ASAP7_75t_R is freed, as the gate to infer. DFFHQx4 has no scan twin, and
# sequential cells stay RVT.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L
    DFFHQx4* DFFLQx4* DFFASRHQNx1*
    DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L
}

# Design
read_rtl -top $top {*}$rtl_files
set_thread_count $threads

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leaf clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated gates and ties
foreach kept_cell {ICGx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R} {
    set instances [get_cells -hierarchical -filter "ref_name == $kept_cell"]
    puts "synth: [llength $instances] instances of $kept_cell kept"
    if {[llength $instances]} {
        set_dont_touch $instances
    }
}

# Build
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_hints $out_dir/stages

# Reports
report_results > $out_dir/reports/results.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_checks -path_count 5 -digits 1 > $out_dir/reports/paths.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_check_types > $out_dir/reports/design_rules.txt
report_self_check > $out_dir/reports/self_check.txt
write_register_record -flat $out_dir/reports/registers.tsv

# Netlist
set raw_netlist $out_dir/$top.gates.v
write_netlist -flat $raw_netlist

# Connect the inferred gates' test enable
# The inferred ICGs come with SE tied low, so shift mode could not hold them open.
# Each SE that is not already on scan_en is moved onto it, and a tie cell left with
# no load is dropped.
set source [open $raw_netlist r]
set lines [split [read $source] "\n"]
close $source

set in_gate 0
set moved_nets {}
set rewired {}
foreach line $lines {
    if {[regexp {^\s*ICGx1_ASAP7_75t_R\s} $line]} {
        set in_gate 1
    } elseif {$in_gate && [regexp {^(\s*)\.SE\(([^)]*)\)(.*)$} $line -> indent net tail]} {
        set net [string trim $net]
        if {$net ne "scan_en"} {
            dict incr moved_nets $net
            set line "${indent}.SE(scan_en)$tail"
        }
    }
    if {[regexp {\);\s*$} $line]} {
        set in_gate 0
    }
    lappend rewired $line
}

# Drop the ties that no longer drive anything
set text [join $rewired "\n"]
set unused {}
dict for {net count} $moved_nets {
    set escaped [string map {\\ \\\\ . \\. $ \\$ [ \\[ ] \\] ( \\( ) \\)} $net]
    if {[regexp -all "\\(\\s*${escaped}\\s*\\)" $text] == 1} {
        lappend unused $net
    }
}

set kept_lines {}
set dropped 0
set count [llength $rewired]
for {set index 0} {$index < $count} {incr index} {
    set line [lindex $rewired $index]
    if {[regexp {^\s*wire\s+(\S+)\s*;} $line -> net] && $net in $unused} {
        continue
    }
    if {[regexp {^\s*TIELOx1_ASAP7_75t_\S+\s} $line]
            && [regexp {^\s*\.L\((\S+)\s*\)\s*$} [lindex $rewired [expr {$index + 1}]] -> net]
            && $net in $unused} {
        incr index 2
        incr dropped
        continue
    }
    lappend kept_lines $line
}
set text [join $kept_lines "\n"]

set netlist $out_dir/$top.v
set target [open $netlist w]
puts -nonewline $target $text
close $target
set moved 0
foreach count [dict values $moved_nets] {
    incr moved $count
}
puts "synth: $moved inferred gates moved onto scan_en, $dropped tie cells dropped"
puts "synth: wrote $netlist"

# Count the cells
set total 0
set registers 0
set clock_gates 0
set macros 0
set by_vt [dict create RVT 0 LVT 0 SLVT 0]
foreach line $kept_lines {
    if {![regexp {^\s+([A-Za-z]\w*)\s+\S+\s*\($} $line -> cell]} {
        continue
    }
    incr total
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
        incr registers
    }
    if {[regexp {^ICG} $cell]} {
        incr clock_gates
    }
    if {[regexp {^fakeram} $cell]} {
        incr macros
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
        dict incr by_vt [dict get {R RVT L LVT SL SLVT} $flavour]
    }
}

set summary [open $out_dir/reports/summary.txt w]
puts $summary "cells $total"
puts $summary "registers $registers"
puts $summary "clock_gates $clock_gates"
puts $summary "macros $macros"
dict for {flavour count} $by_vt {
    puts $summary "[string tolower $flavour] $count [format %.1f [expr {100.0 * $count / max($total, 1)}]]%"
}
puts $summary "worst_setup_slack_ps [format %.1f [worst_slack -max]]"
close $summary

set summary [open $out_dir/reports/summary.txt r]
foreach line [split [string trim [read $summary]] "\n"] {
    puts "synth: $line"
}
close $summary
