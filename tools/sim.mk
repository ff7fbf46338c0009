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
