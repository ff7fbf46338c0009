# Worst setup paths by class

foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(CLASS_NETLIST)
link_design $::env(DESIGN_NAME)

# Read the mode's constraints with the tree built, then the slow corner's parasitics
set ::clock_tree_built 1
foreach sdc $::env(CLASS_SDC) {
    read_sdc $sdc
}
read_spef $::env(CLASS_SPEF)
set_propagated_clock [all_clocks]

# Count the cells of a path that switch after its start
proc path_depth {path_end} {
    set depth 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr depth
        }
    }
    # Leave out a start register's clock-to-output
    set start [get_property [lindex [get_property $path_end points] 0] pin]
    if {![get_property $start is_port] && $depth > 0} {
        incr depth -1
    }
    return $depth
}

proc report_class {name args} {
    set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts "FAIL: class $name matches no constrained path"
        incr ::missing
        return
    }
    set path_end [lindex $ends 0]
    set start [get_full_name [get_property [lindex [get_property $path_end points] 0] pin]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts [format "CLASS %-22s slack %7.1f ps  depth %2d  %s -> %s" $name \
        [get_property $path_end slack] [path_depth $path_end] $start $end]
}

set ::missing 0
puts "Worst setup path of each class in mode $::env(CLASS_MODE), slow corner, from $::env(CLASS_SPEF)"
if {$::env(CLASS_MODE) eq "func"} {
    report_class fabric_inputs -from [get_ports {fab_req_valid fab_req_header* fab_req_data* fab_rsp_ready}]
    report_class fabric_outputs -to [get_ports {fab_req_ready fab_rsp_valid fab_rsp_header* fab_rsp_data*}]
    report_class link_inputs -from [get_ports {link_tx_credit link_rx_valid link_rx_flit*}]
    report_class link_outputs -to [get_ports {link_tx_valid link_tx_flit* link_rx_credit}]
    report_class keystream_inputs -from [get_ports {ks_valid ks_data* ks_tag* ks_pos*}]
    report_class pad_read -from [get_cells u_pad.u_bank_*.u_macro]
    report_class tag_state_read -from [get_cells u_tag.u_tag_state_*.u_macro]
    report_class tag_state_write -to [get_cells u_tag.u_tag_state_*.u_macro]
    report_class request_multiplier -to [get_cells u_req.u_multiplier.*]
    report_class ghash_multiplier -to [get_cells u_rsp.u_ghash.u_multiplier.*]
    report_class scan_inputs -from [get_ports scan_in*]
    report_class fifo_pointers -to [get_pins u_ks.*_sync.first_stage*/D]
    report_class fifo_storage -from [get_cells u_ks.storage*word*]
    report_class clk_core -from [get_clocks clk_core] -to [get_clocks clk_core]
    report_class clk_ks -from [get_clocks clk_ks] -to [get_clocks clk_ks]
} else {
    report_class shift_inputs -from [all_inputs]
    report_class shift_outputs -to [all_outputs]
    report_class shift_registers -from [all_registers] -to [all_registers]
}
if {$::missing} {
    puts "Path classes: $::missing classes match no path"
    exit 1
}
puts "Path classes: done"
