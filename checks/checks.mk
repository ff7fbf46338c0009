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

# clk_core period of the grade in ns, for the simulations
CHECK_PERIOD_NS := $(if $(CORE_PERIOD_PS),$(shell echo $(CORE_PERIOD_PS) | awk '{printf "%.3f", $$1 / 1000}'),0.943)
CHECK_RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN)/eco
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
CHECK_TARGETS := check-vt check-gating check-spares check-scan check-reset-x check-clock check-power

# The layout after the ECO stage once it exists, else the placement
CHECK_LAYOUT ?= $(firstword $(wildcard $(CHECK_RESULTS)/6_final.def) $(CHECK_PLACED_DEF))
CHECK_LAYOUT_NETLIST := $(CHECK_DIR)/$(notdir $(basename $(CHECK_LAYOUT))).v
CHECK_ENV = PLATFORM_DIR=$(CHECK_PLATFORM) CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_LAYOUT_NETLIST=$(CHECK_LAYOUT_NETLIST)

# Keep a check's exit status through the pipe into its log
$(CHECK_TARGETS) check-own: SHELL := /bin/bash
$(CHECK_TARGETS) check-own: .SHELLFLAGS := -o pipefail -c

.PHONY: check-own check-layout-netlist $(CHECK_TARGETS)

check-layout-netlist: $(CHECK_LAYOUT_NETLIST)

$(CHECK_LAYOUT_NETLIST): $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	@echo "checks: netlist of $(CHECK_LAYOUT)"
	@$(CHECK_ENV) openroad -exit -no_init checks/layout_netlist.tcl > $(CHECK_DIR)/layout_netlist.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/layout_netlist.log; echo "checks: no netlist written"; exit 1; }

$(CHECK_LAYOUT):
	@echo "checks: no layout at $@, run make place or make final"; exit 1

check-vt: $(CHECK_LAYOUT_NETLIST)
	@$(CHECK_ENV) $(PYTHON_EXE) checks/vt_share.py $(CHECK_LAYOUT_NETLIST) $(DESIGN) 2>&1 | tee $(CHECK_DIR)/vt.log

check-gating: $(CHECK_LAYOUT_NETLIST)
	@$(CHECK_ENV) $(PYTHON_EXE) checks/clock_gating.py $(CHECK_LAYOUT_NETLIST) $(DESIGN) 2>&1 | tee $(CHECK_DIR)/gating.log

check-spares: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_ENV) openroad -python -exit checks/spares.py 2>&1 | tee $(CHECK_DIR)/spares.log

# Functional constraints, and the sign-off run's slow-corner parasitics where they are newer than the layout
CHECK_SDC := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).func_case.sdc
CHECK_SIGNOFF_DIR ?= $(BUILD)/signoff/$(DESIGN)
CHECK_SPEF_FIND = find $(CHECK_SIGNOFF_DIR)/parasitics -name '*.spef' -newer $(CHECK_LAYOUT) 2>/dev/null | grep -Ei '(ss|slow)[^/]*$$' | head -1
CHECK_STA_ENV = $(CHECK_ENV) CHECK_SDC="$(CHECK_SDC)" CHECK_SPEF=$$($(CHECK_SPEF_FIND))

check-clock: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_STA_ENV) openroad -exit -no_init checks/clock_tree.tcl 2>&1 | tee $(CHECK_DIR)/clock.log

# Cell models for every threshold voltage
# The kit's models are for RVT alone, so copies with the LVT and SLVT names are made here.
CHECK_CELL_SOURCE := $(CHECK_PLATFORM)/verilog/stdcell
CHECK_CELLS := $(CHECK_DIR)/cells/asap7_cells.v

$(CHECK_CELLS):
	@mkdir -p $(dir $@)
	@test -d $(CHECK_CELL_SOURCE) || { echo "checks: no cell models in $(CHECK_CELL_SOURCE)"; exit 1; }
	@for vt in R L SL; do \
	    for file in $(CHECK_CELL_SOURCE)/asap7*.v $(CHECK_CELL_SOURCE)/empty.v; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; \
	    done; \
	done > $@.tmp && mv $@.tmp $@
	@echo "checks: cell models in $@"

CHECK_NETLIST_MODELS = $(CHECK_CELLS) tb/models/fakeram7_128x64.sv

CHECK_SIM = $(if $(value sim_run),,$(error no simulator command, tools/sim.mk is not included))

# Scan shift through every chain
CHECK_SCAN_DIR := $(CHECK_DIR)/scan

check-scan: $(CHECK_LAYOUT_NETLIST) $(CHECK_CELLS)
	@$(CHECK_SIM)mkdir -p $(CHECK_SCAN_DIR)
	@printf '%s\n' $(CHECK_NETLIST_MODELS) $(CHECK_LAYOUT_NETLIST) +incdir+$(CHECK_SCAN_DIR) checks/scan_shift_tb.sv \
	    > $(CHECK_SCAN_DIR)/files.f
	@{ $(CHECK_ENV) $(PYTHON_EXE) checks/scan_chains.py $(CHECK_LAYOUT_NETLIST) $(DESIGN) $(CHECK_SCAN_DIR)/chains.svh && \
	    echo "Simulating the shift, log in $(CHECK_SCAN_DIR)/sim.log" && \
	    { $(call sim_run,$(CHECK_SCAN_DIR)/files.f,scan_shift_tb,$(CHECK_SCAN_DIR)/sim.log); status=$$?; \
	      grep -E '^(chain|FIGURE|SCAN|ERROR)' $(CHECK_SCAN_DIR)/sim.log; \
	      grep -q '^SCAN PASS' $(CHECK_SCAN_DIR)/sim.log && test $$status -eq 0; }; } 2>&1 | tee $(CHECK_DIR)/scan.log

# Control outputs known after reset, in the RTL and in the netlist
CHECK_RESET_DIR := $(CHECK_DIR)/reset_x
check_reset_run = echo "Simulating the $(1) from X, log in $(CHECK_RESET_DIR)/$(1).log" && \
	{ $(call sim_run,$(CHECK_RESET_DIR)/$(1).f,reset_x_tb,$(CHECK_RESET_DIR)/$(1).log,+label=$(1) +period_ns=$(CHECK_PERIOD_NS)); status=$$?; \
	  grep -E '^(  |FIGURE|RESET|ERROR)' $(CHECK_RESET_DIR)/$(1).log; \
	  grep -q '^RESET X PASS' $(CHECK_RESET_DIR)/$(1).log && test $$status -eq 0; }

check-reset-x: $(CHECK_LAYOUT_NETLIST) $(CHECK_CELLS)
	@$(CHECK_SIM)mkdir -p $(CHECK_RESET_DIR)
	@test -n "$(RTL_FILES)" || { echo "check-reset-x: design.json lists no RTL"; exit 1; }
	@printf '%s\n' tb/models/*.sv $(RTL_FILES) checks/reset_x_tb.sv > $(CHECK_RESET_DIR)/rtl.f
	@printf '%s\n' $(CHECK_NETLIST_MODELS) $(CHECK_LAYOUT_NETLIST) checks/reset_x_tb.sv > $(CHECK_RESET_DIR)/netlist.f
	@{ rtl=0; netlist=0; $(call check_reset_run,rtl) || rtl=1; $(call check_reset_run,netlist) || netlist=1; \
	    test $$rtl -eq 0 -a $$netlist -eq 0; } 2>&1 | tee $(CHECK_DIR)/reset_x.log

# Idle and full-load power of the standard cells
# Both runs start from a random state and record the design's activity as VCD: the workload bench
# over its whole run, as at sign-off, and the idle stimulus over its idle window.
# Both run at the grade's clk_core period. The idle stimulus fixes its period in the source, so
# a copy with the grade's period is simulated.
CHECK_POWER_DIR := $(CHECK_DIR)/power
CHECK_IDLE_ARGS ?= +fill_tags
CHECK_BENCH_FILES := $(shell sed -n '/"bench"/,/]/p' design.json 2>/dev/null | grep -o 'tb/[A-Za-z0-9_/]*\.sv')
check_power_run = echo "Simulating the $(1) run on $(CHECK_LAYOUT_NETLIST), log in $(CHECK_POWER_DIR)/$(1).log" && \
	rm -f $(CHECK_POWER_DIR)/$(1).vcd && \
	{ $(call sim_run,$(CHECK_POWER_DIR)/$(1).f,$(2),$(CHECK_POWER_DIR)/$(1).log,--timescale 1ns/1ps $(SIM_RANDOM_START) $(3) +activity=$(CHECK_POWER_DIR)/$(1).vcd) || \
	  { tail -5 $(CHECK_POWER_DIR)/$(1).log; false; }; } && \
	grep -E '^(FIGURE idle_|IDLE|BENCH)' $(CHECK_POWER_DIR)/$(1).log && grep -Eq '^(IDLE|BENCH) PASS' $(CHECK_POWER_DIR)/$(1).log && \
	test -s $(CHECK_POWER_DIR)/$(1).vcd

check-power: $(CHECK_LAYOUT) $(CHECK_LAYOUT_NETLIST) $(CHECK_CELLS)
	@$(CHECK_SIM)mkdir -p $(CHECK_POWER_DIR)
	@test -n "$(CHECK_BENCH_FILES)" || { echo "check-power: design.json lists no bench"; exit 1; }
	@printf '%s\n' $(CHECK_NETLIST_MODELS) $(CHECK_LAYOUT_NETLIST) $(CHECK_BENCH_FILES) checks/activity_dump.sv > $(CHECK_POWER_DIR)/full.f
	@sed 's/^\(  localparam real CORE_PERIOD_NS = \)0\.943;/\1$(CHECK_PERIOD_NS);/' tb/idle_power_tb.sv > $(CHECK_POWER_DIR)/idle_power_tb.sv
	@grep -q '^  localparam real CORE_PERIOD_NS = $(CHECK_PERIOD_NS);' $(CHECK_POWER_DIR)/idle_power_tb.sv || \
	    { echo "check-power: the idle stimulus' clk_core period could not be set to $(CHECK_PERIOD_NS) ns"; exit 1; }
	@printf '%s\n' $(CHECK_NETLIST_MODELS) $(CHECK_LAYOUT_NETLIST) $(CHECK_POWER_DIR)/idle_power_tb.sv > $(CHECK_POWER_DIR)/idle.f
	@{ $(call check_power_run,full,georgette_ide_tb,+test=workload +period_ns=$(CHECK_PERIOD_NS)) && \
	  $(call check_power_run,idle,idle_power_tb,$(CHECK_IDLE_ARGS)) && \
	  $(CHECK_STA_ENV) CHECK_FULL_ACTIVITY=$(CHECK_POWER_DIR)/full.vcd CHECK_IDLE_ACTIVITY=$(CHECK_POWER_DIR)/idle.vcd \
	    CHECK_FULL_SCOPE=georgette_ide_tb/dut CHECK_IDLE_SCOPE=idle_power_tb/dut \
	    openroad -exit -no_init checks/power.tcl; } 2>&1 | tee $(CHECK_DIR)/power.log

# Every own check, each run to its end
check-own:
	@failed=""; for target in $(CHECK_TARGETS); do \
	    echo "=== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	cat $(foreach log,vt gating spares scan reset_x clock power,$(CHECK_DIR)/$(log).log) 2>/dev/null \
	    | grep '^FIGURE ' > $(CHECK_DIR)/figures.txt; \
	echo "=== figures in $(CHECK_DIR)/figures.txt"; \
	if [ -n "$$failed" ]; then echo "check-own: failed:$$failed"; exit 1; fi; \
	echo "check-own: every check passed"
