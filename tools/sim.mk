# Simulation with poppy

# Four-state run from X, with timing checks and specify paths off, on at most four threads
# $(1) file list, $(2) top, $(3) log, $(4) more words such as plusargs
sim_run = poppy sim -f $(1) --top $(2) --seed 1 -nospecify --threads 4 --build-threads 4 $(4) > $(3) 2>&1

# Sequential cells start from a random state instead of X
SIM_RANDOM_START := -initreg random:1

# Every bench run of design.json in four states, as sign-off runs them in Verilator
BENCH_FOUR_STATE_DIR := $(BUILD)/bench-four-state
BENCH_FOUR_STATE_READ = python3 -c 'import json, sys; d = json.load(open("design.json")); b = d["bench"]; $(1)'

.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(BENCH_FOUR_STATE_DIR)
	@$(call BENCH_FOUR_STATE_READ,print("\n".join(d["files"] + b["files"])))  > $(BENCH_FOUR_STATE_DIR)/files.f
	@ls tb/models/*.sv >> $(BENCH_FOUR_STATE_DIR)/files.f
	@$(call BENCH_FOUR_STATE_READ,print("\n".join(b["plusargs"]))) > $(BENCH_FOUR_STATE_DIR)/runs.txt
	@test -s $(BENCH_FOUR_STATE_DIR)/runs.txt || { echo "bench-four-state: design.json lists no bench run"; exit 1; }
	@top=$$($(call BENCH_FOUR_STATE_READ,print(b["top"]))); \
	period=$$($(call BENCH_FOUR_STATE_READ,print(d["clocks"][0]["period_ns"]))); \
	status=0; \
	while read -r words; do \
	  name=$$(echo "$$words" | tr -d '+' | tr ' =' '_-'); \
	  log=$(BENCH_FOUR_STATE_DIR)/$$name.log; \
	  echo "bench-four-state: $$words"; \
	  if $(call sim_run,$(BENCH_FOUR_STATE_DIR)/files.f,$$top,$$log,--timescale 1ns/1ps $$words +period_ns=$$period) \
	     && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench-four-state: $$words passed"; \
	  else \
	    echo "bench-four-state: $$words FAILED, log in $$log"; \
	    status=1; \
	  fi; \
	done < $(BENCH_FOUR_STATE_DIR)/runs.txt; \
	exit $$status

# Seed sweep of the released testbench at both clk_core periods, with tb/ as released and with a
# copy that carries checks/bench/model_take_race.patch; summary in runs/bench_sweep.rst.
# Every run is one simulator process on one thread; BENCH_SWEEP_JOBS run side by side.
BENCH_SWEEP_DIR := build/bench-sweep
BENCH_SWEEP_SEEDS ?= 100
BENCH_SWEEP_PERIODS ?= 0.943 0.833
BENCH_SWEEP_TESTS ?= workload random errors config duplicates waitlimit resets_alone resets_both idle refill protocol
BENCH_SWEEP_JOBS ?= $(NUM_CORES)
bench_sweep_run = poppy sim -f $(BENCH_SWEEP_DIR)/$(1)/files.f --top georgette_ide_tb --seed 1 -nospecify \
  --threads 1 --build-threads 1 --cache $(BENCH_SWEEP_DIR)/$(1)/cache --timescale 1ns/1ps

.PHONY: bench-sweep
bench-sweep:
	@rm -rf $(BENCH_SWEEP_DIR) && mkdir -p $(BENCH_SWEEP_DIR)/released/logs $(BENCH_SWEEP_DIR)/corrected/logs
	@cp -r tb $(BENCH_SWEEP_DIR)/corrected/tb
	@patch -s -d $(BENCH_SWEEP_DIR)/corrected -p1 < checks/bench/model_take_race.patch
	@$(call BENCH_FOUR_STATE_READ,print("\n".join(d["files"] + b["files"]))) > $(BENCH_SWEEP_DIR)/released/files.f
	@ls tb/models/*.sv >> $(BENCH_SWEEP_DIR)/released/files.f
	@sed 's|^tb/|$(BENCH_SWEEP_DIR)/corrected/tb/|' $(BENCH_SWEEP_DIR)/released/files.f > $(BENCH_SWEEP_DIR)/corrected/files.f
	@python3 checks/bench_sweep.py runs "released corrected" "$(BENCH_SWEEP_PERIODS)" "$(BENCH_SWEEP_TESTS)" $(BENCH_SWEEP_SEEDS) > $(BENCH_SWEEP_DIR)/runs.txt
	@for v in released corrected; do \
	  $(call bench_sweep_run,$$v) +test=workload +period_ns=0.943 > $(BENCH_SWEEP_DIR)/$$v/build.log 2>&1; \
	  grep -q '^BENCH PASS' $(BENCH_SWEEP_DIR)/$$v/build.log || { echo "bench-sweep: $$v bench does not build and pass test=workload, log in $(BENCH_SWEEP_DIR)/$$v/build.log"; exit 1; }; \
	done
	@echo "bench-sweep: $$(wc -l < $(BENCH_SWEEP_DIR)/runs.txt) runs, $(BENCH_SWEEP_JOBS) at a time"
	@xargs -P $(BENCH_SWEEP_JOBS) -L 1 sh -c '$(call bench_sweep_run,$$0) +test=$$2 +seed=$$3 +period_ns=$$1 > $(BENCH_SWEEP_DIR)/$$0/logs/$$2-$$1-$$3.log 2>&1; true' < $(BENCH_SWEEP_DIR)/runs.txt
	@python3 checks/bench_sweep.py summary $(BENCH_SWEEP_DIR) runs/bench_sweep.rst
