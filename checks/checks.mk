# Project checks

FLOW_HOME ?= /opt/orfs/flow
CHECK_PLACED_DEF ?= $(FLOW_DIR)/results/asap7/$(DESIGN)/base/3_place.def
CHECK_NETLIST ?= $(FLOW_DIR)/results/asap7/$(DESIGN)/base/1_2_yosys.v

.PHONY: check-floorplan
check-floorplan:
	@test -f $(CHECK_PLACED_DEF) || { echo "check-floorplan: no placed layout at $(CHECK_PLACED_DEF), run make place"; exit 1; }
	FLOORPLAN_DEF=$(CHECK_PLACED_DEF) FLOORPLAN_NETLIST=$(CHECK_NETLIST) FLOW_CONFIG=flow/config.mk \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -python -exit checks/floorplan_check.py

# Own sign-off checks
CHECK_DIR := $(BUILD)/checks
CHECK_RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN)/base
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# The routed layout once it exists, else the placement
CHECK_LAYOUT ?= $(firstword $(wildcard $(CHECK_RESULTS)/6_final.def) $(CHECK_PLACED_DEF))
CHECK_LAYOUT_NETLIST := $(CHECK_DIR)/$(notdir $(basename $(CHECK_LAYOUT))).v
CHECK_ENV = PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_LAYOUT_NETLIST=$(CHECK_LAYOUT_NETLIST)

# Run a check with its log, keeping its exit status
# $(1) name, $(2) command
check_run = mkdir -p $(CHECK_DIR); { $(2); echo $$? > $(CHECK_DIR)/$(1).status; } 2>&1 | tee $(CHECK_DIR)/$(1).log; \
	exit $$(cat $(CHECK_DIR)/$(1).status)

.PHONY: check-own check-vt check-gating check-spares check-layout-netlist

check-layout-netlist: $(CHECK_LAYOUT_NETLIST)

$(CHECK_LAYOUT_NETLIST): $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	@echo "checks: netlist of $(CHECK_LAYOUT)"
	@$(CHECK_ENV) openroad -exit -no_init checks/layout_netlist.tcl > $(CHECK_DIR)/layout_netlist.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/layout_netlist.log; echo "checks: no netlist written"; exit 1; }

$(CHECK_LAYOUT):
	@echo "checks: no layout at $@, run make place or make final"; exit 1

check-vt: $(CHECK_LAYOUT_NETLIST)
	@$(call check_run,vt,PLATFORM_DIR=$(CHECK_PLATFORM) $(PYTHON_EXE) checks/vt_share.py $(CHECK_LAYOUT_NETLIST) $(DESIGN))

check-gating: $(CHECK_LAYOUT_NETLIST)
	@$(call check_run,gating,PLATFORM_DIR=$(CHECK_PLATFORM) $(PYTHON_EXE) checks/clock_gating.py $(CHECK_LAYOUT_NETLIST) $(DESIGN))

check-spares: $(CHECK_LAYOUT)
	@$(call check_run,spares,$(CHECK_ENV) openroad -python -exit checks/spares.py)

# Every own check, each run to its end
CHECK_OWN := check-vt check-gating check-spares

check-own:
	@failed=""; for target in $(CHECK_OWN); do \
	    echo "=== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	cat $(CHECK_DIR)/*.log 2>/dev/null | grep '^FIGURE ' > $(CHECK_DIR)/figures.txt; \
	echo "=== figures in $(CHECK_DIR)/figures.txt"; \
	if [ -n "$$failed" ]; then echo "check-own: failed:$$failed"; exit 1; fi; \
	echo "check-own: every check passed"
