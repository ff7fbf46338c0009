# R57 fault proof with eqcheck, and Yosys with ABC where eqcheck gives no answer

R57_DIR = $(BUILD)/r57
R57_THREADS ?= 4
R57_EQCHECK_WALL_S ?= 600
R57_PDR_WALL_S ?= 600
R57_FAULT_PATCH ?= checks/faults/r57_write_now.patch
R57_CONTROL_PATCH ?= checks/faults/r57_control.patch

R57_ENV = R57_THREADS=$(R57_THREADS) R57_EQCHECK_WALL_S=$(R57_EQCHECK_WALL_S) \
    R57_PDR_WALL_S=$(R57_PDR_WALL_S) R57_RTL="$(RTL_FILES)" \
    SYNTH_LIBS="$(strip $(SYNTH_LIBS))" SYNTH_SDC=$(SYNTH_SDC)

.PHONY: prove-r57 prove-r57-control

# Prove the R57 fault unreachable: PASS, FAIL or UNDECIDED on the last line
prove-r57:
	@$(R57_ENV) R57_DIR=$(R57_DIR) R57_PATCH=$(R57_FAULT_PATCH) bash tools/r57_proof.sh prove

# Run the same proof on an observable fault, which must come out not equivalent
prove-r57-control:
	@$(R57_ENV) R57_DIR=$(R57_DIR)/control R57_PATCH=$(R57_CONTROL_PATCH) bash tools/r57_proof.sh control
