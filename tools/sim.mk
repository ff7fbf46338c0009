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

# Seed sweep of the testbench at both clk_core periods, every test of design.json's list over
# seeds 1 to BENCH_SWEEP_SEEDS; summary in runs/bench_sweep.rst.
# Every run is one simulator process on one thread; BENCH_SWEEP_JOBS run side by side.
BENCH_SWEEP_DIR := build/bench-sweep
BENCH_SWEEP_SEEDS ?= 100
BENCH_SWEEP_PERIODS ?= 0.943 0.833
BENCH_SWEEP_TESTS ?= $(shell $(call BENCH_FOUR_STATE_READ,print(" ".join(sorted({w.split("=")[1] for a in b["plusargs"] for w in a.split() if w.startswith("+test=")})))))
BENCH_SWEEP_JOBS ?= $(NUM_CORES)
bench_sweep_run = poppy sim -f $(BENCH_SWEEP_DIR)/files.f --top georgette_ide_tb --seed 1 -nospecify \
  --threads 1 --build-threads 1 --cache $(BENCH_SWEEP_DIR)/cache --timescale 1ns/1ps

.PHONY: bench-sweep
bench-sweep:
	@test -n "$(BENCH_SWEEP_TESTS)" || { echo "bench-sweep: design.json lists no test"; exit 1; }
	@rm -rf $(BENCH_SWEEP_DIR) && mkdir -p $(BENCH_SWEEP_DIR)/bench/logs
	@$(call BENCH_FOUR_STATE_READ,print("\n".join(d["files"] + b["files"]))) > $(BENCH_SWEEP_DIR)/files.f
	@ls tb/models/*.sv >> $(BENCH_SWEEP_DIR)/files.f
	@python3 checks/bench_sweep.py runs bench "$(BENCH_SWEEP_PERIODS)" "$(BENCH_SWEEP_TESTS)" $(BENCH_SWEEP_SEEDS) > $(BENCH_SWEEP_DIR)/runs.txt
	@$(bench_sweep_run) +test=workload +period_ns=0.943 > $(BENCH_SWEEP_DIR)/build.log 2>&1; \
	  grep -q '^BENCH PASS' $(BENCH_SWEEP_DIR)/build.log || { echo "bench-sweep: the bench does not build and pass test=workload, log in $(BENCH_SWEEP_DIR)/build.log"; exit 1; }
	@echo "bench-sweep: $$(wc -l < $(BENCH_SWEEP_DIR)/runs.txt) runs of $(BENCH_SWEEP_TESTS), $(BENCH_SWEEP_JOBS) at a time"
	@xargs -P $(BENCH_SWEEP_JOBS) -L 1 sh -c '$(bench_sweep_run) +test=$$2 +seed=$$3 +period_ns=$$1 > $(BENCH_SWEEP_DIR)/$$0/logs/$$2-$$1-$$3.log 2>&1; true' < $(BENCH_SWEEP_DIR)/runs.txt
	@python3 checks/bench_sweep.py summary $(BENCH_SWEEP_DIR) runs/bench_sweep.rst
