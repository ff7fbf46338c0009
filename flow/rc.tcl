# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the supply layers a resistance, which the platform leaves out, so that the grid can be analysed.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
