#!/usr/bin/env bash
# R57 fault proof

set -u
run=$1
here=$(cd "$(dirname "$0")" && pwd)
top=georgette_ide
work=$(mkdir -p "$R57_DIR" && realpath "$R57_DIR")
cell_libs=$(printf '%s\n' $SYNTH_LIBS | grep -E 'SEQ_RVT|fakeram' | tr '\n' ' ')
if [ "$run" = control ]; then
    verdict="R57 CONTROL"
else
    verdict="R57 PROOF"
fi

finish() {
    echo "$verdict $1"
    exit "$2"
}

elapsed() {
    echo $(( $(date +%s) - $1 ))
}

# Run eqcheck from the same reset on both designs
# The golden is the clean RTL as gatesyn's reference, and the candidate is the faulted RTL
# after the project's synthesis script.
sequential_check() {
    local eq=$work/eqcheck
    rm -rf "$eq"
    mkdir -p "$eq/in"
    echo "r57: reference of the clean RTL"
    gatesyn ref --top $top $(printf -- '--lib %s ' $SYNTH_LIBS) \
        --findings "$eq/in/ref.findings" -o "$eq/in/ref.v" $(printf "$work/clean/%s " $R57_RTL) \
        > "$eq/ref.log" 2>&1 || { tail -20 "$eq/ref.log"; finish UNDECIDED 1; }

    echo "r57: synthesis of the faulted RTL, $R57_THREADS threads"
    local start=$(date +%s)
    SYNTH_LIBS="$SYNTH_LIBS" SYNTH_EFFORT= gatesyn tools/synth.tcl $top "$eq/synth" "$SYNTH_SDC" \
        "$R57_THREADS" $(printf "$work/fault/%s " $R57_RTL) \
        > "$eq/synth.log" 2>&1 || { tail -20 "$eq/synth.log"; finish UNDECIDED 1; }
    echo "r57: synthesis took $(elapsed $start) s"
    cp "$eq/synth/$top.v" "$eq/in/net.v"
    cp -r "$eq/synth/stages" "$eq/in/hints"

    echo "r57: eqcheck job $eq/job.yaml, at most $R57_EQCHECK_WALL_S s"
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/net.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$(printf "'%s', " $SYNTH_LIBS | sed 's/, $//')]"
        echo "mode: reset"
        echo "reset: {rst_core_n: 0, rst_ks_n: 0}"
        echo "reset_cycles: 3"
        echo "coarse_cells: true"
        echo "golden_x: dont_care"
        echo "clock: ['clk_core', 'clk_ks']"
        echo "control_rule: off"
        echo "constants: {scan_en: 0}"
        echo "clock_gates: as_enables"
        echo "hints: ['in/hints']"
        echo "budget_wall_s: $R57_EQCHECK_WALL_S"
        echo "threads: $R57_THREADS"
        echo "report_json: report.json"
        echo "log_file: eqcheck.log"
        echo "trace_vcd: difference.vcd"
    } > "$eq/job.yaml"

    start=$(date +%s)
    (cd "$eq" && eqcheck --config job.yaml > eqcheck.out 2>&1)
    eqcheck_status=$?
    grep -E 'Found difference for PO|Verdict' "$eq/eqcheck.out" | tail -2
    echo "r57: eqcheck exit $eqcheck_status after $(elapsed $start) s"
}

# Read both designs flat, with the keystream ingress as a box
# Cutting it and the SRAMs at their pins leaves one clock and makes their outputs free, so
# the results below hold for any keystream and any memory contents.
open_models() {
    open=$work/open
    rm -rf "$open"
    mkdir -p "$open"
    printf 'module TIELOx1_ASAP7_75t_R (output L);\n  assign L = 1'"'"'b0;\nendmodule\n' > "$open/tie.v"
    for side in clean fault; do
        echo "r57: flat reference of the $side RTL"
        gatesyn ref --top $top $(printf -- '--lib %s ' $SYNTH_LIBS) --blackbox ks_ingress \
            --findings "$open/$side.findings" -o "$open/$side.v" $(printf "$work/$side/%s " $R57_RTL) \
            > "$open/$side.ref.log" 2>&1 || { tail -20 "$open/$side.ref.log"; finish UNDECIDED 1; }
        yosys -q -l "$open/$side.read.log" -p "read_liberty -lib $cell_libs; \
            read_verilog -lib $open/$side.v.boxes; read_verilog $open/tie.v; \
            read_verilog -icells $open/$side.v; hierarchy -top $top; flatten; opt_clean; \
            write_json $open/$side.json" > /dev/null 2>&1 \
            || { tail -20 "$open/$side.read.log"; finish UNDECIDED 1; }
    done
}

to_aiger() {
    yosys -q -l "$2.yosys.log" -p "read_json $1; hierarchy -top $top; opt_clean; techmap; \
        opt -fast; dffunmap; setundef -anyseq; aigmap; opt_clean; write_aiger -zinit $2.aig" \
        > /dev/null 2>&1 || { tail -20 "$2.yosys.log"; finish UNDECIDED 1; }
}

# Prove that every write the clean design issues has another gate term beside it
invariant_check() {
    echo "r57: invariant, PDR for at most $R57_PDR_WALL_S s"
    python3 "$here/r57_proof.py" invariant "$open/clean.json" --out "$open/invariant" \
        || finish UNDECIDED 1
    to_aiger "$open/invariant.json" "$open/invariant"
    local start=$(date +%s)
    yosys-abc -c "read_aiger $open/invariant.aig; strash; print_stats; pdr -T $R57_PDR_WALL_S" \
        > "$open/invariant.abc.log" 2>&1
    grep -E 'i/o|Invariant F|Property|asserted' "$open/invariant.abc.log" | sed 's/\x1b\[[0-9;]*m//g'
    echo "r57: PDR took $(elapsed $start) s"
    grep -q 'Property proved' "$open/invariant.abc.log" || finish UNDECIDED 1
}

# Reach a write that rsp_active alone covers, so that the invariant is known not to be empty
sanity_check() {
    echo "r57: sanity, a write with rsp_active as its only gate term must be reached"
    python3 "$here/r57_proof.py" invariant "$open/clean.json" --out "$open/sanity" \
        --covering alloc_take,reserve_read,reserve_write,rsp_hdr_valid,u_tag.fill_store,u_tag.fill_discard \
        || finish UNDECIDED 1
    to_aiger "$open/sanity.json" "$open/sanity"
    local start=$(date +%s)
    yosys-abc -c "read_aiger $open/sanity.aig; strash; bmc3 -T $R57_PDR_WALL_S" \
        > "$open/sanity.abc.log" 2>&1
    grep -E 'asserted|No output' "$open/sanity.abc.log"
    echo "r57: BMC took $(elapsed $start) s"
    grep -q 'was asserted in frame' "$open/sanity.abc.log" || finish UNDECIDED 1
}

# Compare one step of both designs from a common state, where the clean write is covered
step_check() {
    echo "r57: one step of both designs from a common state"
    python3 "$here/r57_proof.py" step "$open/clean.json" --fault "$open/fault.json" --out "$open/step" \
        || finish UNDECIDED 1
    yosys -q -l "$open/step.yosys.log" -p "read_json $open/step.clean.json; \
        read_json $open/step.fault.json; read_verilog $open/step.v; hierarchy -top r57_step; \
        flatten; opt_clean; techmap; opt -fast; setundef -anyseq; aigmap; opt_clean; \
        write_aiger $open/step.aig" > /dev/null 2>&1 || { tail -20 "$open/step.yosys.log"; finish UNDECIDED 1; }
    yosys-abc -c "read_aiger $open/step.aig; strash; print_stats; iprove" > "$open/step.abc.log" 2>&1
    grep -E 'i/o|SATISFIABLE|UNDECIDED' "$open/step.abc.log" | sed 's/\x1b\[[0-9;]*m//g'
    step_proved=0
    grep -q '^UNSATISFIABLE' "$open/step.abc.log" && step_proved=1
    grep -qE '^(UNSATISFIABLE|SATISFIABLE)' "$open/step.abc.log" || finish UNDECIDED 1
}

# Copy the RTL and plant the fault
echo "r57: RTL copied into $work, fault from $R57_PATCH"
rm -rf "$work/clean" "$work/fault"
for side in clean fault; do
    mkdir -p "$work/$side"
    cp -r rtl "$work/$side/"
done
patch -s -p1 -d "$work/fault" < "$R57_PATCH" || finish UNDECIDED 1

sequential_check

# Expect the control fault to be found, by eqcheck and not proved by the stand-in
if [ "$run" = control ]; then
    [ $eqcheck_status -eq 1 ] || finish FAIL 1
    open_models
    step_check
    [ $step_proved -eq 0 ] || { echo "r57: the one-step check proved the control fault"; finish FAIL 1; }
    echo "r57: the one-step check finds a difference too"
    finish "NOT EQUIVALENT" 0
fi

case $eqcheck_status in
    0) finish PASS 0 ;;
    1) finish FAIL 1 ;;
    2) echo "r57: eqcheck gave no answer, so the open tools take the proof" ;;
    *) finish UNDECIDED 1 ;;
esac

open_models
invariant_check
sanity_check
step_check
[ $step_proved -eq 1 ] || finish UNDECIDED 1
echo "r57: proved by the open tools, the invariant and the one-step check together"
finish PASS 0
