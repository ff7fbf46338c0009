# Georgette-IDE functional mode

# Hold scan_en low
# Functional mode runs with scan_en low, while the flow leaves it free so that shift
# paths get their hold repair too.
set_case_analysis 0 [get_ports scan_en]

# Scan enable budget
set_input_delay {*}[at_mean_arrival clk_core] -max 500 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
