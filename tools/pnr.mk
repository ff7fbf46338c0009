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

.PHONY: floorplan place cts route final pnr-clean place-picture

# A new netlist or SDC starts the layout afresh
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/[1-6]_*
	cp $< $@

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.v
	rm -f $(PNR_RESULTS)/[2-6]_* $(PNR_RESULTS)/1_synth*
	cp $< $@

floorplan: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_MAKE) floorplan

place: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_MAKE) place 3_place.odb.def
	mv $(PNR_RESULTS)/3_place.odb.def $(PNR_RESULTS)/3_place.def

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
