# Georgette-IDE build

DESIGN := georgette_ide
BUILD := build
NUM_CORES ?= 8

# Speed grade: empty for the 1.06 GHz grade (A0 and A1), 1200 for the 1.2 GHz grade, which is
# built from the same RTL in a folder of its own, with clk_core's period exported to the
# constraints, and signed off with a configuration of its own.
GRADE ?=
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
ifeq ($(GRADE),1200)
BUILD := build/g1200
export CORE_PERIOD_PS := 833
SIGNOFF_CONFIG := signoff/$(DESIGN)_1200.toml
CHECK_SIGNOFF_DIR := build/signoff/$(DESIGN)_1200
else ifneq ($(GRADE),)
$(error GRADE is empty or 1200, not $(GRADE))
endif

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_DIR := $(BUILD)/flow

RTL_FILES := $(shell sed -n '/"files"/,/]/p' design.json 2>/dev/null | head -200 | grep -o 'rtl/[A-Za-z0-9_]*\.sv' | awk '!seen[$$0]++')

PLACED_DEF := $(FLOW_DIR)/results/asap7/$(DESIGN)/base/3_place.def

.PHONY: all help early ci signoff signoff-run
all: final

help:
	@echo "make synth       synthesis of the RTL"
	@echo "make place       flow through global placement"
	@echo "make final       flow to GDS"
	@echo "make eco         timing ECO on the routed layout, to GDS"
	@echo "make views       hand-off views of the layout after the ECO"
	@echo "make equivalence equivalence of the last netlist with the RTL"
	@echo "make a1-synth    synthesis of stepping A1's patched RTL"
	@echo "make a1-eco      stepping A1, the metal change of the layout after the ECO stage"
	@echo "make a1-equivalence  equivalence of the A1 layout's netlist with the patched RTL"
	@echo "make check-own   own checks of A0 (a1-check-own for A1, check-xor for the layer XOR)"
	@echo "make model       protocol model checks (not in CI)"
	@echo "make ci          what CI runs"
	@echo "make signoff     the whole sign-off from a clean build"
	@echo "GRADE=1200       any of these for the 1.2 GHz grade, in build/g1200"

# Check the placed layout's constraints and taps
early:
	@test -f $(PLACED_DEF) || { echo "early: no placed DEF at $(PLACED_DEF), run make place"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(NUM_CORES) --out $(BUILD)/signoff-early

ci:
	bash .ci/run

# Rebuild both steppings and the 1.2 GHz grade to GDS, then run the whole sign-off and the own checks on each
# A1 is the metal change of the layout that the ECO stage leaves, so it is built after it.
signoff:
	$(MAKE) synth
	$(MAKE) final
	$(MAKE) eco
	$(MAKE) a1-synth
	$(MAKE) a1-eco
	$(MAKE) GRADE=1200 synth
	$(MAKE) GRADE=1200 final
	$(MAKE) GRADE=1200 eco
	$(MAKE) signoff-run

# Take the 1.2 GHz grade's pins from the 1.06 GHz grade's final layout
A0_FINAL_DEF := build/flow/results/asap7/$(DESIGN)/eco/6_final.def

.PHONY: pins-1200
pins-1200:
	@test -f $(A0_FINAL_DEF) || { echo "pins-1200: no final layout of the 1.06 GHz grade at $(A0_FINAL_DEF)"; exit 1; }
	python3 flow/pins_from_def.py $(A0_FINAL_DEF) flow/pins_1200.tcl

# Give SIGNOFF_FLAGS=--record after a change that moves the recorded figures
SIGNOFF_FLAGS ?=

SIGNOFF_A0_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_A1_CONFIG := signoff/$(DESIGN)_a1.toml
SIGNOFF_1200_CONFIG := signoff/$(DESIGN)_1200.toml

signoff-run:
	@test -z "$(GRADE)" || { echo "signoff-run: judges every grade, run it without GRADE"; exit 1; }
	@status=0; \
	signoff run $(SIGNOFF_A0_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-own || status=1; \
	signoff run $(SIGNOFF_A1_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) a1-check-own || status=1; \
	$(MAKE) check-xor || status=1; \
	signoff run $(SIGNOFF_1200_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) GRADE=1200 check-own || status=1; \
	$(MAKE) GRADE=1200 path-classes || status=1; \
	exit $$status

-include tools/*.mk
-include model/model.mk
-include checks/*.mk
-include eco/*.mk
