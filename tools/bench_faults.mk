# Planted faults for the bench checks

# Each fault is a patch under checks/faults/, applied to a copy of the RTL. The bench run that
# the check belongs to must fail on the copy with the check's own error and pass on the RTL.
BENCH_FAULTS_DIR := build/bench-faults
BENCH_FAULTS_PERIODS ?= 0.943 0.833
BENCH_FAULTS_READ = python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
bench_faults_run = poppy sim -f $(1)/files.f --top georgette_ide_tb --seed 1 -nospecify \
  --threads 1 --build-threads 1 --cache $(1)/cache --timescale 1ns/1ps

# Patch, test, seed, and the error that the faulted run must report
define BENCH_FAULTS_TABLE
bench_take_race_order random 1 not the held tag that the interface gives
bench_response_bubble errors 1 fabric response output idle with fab_rsp_ready high
bench_idle_fill_waits idle 1 not quiet after
endef
export BENCH_FAULTS_TABLE

.PHONY: bench-faults
bench-faults:
	@rm -rf $(BENCH_FAULTS_DIR) && mkdir -p $(BENCH_FAULTS_DIR)/clean
	@$(BENCH_FAULTS_READ) > $(BENCH_FAULTS_DIR)/clean/files.f
	@ls tb/models/*.sv >> $(BENCH_FAULTS_DIR)/clean/files.f
	@printf '%s\n' "$$BENCH_FAULTS_TABLE" > $(BENCH_FAULTS_DIR)/faults.txt
	@status=0; runs=0; \
	while read -r name test seed error; do \
	  dir=$(BENCH_FAULTS_DIR)/$$name; \
	  echo "bench-faults: $$name, test=$$test seed $$seed, expecting \"$$error\""; \
	  mkdir -p $$dir && cp -r rtl $$dir/rtl; \
	  if ! patch -s -p1 --fuzz=0 -d $$dir < checks/faults/$$name.patch; then \
	    echo "bench-faults: checks/faults/$$name.patch does not apply"; status=1; continue; \
	  fi; \
	  sed "s|^rtl/|$$dir/rtl/|" $(BENCH_FAULTS_DIR)/clean/files.f > $$dir/files.f; \
	  for period in $(BENCH_FAULTS_PERIODS); do \
	    words="+test=$$test +seed=$$seed +period_ns=$$period"; \
	    log=$(BENCH_FAULTS_DIR)/clean/$$test-$$seed-$$period.log; \
	    test -f $$log || $(call bench_faults_run,$(BENCH_FAULTS_DIR)/clean) $$words < /dev/null > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "bench-faults:   clean  $$words passed"; \
	    else \
	      echo "bench-faults:   clean  $$words FAILED, log in $$log"; status=1; \
	    fi; \
	    log=$$dir/$$test-$$seed-$$period.log; \
	    $(call bench_faults_run,$$dir) $$words < /dev/null > $$log 2>&1; \
	    found=$$(grep -m1 "^ERROR cycle [0-9]*: .*$$error" $$log); \
	    if grep -q 'BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log && [ -n "$$found" ]; then \
	      echo "bench-faults:   faulty $$words failed as expected: $$found"; \
	    else \
	      echo "bench-faults:   faulty $$words did not fail with the expected error, log in $$log"; \
	      grep -m1 '^ERROR cycle' $$log; status=1; \
	    fi; \
	    runs=$$((runs + 2)); \
	  done; \
	done < $(BENCH_FAULTS_DIR)/faults.txt; \
	if [ $$status -eq 0 ]; then echo "bench-faults: $$runs runs, every fault caught and every clean run passed"; \
	else echo "bench-faults: FAILED"; fi; \
	exit $$status
