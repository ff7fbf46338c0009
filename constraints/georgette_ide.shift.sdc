# Georgette-IDE scan shift constraints

# clk_core period in ps: 943 for the 1.06 GHz grade, or CORE_PERIOD_PS from the
# environment (833 for the 1.2 GHz grade), which the flow exports and sign-off sets per mode
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 943
}

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ks -period 10000 [get_ports clk_ks]
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_ks}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ks}]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en high
# Shift mode runs with scan_en high, which also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set link_outputs [get_ports {link_tx_valid link_tx_flit* link_rx_credit}]
set fabric_outputs [get_ports {fab_req_ready fab_rsp_valid fab_rsp_header* fab_rsp_data*}]
set keystream_outputs [get_ports ks_ready]
set scan_outputs [get_ports scan_out*]

set_load 10 $link_outputs
set_load 15 $fabric_outputs
set_load 10 $keystream_outputs
set_load 10 $scan_outputs

# Tester budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set keystream [at_mean_arrival clk_ks]

# Scan chains, 0 to 27 on clk_core and 28 to 31 on clk_ks
set core_scan_in {}
set core_scan_out {}
set keystream_scan_in {}
set keystream_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    if {$chain < 28} {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    } else {
        lappend keystream_scan_in "scan_in\[$chain\]"
        lappend keystream_scan_out "scan_out\[$chain\]"
    }
}

# Inputs and outputs by clock
set core_inputs [get_ports [concat {link_tx_credit link_rx_valid link_rx_flit*} \
    {fab_req_valid fab_req_header* fab_req_data* fab_rsp_ready} \
    {rst_core_n scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {link_tx_valid link_tx_flit* link_rx_credit} \
    {fab_req_ready fab_rsp_valid fab_rsp_header* fab_rsp_data*} $core_scan_out]]
set keystream_inputs [get_ports [concat {ks_valid ks_data* ks_tag* ks_pos* rst_ks_n} $keystream_scan_in]]
set keystream_outputs [get_ports [concat ks_ready $keystream_scan_out]]

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$keystream -max 4000 $keystream_inputs
set_input_delay {*}$keystream -min 0 $keystream_inputs
set_output_delay {*}$keystream -max 4000 $keystream_outputs
set_output_delay {*}$keystream -min 0 $keystream_outputs

# Keystream FIFO crossings
# Each path below ends in the other clock's domain, so none has a hold check, and
# each is bounded within one functional clk_core period, as in functional mode.

set into_keystream [get_pins {
    u_ks.*u_core_reset_sync.first_stage*/D
    u_ks.*u_clear_ack_sync.first_stage*/D
    u_ks.*u_read_gray_sync.first_stage*/D
}]
set into_core [get_pins {
    u_ks.*u_clear_request_sync.first_stage*/D
    u_ks.*u_write_gray_sync.first_stage*/D
}]
set fifo_storage [get_cells u_ks.storage*word*]

# Bound the core reset view, clear acknowledge and read pointer into clk_ks
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $into_keystream
# Drop hold on the same three, which end on synchronizers
set_false_path -hold -from [get_clocks clk_core] -to $into_keystream

# Bound the clear request and write pointer into clk_core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ks] -to $into_core
# Drop hold on the same two, which end on synchronizers
set_false_path -hold -from [get_clocks clk_ks] -to $into_core

# Bound the FIFO storage read by the core side, which the write pointer guards
set_max_delay $core_period -ignore_clock_latency -from $fifo_storage -to [get_clocks clk_core]
# Drop hold on the storage read, since the word is held until the read pointer passes it
set_false_path -hold -from $fifo_storage -to [get_clocks clk_core]
