# Layout for analysis at the slow corner

set platform $::env(PLATFORM_DIR)
set layout $::env(CHECK_LAYOUT)
foreach path [list $layout {*}$::env(CHECK_SDC)] {
    if {![file exists $path]} {
        puts "FAIL: missing input $path"
        exit 2
    }
}

# Read the libraries at SS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
foreach vt {RVT LVT SLVT} {
    foreach library [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
        OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# Read the layout
puts "Reading $layout"
read_def $layout
set block [ord::get_db_block]

# Read the functional constraints with the tree built
puts "Reading $::env(CHECK_SDC)"
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}

# Tell whether signal nets are routed
set routed 0
set sampled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
        continue
    }
    incr sampled
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
    if {$sampled >= 2000} {
        break
    }
}

# Load the parasitics
# A layout without routing gets placement estimates, which no check may pass on.
set estimated 0
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    puts "Reading parasitics from $::env(CHECK_SPEF)"
    read_spef $::env(CHECK_SPEF)
} elseif {$routed > 0} {
    puts "Extracting parasitics with $platform/rcx_patterns.rules ($routed of $sampled sampled nets routed)"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res
} else {
    puts "The layout has no routing, so parasitics are placement estimates"
    source [file join [file dirname [info script]] .. flow rc.tcl]
    estimate_parasitics -placement
    set estimated 1
}
