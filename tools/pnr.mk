# Place and route with laypnr on OpenROAD-flow-scripts

LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PNR_CONFIG := $(CURDIR)/flow/config.mk
PNR_FUNC_SDC := $(CURDIR)/constraints/$(DESIGN).func.sdc
PNR_SDC ?= $(CURDIR)/$(BUILD)/layout/$(DESIGN).layout.sdc
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_WORK := $(abspath $(FLOW_DIR))
PNR_RESULTS := $(PNR_WORK)/results/asap7/$(DESIGN)/base
PNR_LOGS := $(PNR_WORK)/logs/asap7/$(DESIGN)/base
ECO_VARIANT := eco
ECO_RESULTS := $(PNR_WORK)/results/asap7/$(DESIGN)/$(ECO_VARIANT)

# The netlist and SDC stand in for the flow's synthesis, so make is told never to rebuild them.
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(PNR_SDC) \
	-o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place place-report cts route final eco views pnr-clean place-picture route-picture pnr-inputs

# Add the stepping A1 budget to the functional constraints for the layout alone
$(PNR_SDC): $(PNR_FUNC_SDC) constraints/$(DESIGN).a1_budget.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@

# Take a new netlist or SDC in and start the layout afresh
# The netlist is no prerequisite, so that a layout run never starts synthesis in a shared checkout.
pnr-inputs: $(PNR_SDC)
	@test -f $(PNR_NETLIST) || { echo "pnr: no netlist at $(PNR_NETLIST), run make synth"; exit 1; }
	@test -f $(PNR_SDC) || { echo "pnr: no SDC at $(PNR_SDC)"; exit 1; }
	@mkdir -p $(PNR_RESULTS)
	@if ! cmp -s $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v || ! cmp -s $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc; then \
	    echo "pnr: new netlist or SDC, layout starts afresh"; \
	    rm -f $(PNR_RESULTS)/[1-6]_*; \
	    cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v; \
	    cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc; \
	fi

floorplan: pnr-inputs
	$(PNR_MAKE) floorplan

place: pnr-inputs
	$(PNR_MAKE) place
	$(PNR_MAKE) 3_place.odb.def
	mv $(PNR_RESULTS)/3_place.odb.def $(PNR_RESULTS)/3_place.def
	$(PNR_MAKE) 3_place.odb.v
	mv $(PNR_RESULTS)/3_place.odb.v $(PNR_RESULTS)/3_place.v

# Time the placement at the slow corner alone
place-report:
	$(PNR_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

cts: place
	$(PNR_MAKE) cts

route: cts
	$(PNR_MAKE) route

final: route
	$(PNR_MAKE) finish

# ECO repair options
# laypnr's repair_timing moves cells, and pads hold at endpoints that already meet the margin,
# unless told not to. Without -hold_missed_only it added 2,506 buffers and resized 476 cells
# for 40 endpoints under an 11 ps hold margin, against 46 and 1 with it.
ECO_REPAIR_ARGS := -skip_cell_moves -skip_placing_again
ECO_HOLD_ARGS := -hold_missed_only

# Repair the routed layout as a variant of its own, then report and stream it
# The variant's 6_1_fill.odb is the repaired layout, or the base one where nothing was
# below the margins, and the flow's own final report and GDS merge make its 6_final files.
eco:
	@test -f $(PNR_RESULTS)/6_1_fill.odb || { echo "eco: no routed layout in $(PNR_RESULTS), run make final"; exit 1; }
	rm -f $(ECO_RESULTS)/6_*
	$(PNR_MAKE) FLOW_VARIANT=$(ECO_VARIANT) ECO_SOURCE_DIR=$(PNR_RESULTS) \
	    ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
	    run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(PNR_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Hand-off views of a revision's final layout
# VIEWS_VARIANT names the flow variant, eco for A0 and a1 for A1. Each corner's timing model
# and SPEF come from a session with that corner alone, on constraints without set_driving_cell.
VIEWS_VARIANT ?= $(ECO_VARIANT)
VIEWS_REVISION = $(if $(filter $(ECO_VARIANT),$(VIEWS_VARIANT)),a0,$(VIEWS_VARIANT))
VIEWS_RESULTS = $(PNR_WORK)/results/asap7/$(DESIGN)/$(VIEWS_VARIANT)
VIEWS_LOGS = $(PNR_WORK)/logs/asap7/$(DESIGN)/$(VIEWS_VARIANT)
VIEWS_WORK = $(PNR_WORK)/objects/asap7/$(DESIGN)/$(VIEWS_VARIANT)
VIEWS_DIR ?= $(BUILD)/views/$(VIEWS_REVISION)
VIEWS_SDC = $(VIEWS_WORK)/views.sdc
VIEWS_MODE_SDC_func := $(CURDIR)/constraints/$(DESIGN).func.sdc $(CURDIR)/constraints/$(DESIGN).func_case.sdc
VIEWS_MODE_SDC_shift := $(CURDIR)/constraints/$(DESIGN).shift.sdc

# Stand-alone SDC of each mode, from timer sessions outside the flow
# The flow prints its Liberty lists for them, and each mode's SDC is read back in a fresh
# session and its timing compared with that of the project's SDC.
VIEWS_LIBRARIES = $(PNR_MAKE) print-SLOW_LIB_FILES print-FAST_LIB_FILES | sed -n 's/^\([A-Z_]*\): \(.*\)/export \1="\2"/p'
VIEWS_TIMER := sta -no_splash -exit
views_sdc = VIEW_MODE=$(1) VIEW_MODE_SDC="$(VIEWS_MODE_SDC_$(1))" VIEW_FACTS=$(VIEWS_WORK)/views_sdc_$(1).txt \
	$(VIEWS_TIMER) $(CURDIR)/flow/views_sdc.tcl > $(VIEWS_LOGS)/7_views_sdc_$(1).log 2>&1 && \
	SDC_CHECK_FILE=$(abspath $(VIEWS_DIR))/$(DESIGN).$(1).sdc SDC_CHECK_FACTS=$(VIEWS_WORK)/views_sdc_$(1).txt \
	$(VIEWS_TIMER) $(CURDIR)/flow/sdc_check.tcl > $(VIEWS_LOGS)/7_sdc_check_$(1).log 2>&1

views:
	@test -f $(VIEWS_RESULTS)/6_final.odb -a -f $(VIEWS_RESULTS)/6_final.gds || { \
	    echo "views: no final layout of $(VIEWS_REVISION) in $(VIEWS_RESULTS)"; \
	    echo "views: $(if $(filter $(ECO_VARIANT),$(VIEWS_VARIANT)),run make eco,build the $(VIEWS_VARIANT) variant first)"; \
	    exit 1; }
	@echo "views: $(VIEWS_REVISION) from $(VIEWS_RESULTS) into $(VIEWS_DIR)"
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK) $(VIEWS_LOGS)
	grep -v '^[[:space:]]*set_driving_cell' $(PNR_FUNC_SDC) > $(VIEWS_SDC)
	@echo "views: $$(grep -c '^[[:space:]]*set_driving_cell' $(PNR_FUNC_SDC)) set_driving_cell lines left out of $(VIEWS_SDC)"
	for corner in slow fast; do \
	    $(PNR_MAKE) FLOW_VARIANT=$(VIEWS_VARIANT) VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_SDC=$(VIEWS_SDC) \
	        run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	@echo "views: stand-alone SDC of func and shift, logs in $(VIEWS_LOGS)"
	@rm -f $(VIEWS_LOGS)/7_views_sdc_*.log $(VIEWS_LOGS)/7_sdc_check_*.log $(VIEWS_WORK)/views_sdc_*.txt
	@eval "$$($(VIEWS_LIBRARIES))"; \
	export VIEWS_DIR=$(abspath $(VIEWS_DIR)) DESIGN_NAME=$(DESIGN); \
	{ $(call views_sdc,func); } & func_job=$$!; \
	{ $(call views_sdc,shift); } & shift_job=$$!; \
	status=0; \
	wait $$func_job || status=1; \
	wait $$shift_job || status=1; \
	for mode in func shift; do \
	    if [ -f $(VIEWS_LOGS)/7_sdc_check_$$mode.log ]; then grep '^SDC check' $(VIEWS_LOGS)/7_sdc_check_$$mode.log; \
	    else tail -5 $(VIEWS_LOGS)/7_views_sdc_$$mode.log; fi; \
	done; \
	exit $$status
	tclsh flow/views_check.tcl $(VIEWS_DIR) $(DESIGN)

pnr-clean:
	rm -rf $(PNR_WORK)

# The picture is drawn by OpenROAD, since laypnr draws none
place-picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(PNR_RESULTS)/3_place.def \
	PICTURE_FILE=$(CURDIR)/runs/placed$(if $(GRADE),_$(GRADE)).png openroad -exit -no_init flow/picture.tcl

# Draw the routed layout at 0.33 um a pixel, about 800 pixels wide, with the macros over it
route-picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(ECO_RESULTS)/6_final.def \
	PICTURE_FILE=$(CURDIR)/runs/routed$(if $(GRADE),_$(GRADE)).png PICTURE_RESOLUTION=0.33 PICTURE_MACROS=1 openroad -exit -no_init flow/picture.tcl

# Worst setup path of each class at the slow corner, on sign-off's parasitics
# A standalone OpenSTA session for each mode reads the final netlist, the mode's SDC and the SPEF.
CLASS_SPEF ?= $(CHECK_SIGNOFF_DIR)/parasitics/SS.spef
CLASS_DIR = $(BUILD)/reports
class_run = CLASS_MODE=$(1) CLASS_SDC="$(VIEWS_MODE_SDC_$(1))" CLASS_NETLIST=$(ECO_RESULTS)/6_final.v CLASS_SPEF=$(CLASS_SPEF) \
	DESIGN_NAME=$(DESIGN) $(VIEWS_TIMER) $(CURDIR)/flow/path_classes.tcl > $(CLASS_DIR)/path_classes_$(1).log 2>&1

.PHONY: path-classes
path-classes:
	@test -f $(CLASS_SPEF) || { echo "path-classes: no sign-off parasitics at $(CLASS_SPEF)"; exit 1; }
	@test -f $(ECO_RESULTS)/6_final.v || { echo "path-classes: no final netlist in $(ECO_RESULTS)"; exit 1; }
	@mkdir -p $(CLASS_DIR)
	@eval "$$($(VIEWS_LIBRARIES))"; status=0; \
	$(call class_run,func) || status=1; \
	$(call class_run,shift) || status=1; \
	for mode in func shift; do \
	    grep -E '^(CLASS|FAIL|Error|Path classes)' $(CLASS_DIR)/path_classes_$$mode.log || tail -5 $(CLASS_DIR)/path_classes_$$mode.log; \
	done; \
	exit $$status
