# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the supply layers a resistance, which the platform leaves out, so that the grid can be analysed.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Estimate clock wires on the layers that the tree is routed on
# The platform's clock value (51 ohm/um) is that of the lowest layers, while the router keeps clocks on M4 and above.
set_wire_rc -clock -layers {M4 M5}
