# Stepping A1 sources and netlists

A1_MAKEFILE := $(lastword $(MAKEFILE_LIST))
A1_DIR := $(BUILD)/a1
A1_SOURCE_TREE := $(A1_DIR)/src
A1_SOURCE_STAMP := $(A1_DIR)/src.sha256
A1_RTL_PATCH := eco/a1_rtl.patch
A1_BENCH_PATCH := eco/a1_bench.patch

# Everything that the bench and sign-off reach through design.json
# The layout settings load their hooks from their own folder, so all of flow/ is copied.
A1_COPIED_DIRS := rtl tb constraints flow
A1_COPIED_FILES := design.json doc/interface.rst

A1_INPUT_LIST = { find $(A1_COPIED_DIRS) $(A1_COPIED_FILES) $(A1_MAKEFILE) -type f; \
    ls $(A1_RTL_PATCH) $(A1_BENCH_PATCH) 2>/dev/null; } | LC_ALL=C sort

A1_RTL_LIST = python3 -c 'import json, sys; \
    print(" ".join(json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
    $(A1_SOURCE_TREE)

# Name the copy's files from the project's root, as sign-off reads design.json from there
A1_ROOT_PATHS = python3 -c 'import json, sys; \
    path = sys.argv[1] + "/design.json"; prefix = sys.argv[2] + "/"; design = json.load(open(path)); \
    lists = [design, design.get("bench", {})]; \
    lists.append(design.get("flow", {})); \
    [part.__setitem__(key, [prefix + name for name in part[key]] if isinstance(part[key], list) else prefix + part[key]) \
        for part in lists for key in ("files", "inc", "data", "spec", "model", "config", "sdc") if key in part]; \
    open(path, "w").write(json.dumps(design, indent=2) + "\n")'

A1_PATH_CHECK = python3 -c 'import json, os, sys; \
    strings = lambda item: [text for value in (item.values() if isinstance(item, dict) else item) \
        for text in strings(value)] if isinstance(item, (dict, list)) else [item] if isinstance(item, str) else []; \
    paths = [text for text in strings(json.load(open(sys.argv[1] + "/design.json"))) if "/" in text]; \
    missing = [path for path in paths if not os.path.exists(path)]; \
    print("a1-source: %d paths in design.json, %d missing from the copy" % (len(paths), len(missing)), *missing); \
    sys.exit(1 if missing else 0)'

.PHONY: a1-source a1-synth a1-equivalence

# Copy and patch the sources
# The patches are applied without fuzz, so that one written against other RTL fails
# instead of landing in a guessed place. A patched file takes the date of the newer of
# its original and its patch, not the time of the copy, so that a copy rebuilt with the
# same content does not look newer than a netlist made from it. The old copy is removed
# before the new one is made, so that a failed patch leaves no stale sources behind.
a1-source:
	@test -f $(A1_RTL_PATCH) || { echo "a1-source: no $(A1_RTL_PATCH)"; exit 1; }
	@test -f $(A1_BENCH_PATCH) || echo "a1-source: no $(A1_BENCH_PATCH), the bench is not patched"
	@mkdir -p $(A1_DIR)
	@hash=$$($(A1_INPUT_LIST) | xargs sha256sum | sha256sum | cut -c1-64); \
	if [ -f $(A1_SOURCE_TREE)/design.json ] && [ "$$hash" = "$$(cat $(A1_SOURCE_STAMP) 2>/dev/null)" ]; then \
	    echo "a1-source: $(A1_SOURCE_TREE) is up to date with its inputs ($$hash)"; exit 0; \
	fi; \
	echo "a1-source: inputs changed ($$hash), copying anew into $(A1_SOURCE_TREE)"; \
	rm -rf $(A1_SOURCE_TREE) $(A1_SOURCE_TREE).new $(A1_SOURCE_STAMP); \
	mkdir -p $(A1_SOURCE_TREE).new; \
	cp -p -r --parents $(A1_COPIED_DIRS) $(A1_COPIED_FILES) $(A1_SOURCE_TREE).new/ || exit 1; \
	for patch_file in $(A1_RTL_PATCH) $(A1_BENCH_PATCH); do \
	    test -f $$patch_file || continue; \
	    log=$(A1_DIR)/$$(basename $$patch_file .patch).log; \
	    echo "a1-source: applying $$patch_file"; \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(A1_SOURCE_TREE).new \
	        -i $(CURDIR)/$$patch_file > $$log 2>&1 || { cat $$log; echo "a1-source: $$patch_file does not apply"; exit 1; }; \
	    sed -n "s/^patching file //p" $$log | tr -d "'" | while read -r name; do \
	        echo "a1-source:   $$name"; \
	        reference=$$patch_file; \
	        if [ -f "$$name" ] && [ "$$name" -nt "$$patch_file" ]; then reference=$$name; fi; \
	        if [ -f "$(A1_SOURCE_TREE).new/$$name" ]; then touch -r "$$reference" "$(A1_SOURCE_TREE).new/$$name"; fi; \
	    done; \
	done; \
	$(A1_ROOT_PATHS) $(A1_SOURCE_TREE).new $(A1_SOURCE_TREE) || exit 1; \
	mv $(A1_SOURCE_TREE).new $(A1_SOURCE_TREE) || exit 1; \
	$(A1_PATH_CHECK) $(A1_SOURCE_TREE) || { rm -rf $(A1_SOURCE_TREE); exit 1; }; \
	echo "$$hash" > $(A1_SOURCE_STAMP); \
	echo "a1-source: wrote $(A1_SOURCE_TREE)"

# Synthesize the patched RTL
# A0's synthesis rule decides by date, so the A1 netlist is removed first whenever the
# A1 RTL or constraints differ in content from those it was made from.
A1_SYNTH_DIR := $(A1_DIR)/synth
A1_SYNTH_NETLIST := $(A1_SYNTH_DIR)/$(DESIGN).v
A1_SYNTH_SDC := $(A1_SOURCE_TREE)/constraints/$(DESIGN).func.sdc
A1_SYNTH_STAMP := $(A1_SYNTH_DIR)/rtl.sha256

a1-synth: a1-source
	@rtl_files="$$($(A1_RTL_LIST))"; \
	hash=$$(cat $$rtl_files $(A1_SYNTH_SDC) | sha256sum | cut -c1-64); \
	if [ "$$hash" != "$$(cat $(A1_SYNTH_STAMP) 2>/dev/null)" ]; then \
	    echo "a1-synth: RTL new to synthesis ($$hash)"; rm -f $(A1_SYNTH_NETLIST) $(A1_SYNTH_STAMP); \
	fi; \
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(A1_SYNTH_DIR) SYNTH_NETLIST=$(A1_SYNTH_NETLIST) \
	    SYNTH_SDC=$(A1_SYNTH_SDC) RTL_FILES="$$rtl_files" || exit 1; \
	echo "$$hash" > $(A1_SYNTH_STAMP); \
	echo "a1-synth: $(A1_SYNTH_NETLIST) is up to date"

# Prove the A1 layout's netlist equal to the patched RTL
# The hints come from the A1 synthesis, and give the check its rule for clock gates.
A1_NETLIST ?= $(FLOW_DIR)/results/asap7/$(DESIGN)/a1/6_final.v
A1_EQUIVALENCE_HINTS ?= $(A1_SYNTH_DIR)/stages

a1-equivalence: a1-synth
	@test -s $(A1_NETLIST) || { \
	    echo "a1-equivalence: no A1 netlist at $(A1_NETLIST)"; \
	    echo "a1-equivalence: build the A1 ECO variant first, or give another netlist as A1_NETLIST"; exit 1; }
	@test -d $(A1_EQUIVALENCE_HINTS) || { echo "a1-equivalence: no hints at $(A1_EQUIVALENCE_HINTS)"; exit 1; }
	@echo "a1-equivalence: $(A1_NETLIST) against the RTL in $(A1_SOURCE_TREE)"
	@rtl_files="$$($(A1_RTL_LIST))"; \
	$(call a1_prove,$(A1_NETLIST),$(A1_EQUIVALENCE_DIR),$(A1_EQUIVALENCE_HINTS),$$rtl_files)

# Run the own checks on the A1 layout
# They read the A1 sources for the RTL and the bench, and sign-off's A1 parasitics.
A1_CHECK_DIR := $(A1_DIR)/checks
A1_BENCH_LIST = python3 -c 'import json, sys; \
    print(" ".join(json.load(open(sys.argv[1] + "/design.json"))["bench"]["files"]))' \
    $(A1_SOURCE_TREE)

.PHONY: a1-check-own

a1-check-own: a1-source
	@rtl_files="$$($(A1_RTL_LIST))"; bench_files="$$($(A1_BENCH_LIST))"; \
	status=0; \
	$(MAKE) --no-print-directory check-own CHECK_DIR=$(A1_CHECK_DIR) \
	    CHECK_RESULTS=$(FLOW_DIR)/results/asap7/$(DESIGN)/a1 CHECK_SIGNOFF_DIR=$(BUILD)/signoff/$(DESIGN)-a1 \
	    RTL_FILES="$$rtl_files" CHECK_BENCH_FILES="$$bench_files" || status=1; \
	echo "=== a1-probe"; \
	$(MAKE) --no-print-directory a1-probe || status=1; \
	echo "=== a1-frozen"; \
	$(MAKE) --no-print-directory a1-frozen > $(A1_CHECK_DIR)/frozen.log 2>&1 || status=1; \
	grep -E '^(A1 frozen: [0-9]+ (cells|clock)|A1 frozen: clock net|FAIL|A1 frozen check)' $(A1_CHECK_DIR)/frozen.log; \
	echo "=== a1-ndr"; \
	$(MAKE) --no-print-directory a1-ndr > $(A1_CHECK_DIR)/ndr_run.log 2>&1 || status=1; \
	grep -E '^(FIGURE|Violations|  violation|A1 NDR|FAIL)' $(A1_CHECK_DIR)/ndr_run.log; \
	echo "=== a1-ndr-fault"; \
	$(MAKE) --no-print-directory a1-ndr-fault > $(A1_CHECK_DIR)/ndr_fault_run.log 2>&1 || status=1; \
	grep -E '^a1-ndr-fault' $(A1_CHECK_DIR)/ndr_fault_run.log; \
	exit $$status

# Run every A1 bench run with the probe top
# The probe bench reaches inside the design (the stale verdict's cycle and the pad store gate),
# which sign-off's bench may not, so it runs here in four states.
A1_PROBE_DIR := $(A1_DIR)/probe
A1_PROBE_READ = python3 -c 'import json, sys; d = json.load(open(sys.argv[1] + "/design.json")); b = d["bench"]; $(1)' $(A1_SOURCE_TREE)

.PHONY: a1-probe

a1-probe: a1-source
	@$(CHECK_SIM)mkdir -p $(A1_PROBE_DIR)
	@{ $(call A1_PROBE_READ,print("\n".join(d["files"] + b["files"]))); \
	   echo $(A1_SOURCE_TREE)/tb/a1_probe_tb.sv; ls $(A1_SOURCE_TREE)/tb/models/*.sv; } > $(A1_PROBE_DIR)/files.f
	@$(call A1_PROBE_READ,print("\n".join(b["plusargs"]))) > $(A1_PROBE_DIR)/runs.txt
	@period=$$($(call A1_PROBE_READ,print(d["clocks"][0]["period_ns"]))); status=0; \
	while read -r words; do \
	  name=$$(echo "$$words" | tr -d '+' | tr ' =' '_-'); log=$(A1_PROBE_DIR)/$$name.log; \
	  if $(call sim_run,$(A1_PROBE_DIR)/files.f,georgette_ide_a1_probe_tb,$$log,--timescale 1ns/1ps $$words +period_ns=$$period) \
	     && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "a1-probe: $$words passed"; \
	  else \
	    echo "a1-probe: $$words FAILED, log in $$log"; status=1; \
	  fi; \
	done < $(A1_PROBE_DIR)/runs.txt; \
	exit $$status
