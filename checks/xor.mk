# Layer XOR of the A0 and A1 layouts

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
XOR_A0 ?= $(FLOW_DIR)/results/asap7/$(DESIGN)/eco/6_final.gds
XOR_A1 ?= $(FLOW_DIR)/results/asap7/$(DESIGN)/a1/6_final.gds
XOR_LAYERS ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
XOR_THREADS ?= 4
XOR_LOG := $(BUILD)/checks/xor.log
XOR_SELFTEST_DIR ?= $(BUILD)/checks/xor_selftest
XOR_RUN = $(PYTHON_EXE) checks/layer_xor.py --layers $(XOR_LAYERS) --threads $(XOR_THREADS)

.PHONY: check-xor check-xor-selftest

check-xor check-xor-selftest: SHELL := /bin/bash
check-xor check-xor-selftest: .SHELLFLAGS := -o pipefail -c

# Compare A1 with A0, which may differ on M1 and above only
check-xor:
	@mkdir -p $(dir $(XOR_LOG))
	@rm -f $(XOR_LOG)
	@test -f $(XOR_A0) || { echo "check-xor: FAIL, no A0 layout at $(XOR_A0), run make eco" | tee $(XOR_LOG); exit 1; }
	@test -f $(XOR_A1) || { echo "check-xor: FAIL, no A1 layout at $(XOR_A1), build the a1 variant first" | tee $(XOR_LOG); exit 1; }
	@echo "check-xor: $(XOR_A0) against $(XOR_A1)"
	@$(XOR_RUN) $(XOR_A0) $(XOR_A1) | tee $(XOR_LOG)

# Show that the XOR fails on A0 against itself and on a moved cell, and passes on an added M3 wire
check-xor-selftest:
	@test -f $(XOR_A0) || { echo "check-xor-selftest: FAIL, no A0 layout at $(XOR_A0), run make eco"; exit 1; }
	@mkdir -p $(XOR_SELFTEST_DIR)
	@$(PYTHON_EXE) checks/layer_xor_cases.py $(XOR_A0) $(XOR_SELFTEST_DIR)
	@passed=0; failed=0; \
	for entry in "same:$(XOR_A0):nothing differs on M1" "moved_cell:$(XOR_SELFTEST_DIR)/moved_cell.gds:layers below M1 differ" \
	    "extra_m3:$(XOR_SELFTEST_DIR)/extra_m3.gds:PASS"; do \
	    name=$${entry%%:*}; rest=$${entry#*:}; copy=$${rest%%:*}; expected=$${rest#*:}; \
	    echo "check-xor-selftest: $$name, expecting '$$expected'"; \
	    $(XOR_RUN) $(XOR_A0) $$copy > $(XOR_SELFTEST_DIR)/$$name.log; status=$$?; \
	    verdict=$$(tail -1 $(XOR_SELFTEST_DIR)/$$name.log); \
	    echo "check-xor-selftest: $$name exit $$status, $$verdict"; \
	    if [[ $$expected == PASS && $$status == 0 ]] || [[ $$expected != PASS && $$status == 1 && $$verdict == *"$$expected"* ]]; then \
	        passed=$$((passed + 1)); \
	    else \
	        echo "check-xor-selftest: $$name gave the wrong verdict"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
