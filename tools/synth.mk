# Synthesis with gatesyn

SYNTH_SDC := constraints/$(DESIGN).func.sdc
SYNTH_THREADS := $(shell n=$(NUM_CORES); [ "$$n" -gt 8 ] && n=8; echo $$n)
SYNTH_LOG := $(SYNTH_DIR)/synth.log

# Slow corner, RVT first, macro last
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT := RVT LVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT), \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(SYNTH_LIB_DIR)/fakeram7_128x64.lib

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl tools/synth.mk $(SYNTH_SDC) $(RTL_FILES) design.json
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	@echo "synth: gatesyn on $(words $(RTL_FILES)) files, $(SYNTH_THREADS) threads, log in $(SYNTH_LOG)"
	@SYNTH_LIBS="$(strip $(SYNTH_LIBS))" gatesyn --run-record $(SYNTH_DIR)/run.json \
	    tools/synth.tcl $(DESIGN) $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_THREADS) $(RTL_FILES) \
	    > $(SYNTH_LOG) 2>&1 || { tail -40 $(SYNTH_LOG); echo "synth: gatesyn failed"; exit 1; }
	@grep -E '^(synth:|Note: \[(FLOW-04[0-6]|SEQ-011|PROOF-001)\]|Warning:|ERROR)' $(SYNTH_LOG) \
	    > $(SYNTH_DIR)/excerpt.txt || true
	@cat $(SYNTH_DIR)/excerpt.txt
	@test -s $@ || { echo "synth: no netlist"; exit 1; }
