# Stepping A1 equivalence with eqcheck

A1_EQUIVALENCE_DIR ?= $(A1_DIR)/eqcheck

# Run the equivalence target of eqcheck.mk on another netlist
# $(1) netlist, $(2) working folder, $(3) hints, $(4) RTL files
a1_prove = $(MAKE) --no-print-directory equivalence EQCHECK_NETLIST=$(1) EQCHECK_DIR=$(2) \
    EQCHECK_HINTS=$(3) RTL_FILES="$(4)"

# Take EQCHECK_NETLIST from the command line as the A1 netlist, as for A0
ifeq ($(origin EQCHECK_NETLIST),command line)
A1_NETLIST ?= $(EQCHECK_NETLIST)
endif
