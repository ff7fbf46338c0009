# Georgette-IDE build

DESIGN := georgette_ide
BUILD := build
NUM_CORES ?= 8

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_DIR := $(BUILD)/flow
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

RTL_FILES := $(shell sed -n '/"files"/,/]/p' design.json 2>/dev/null | head -200 | grep -o 'rtl/[A-Za-z0-9_]*\.sv' | awk '!seen[$$0]++')

.PHONY: all help
all: final

help:
	@echo "make synth       synthesis of the RTL"
	@echo "make place       flow through global placement"
	@echo "make final       flow to GDS"
	@echo "make eqcheck     equivalence of the last netlist with the RTL"
	@echo "make model       protocol model checks (not in CI)"
	@echo "make ci          what CI runs"
	@echo "make signoff     the whole sign-off from a clean build"

-include tools/*.mk
-include model/model.mk
-include checks/*.mk
