# Place and route with laypnr on OpenROAD-flow-scripts

LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PNR_CONFIG := $(CURDIR)/flow/config.mk
PNR_SDC ?= $(CURDIR)/constraints/$(DESIGN).func.sdc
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

# Take a new netlist or SDC in and start the layout afresh
# The netlist is no prerequisite, so that a layout run never starts synthesis in a shared checkout.
pnr-inputs:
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

# Hand-off views of the layout after the ECO stage
# Each corner's timing model and SPEF come from a session with that corner alone, on
# constraints without set_driving_cell.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SDC := $(PNR_WORK)/objects/asap7/$(DESIGN)/$(ECO_VARIANT)/views.sdc

views:
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "views: no layout in $(ECO_RESULTS), run make eco"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(dir $(VIEWS_SDC))
	grep -v '^[[:space:]]*set_driving_cell' $(PNR_SDC) > $(VIEWS_SDC)
	@echo "views: $$(grep -c '^[[:space:]]*set_driving_cell' $(PNR_SDC)) set_driving_cell lines left out of $(VIEWS_SDC)"
	for corner in slow fast; do \
	    $(PNR_MAKE) FLOW_VARIANT=$(ECO_VARIANT) VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_SDC=$(VIEWS_SDC) \
	        run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(PNR_SDC) $(VIEWS_DIR)/$(DESIGN).sdc
	tclsh flow/views_check.tcl $(VIEWS_DIR) $(DESIGN)

pnr-clean:
	rm -rf $(PNR_WORK)

# The picture is drawn by OpenROAD, since laypnr draws none
place-picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(PNR_RESULTS)/3_place.def \
	PICTURE_FILE=$(CURDIR)/runs/placed.png openroad -exit -no_init flow/picture.tcl

# Draw the routed layout at 0.33 um a pixel, about 800 pixels wide
route-picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(ECO_RESULTS)/6_final.def \
	PICTURE_FILE=$(CURDIR)/runs/routed.png PICTURE_RESOLUTION=0.33 openroad -exit -no_init flow/picture.tcl
