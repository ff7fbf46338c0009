# Stepping A1 metal ECO with laypnr on OpenROAD-flow-scripts

A1_VARIANT = a1
A1_RESULTS = $(PNR_WORK)/results/asap7/$(DESIGN)/$(A1_VARIANT)
A1_A0_LAYOUT ?= $(ECO_RESULTS)
A1_CORES = 8

.PHONY: a1-eco a1-frozen

# Rewire the spares of the routed A0 layout as a variant of its own, then report and stream it
# The flow's final checks expect the A0 tie cells on their nets, so the variant's final report
# runs the A1 checks instead. A layout that misses timing is still reported and streamed, so
# that it can be looked at, and the target then fails. a1-frozen compares it with A0.
a1-eco:
	@test -f $(A1_A0_LAYOUT)/6_final.odb || { echo "a1-eco: no routed A0 layout in $(A1_A0_LAYOUT), run make eco"; exit 1; }
	rm -f $(A1_RESULTS)/6_*
	@status=0; \
	$(PNR_MAKE) NUM_CORES=$(A1_CORES) FLOW_VARIANT=$(A1_VARIANT) \
	    A1_A0_DIR=$(abspath $(A1_A0_LAYOUT)) A1_SDC=$(PNR_FUNC_SDC) \
	    run RUN_SCRIPT=$(CURDIR)/flow/a1_eco.tcl RUN_LOG_NAME_STEM=6_0_a1 || status=1; \
	test -f $(A1_RESULTS)/6_1_fill.odb || exit 1; \
	$(PNR_MAKE) NUM_CORES=$(A1_CORES) FLOW_VARIANT=$(A1_VARIANT) \
	    PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/a1_checks.tcl do-6_report do-gds || exit 1; \
	cp $(A1_RESULTS)/6_1_fill.sdc $(A1_RESULTS)/6_final.sdc; \
	if [ $$status -ne 0 ]; then echo "a1-eco: the ECO stage failed, see 6_0_a1.log"; fi; \
	exit $$status

# Compare the A1 layout with A0: cells, fill, pins, outline, supplies and clock nets
a1-frozen:
	tclsh flow/a1_frozen.tcl $(A1_A0_LAYOUT)/6_final.def $(A1_RESULTS)/6_final.def
