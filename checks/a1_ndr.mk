# Clock NDR spacing of the nets that stepping A1 rewired

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
A1_NDR_START ?= $(ECO_RESULTS)/6_final.def
A1_NDR_FINAL ?= $(FLOW_DIR)/results/asap7/$(DESIGN)/a1/6_final.def
A1_NDR_DIR := $(BUILD)/a1/checks
A1_NDR_PLATFORM := $(FLOW_HOME)/platforms/asap7
A1_NDR_PLANT := $(A1_NDR_DIR)/ndr_plant.def
a1_ndr_run = PLATFORM_DIR=$(A1_NDR_PLATFORM) A1_NDR_START=$(A1_NDR_START) A1_NDR_FINAL=$(1) \
	openroad -python -exit checks/a1_ndr_spacing.py

.PHONY: a1-ndr a1-ndr-fault

a1-ndr a1-ndr-fault: SHELL := /bin/bash
a1-ndr a1-ndr-fault: .SHELLFLAGS := -o pipefail -c

# Measure the rewired nets against the NDR nets of the A1 layout
a1-ndr:
	@mkdir -p $(A1_NDR_DIR)
	@$(call a1_ndr_run,$(A1_NDR_FINAL)) 2>&1 | tee $(A1_NDR_DIR)/ndr.log

# Show that the check fails on a copy of A1 with one wire planted beside a root-net wire
a1-ndr-fault:
	@mkdir -p $(A1_NDR_DIR)
	@$(PYTHON_EXE) checks/a1_ndr_plant.py $(A1_NDR_START) $(A1_NDR_FINAL) \
	    $(A1_NDR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(A1_NDR_PLANT) | tee $(A1_NDR_DIR)/ndr_plant.log
	@net=$$(sed -n 's/^Planted net \([^ :]*\):.*/\1/p' $(A1_NDR_DIR)/ndr_plant.log); \
	test -n "$$net" || { echo "a1-ndr-fault: FAIL, nothing was planted"; exit 1; }; \
	log=$(A1_NDR_DIR)/ndr_fault.log; \
	echo "a1-ndr-fault: checking $(A1_NDR_PLANT), log in $$log"; \
	$(call a1_ndr_run,$(A1_NDR_PLANT)) > $$log 2>&1; status=$$?; \
	grep -E '^(FIGURE|Violations|  violation|A1 NDR|FAIL)' $$log; \
	if [ $$status -eq 1 ] && [ "$$(tail -1 $$log)" = "A1 NDR CHECK FAIL" ] && grep -qF "violation: $$net to " $$log; then \
	    echo "a1-ndr-fault: PASS, the check failed with exit 1 and named $$net"; \
	else \
	    echo "a1-ndr-fault: FAIL, the check gave exit $$status and did not report $$net as expected"; exit 1; \
	fi
