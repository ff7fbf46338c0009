# Place and route with laypnr on OpenROAD-flow-scripts

LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PNR_CONFIG := $(CURDIR)/flow/config.mk
PNR_SDC ?= $(CURDIR)/constraints/$(DESIGN).func.sdc
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_WORK := $(abspath $(FLOW_DIR))
PNR_RESULTS := $(PNR_WORK)/results/asap7/$(DESIGN)/base
PNR_LOGS := $(PNR_WORK)/logs/asap7/$(DESIGN)/base

# The netlist and SDC stand in for the flow's synthesis, so make is told never to rebuild them.
PNR_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(PNR_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) SDC_FILE=$(PNR_SDC) \
	-o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place place-report cts route final pnr-clean place-picture route-picture pnr-inputs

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

pnr-clean:
	rm -rf $(PNR_WORK)

# The picture is drawn by OpenROAD, since laypnr draws none
place-picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(PNR_RESULTS)/3_place.def \
	PICTURE_FILE=$(CURDIR)/runs/placed.png openroad -exit -no_init flow/picture.tcl

# Draw the routed layout at 0.33 um a pixel, about 800 pixels wide
route-picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(PNR_RESULTS)/6_final.def \
	PICTURE_FILE=$(CURDIR)/runs/routed.png PICTURE_RESOLUTION=0.33 openroad -exit -no_init flow/picture.tcl
