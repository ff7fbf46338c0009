# Georgette-IDE functional constraints

# clk_core period in ps: 943 for the 1.06 GHz grade, or CORE_PERIOD_PS from the
# environment (833 for the 1.2 GHz grade), which the flow exports and sign-off sets per mode
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 943
}
# Half a core period, rounded down to 10 ps, for the Gray pointer bits
set core_half_period [expr {int($core_period / 20) * 10}]

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ks -period 1111 [get_ports clk_ks]
set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_ks}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ks}]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

set_load 5 $link_outputs
set_load 15 $fabric_outputs
set_load 10 $keystream_outputs
set_load 10 $scan_outputs

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set keystream [at_mean_arrival clk_ks]

# Link, clk_core
set link_inputs [get_ports {link_tx_credit link_rx_valid link_rx_flit*}]
set_input_delay {*}$core -max 380 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 380 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Fabric, clk_core
set fabric_inputs [get_ports {fab_req_valid fab_req_header* fab_req_data* fab_rsp_ready}]
set_input_delay {*}$core -max 500 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 500 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# Keystream, clk_ks
set keystream_inputs [get_ports {ks_valid ks_data* ks_tag* ks_pos*}]
set_input_delay {*}$keystream -max 500 $keystream_inputs
set_input_delay {*}$keystream -min 0 $keystream_inputs
set_output_delay {*}$keystream -max 500 $keystream_outputs
set_output_delay {*}$keystream -min 0 $keystream_outputs

# Resets
set_input_delay {*}$core -max 500 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$keystream -max 500 [get_ports rst_ks_n]
set_input_delay {*}$keystream -min 0 [get_ports rst_ks_n]

# Scan chains, 0 to 27 on clk_core and 28 to 31 on clk_ks
# scan_en gets no budget here, so that the flow times no path from it into either
# clock. Each sign-off mode holds it constant and gives it a budget of its own.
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

set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$keystream -max 500 [get_ports $keystream_scan_in]
set_input_delay {*}$keystream -min 0 [get_ports $keystream_scan_in]
set_output_delay {*}$keystream -max 500 [get_ports $keystream_scan_out]
set_output_delay {*}$keystream -min 0 [get_ports $keystream_scan_out]

# Keystream FIFO crossings
# Each path below ends in the other clock's domain, so none has a hold check, and
# each is bounded within one clk_core period so that the Gray pointer bits reach their
# synchronizers in step and a stored word is stable before its pointer arrives.

set keystream_levels [get_pins {
    u_ks.*u_core_reset_sync.first_stage*/D
    u_ks.*u_clear_ack_sync.first_stage*/D
}]
set read_pointer_bits [get_pins u_ks.*u_read_gray_sync.first_stage*/D]
set core_levels [get_pins u_ks.*u_clear_request_sync.first_stage*/D]
set write_pointer_bits [get_pins u_ks.*u_write_gray_sync.first_stage*/D]
set fifo_storage [get_cells u_ks.storage*word*]

# Bound the core reset view and clear acknowledge into clk_ks
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $keystream_levels
# Drop hold on the same two, which end on synchronizers
set_false_path -hold -from [get_clocks clk_core] -to $keystream_levels

# Bound the read pointer bits into clk_ks at half a core period, so that their spread
# stays well under the core period between two changes of the pointer
set_max_delay $core_half_period -ignore_clock_latency -from [get_clocks clk_core] -to $read_pointer_bits
# Drop hold on the pointer bits, which end on synchronizers
set_false_path -hold -from [get_clocks clk_core] -to $read_pointer_bits

# Bound the clear request into clk_core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ks] -to $core_levels
# Drop hold on the clear request, which ends on a synchronizer
set_false_path -hold -from [get_clocks clk_ks] -to $core_levels

# Bound the write pointer bits into clk_core at half a core period, as for the read pointer
set_max_delay $core_half_period -ignore_clock_latency -from [get_clocks clk_ks] -to $write_pointer_bits
# Drop hold on the pointer bits, which end on synchronizers
set_false_path -hold -from [get_clocks clk_ks] -to $write_pointer_bits

# Bound the FIFO storage read by the core side, which the write pointer guards
set_max_delay $core_period -ignore_clock_latency -from $fifo_storage -to [get_clocks clk_core]
# Drop hold on the storage read, since the word is held until the read pointer passes it
set_false_path -hold -from $fifo_storage -to [get_clocks clk_core]
