# Project checks

FLOW_HOME ?= /opt/orfs/flow
CHECK_PLACED_DEF ?= $(FLOW_DIR)/results/asap7/$(DESIGN)/base/3_place.def
CHECK_NETLIST ?= $(FLOW_DIR)/results/asap7/$(DESIGN)/base/1_2_yosys.v

.PHONY: check-floorplan
check-floorplan:
	@test -f $(CHECK_PLACED_DEF) || { echo "check-floorplan: no placed layout at $(CHECK_PLACED_DEF), run make place"; exit 1; }
	FLOORPLAN_DEF=$(CHECK_PLACED_DEF) FLOORPLAN_NETLIST=$(CHECK_NETLIST) FLOW_CONFIG=flow/config.mk \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -python -exit checks/floorplan_check.py
