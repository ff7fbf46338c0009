# Equivalence with eqcheck

EQCHECK_DIR := $(BUILD)/eqcheck
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_HINTS ?= $(SYNTH_DIR)/stages
EQCHECK_WALL_S ?= 5400

# Synthesis libraries, and SLVT for cells that repair takes in layout
EQCHECK_LIBS = $(SYNTH_LIBS) \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
EQCHECK_COMMA := ,
EQCHECK_SPACE := $(subst ,, )
EQCHECK_LIB_LIST = $(subst $(EQCHECK_SPACE),$(EQCHECK_COMMA) ,$(foreach lib,$(strip $(EQCHECK_LIBS)),'$(lib)'))

.PHONY: equivalence equivalence-placed

# Prove the placed netlist, scan chains included, against the RTL
equivalence-placed:
	$(MAKE) equivalence EQCHECK_NETLIST=$(FLOW_DIR)/results/asap7/$(DESIGN)/base/3_place.v
equivalence:
	@test -s $(EQCHECK_NETLIST) || { echo "eqcheck: no netlist at $(EQCHECK_NETLIST)"; exit 1; }
	@newer="$$(find $(RTL_FILES) -newer $(EQCHECK_NETLIST))"; \
	    if [ -n "$$newer" ]; then echo "eqcheck: RTL changed after the netlist was built:" $$newer; exit 1; fi
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/in
	@echo "eqcheck: reference from $(words $(RTL_FILES)) RTL files, without scan_out"
	@gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; echo "eqcheck: no reference"; exit 1; }
	@echo "eqcheck: candidate $(EQCHECK_NETLIST), scan_out made an inner wire"
	@perl -0pe 's{(module\s+$(DESIGN)\s*\()([^;]*?)(\)\s*;)}{$$1 . join(",", grep { !/^\s*scan_out\s*\z/ } split(/,/, $$2)) . $$3}se; \
	    s{^(\s*)output\s+(\[[^\]]*\]\s*)?scan_out\s*;}{$${1}wire $${2}scan_out;}m' \
	    $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/net.v
	@! grep -qE '^\s*output\s.*\bscan_out\s*;' $(EQCHECK_DIR)/in/net.v || { echo "eqcheck: scan_out is still a port"; exit 1; }
	@if [ -d $(EQCHECK_HINTS) ]; then cp -r $(EQCHECK_HINTS) $(EQCHECK_DIR)/in/hints; fi
	@{ \
	    echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: '$(DESIGN)'"; \
	    echo "verilog_design2_top: '$(DESIGN)'"; \
	    echo "liberty_files: [$(EQCHECK_LIB_LIST)]"; \
	    echo "mode: replace"; \
	    if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_DIR)/in/ref.findings; then \
	        echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	    echo "coarse_cells: true"; \
	    echo "clock: ['clk_core', 'clk_ks']"; \
	    echo "control_rule: off"; \
	    echo "constants: {scan_en: 0}"; \
	    if [ -d $(EQCHECK_DIR)/in/hints ]; then \
	        echo "hints: ['in/hints']"; \
	        sed -n 's/^# the job needs //p' $(EQCHECK_DIR)/in/hints/hints.lec; fi; \
	    echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	    echo "threads: $(SYNTH_THREADS)"; \
	    echo "report_json: report.json"; \
	    echo "log_file: eqcheck.log"; \
	} > $(EQCHECK_DIR)/job.yaml
	@echo "eqcheck: job $(EQCHECK_DIR)/job.yaml, at most $(EQCHECK_WALL_S) s"
	@cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -E 'Verdict|error|ERROR' eqcheck.out | tail -5; \
	    echo "eqcheck: exit $$status"; exit $$status
