# Georgette-IDE layout settings

FLOW_TCL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME = georgette_ide
export DESIGN_NICKNAME = georgette_ide
export PLATFORM = asap7

# Libraries
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/fakeram7_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/fakeram7_128x64.lib
export LAYER_PARASITICS_FILE = $(FLOW_TCL_DIR)/rc.tcl

# The platform overwrites this list, so it is forced here. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
# The outline is frozen with the RTL. It was derived from the first netlist at 50%
# utilization and 1.6:1, as the floorplan guide shows, and is now given outright so
# that a later netlist keeps it.
export DIE_AREA = 0 0 258.341 162.213
export CORE_AREA = 1.026 1.08 257.31 161.19
export IO_CONSTRAINTS = $(FLOW_TCL_DIR)/pins.tcl
# The 1.2 GHz grade places every pin where the 1.06 GHz grade's final layout has it
ifeq ($(GRADE),1200)
export IO_CONSTRAINTS = $(FLOW_TCL_DIR)/pins_1200.tcl
endif
export PRE_FLOORPLAN_TCL = $(FLOW_TCL_DIR)/keep_registers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TCL_DIR)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TCL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_TCL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_TCL_DIR)/root_gates.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_TCL_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_TCL_DIR)/spares.tcl
export POST_RESIZE_TCL = $(FLOW_TCL_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_TCL_DIR)/place_checks.tcl
export TNS_END_PERCENT = 100

# Clock tree
# The tree is built from SLVT buffers with a bound on skew, and timing is repaired in POST_CTS_TCL
# once the SDC has been read again with the tree in place.
export PRE_CTS_TCL = $(FLOW_TCL_DIR)/cts_trunk.tcl
export CTS_ARGS = -max_skew 40 \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_TCL_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TCL_DIR)/route_layers.tcl

# Final
export PRE_FINAL_REPORT_TCL = $(FLOW_TCL_DIR)/final_checks.tcl

# Reports
export SKIP_REPORT_METRICS = 1

# ECO
# Setup slack at SS and hold slack at FF, in ps, that the ECO stage holds the routed layout to
# The 1.2 GHz grade's routed layout left +5 ps of hold at FF into the tag-state macros' address
# pins, whose timing is an estimate from a typical view. Flat timing at the top reads hold 4 to
# 6 ps worse than the block alone, so the grade is held to 8 ps.
ifeq ($(GRADE),1200)
export ECO_HOLD_MARGIN ?= 8
endif
export ECO_SETUP_MARGIN ?= 0
export ECO_HOLD_MARGIN ?= 0
