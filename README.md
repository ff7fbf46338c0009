# Georgette-IDE

Georgette-IDE is the encrypted memory-link bridge of an HBM-attached accelerator chiplet.
It encrypts fabric writes in counter mode with a truncated 96-bit GCM tag, sends reads and writes over a credit-based die-to-die link, and decrypts and checks read responses that return out of order.
It is one flat block on ASAP7 with 22 SRAM macros (20 for the pad store, 2 for tag state), closed at 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C with 5% OCV.
Two revisions ship at that speed: A0, and A1, a metal-only change of the routed A0 that adds, with spare cells, the stale-pad guard, with a stale response's beats kept ahead of the matching response's, and the keystream prefetch.
A second speed grade runs `clk_core` at 1.2 GHz (0.833 ns), built from the same RTL in the same outline and pins.

![Routed layout](runs/routed.png)

The routed A0 layout, with the SRAM macros drawn over the routing: link pins south, fabric pins north, keystream west, clocks, resets and scan east, and the pad store in two rows of ten macros with the tag-state pair above them.
A1 differs from it in M2 to M7 and V1 to V6 only (runs/layer_xor.txt), and the 1.2 GHz grade's layout is runs/routed_1200.png.

## Targets

A1 was changed after release 1.1 so that a stale response and the matching response for the same read no longer interleave their beats on the fabric (commits 77839c7 to 9c3ecd7, runs/a1_order.rst).
Its figures come from the build of commit 21ea6d1 in this checkout: A0 rebuilt from the committed files (the same netlist and flow as below), A1's synthesis and metal change, and then `signoff run signoff/georgette_ide_a1.toml --record`, which gave **SIGNOFF PASS** (29 passed, frozen included) and renewed A1's rows of runs/signoff.csv, with `make a1-check-own` and the layer XOR, all passed.
A1's bench then gained cases for other tags, two stale responses of one read and the receive credits (commit 03f0302). On a fresh build folder of that commit (A0 rebuilt, A1's synthesis and metal change), `signoff run signoff/georgette_ide_a1.toml --record` again gave **SIGNOFF PASS** (29 passed) with every recorded figure unchanged and the same coverage and mutant figures, and `make a1-check-own` (every own check, the 12 probe runs, the comparison with A0 and the NDR check) and the layer XOR passed (runs/a1_order.rst).
On the same build `signoff run signoff/georgette_ide_a1.toml --release` gave **SIGNOFF PASS** (30 passed, frozen and record included, 67 minutes on 6 threads), and `make views VIEWS_VARIANT=a1` wrote A1's views, whose views check and both stand-alone SDC checks passed.
A0 and the 1.2 GHz grade were not signed off again, because none of their inputs changed.

The A0 and grade figures come from one fresh clone of commit afc4ae2 (testbench 1.1) with an empty build folder and an empty HOME.
There `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` ran synthesis, layout to GDS and the ECO stage of A0, A1's synthesis and metal change, synthesis, layout and the ECO stage of the 1.2 GHz grade, and then the whole `signoff run` and the own checks of each, the layer XOR and the grade's path classes, in 200 minutes with status 0 (runs/grade_3.rst).
A0 gave **SIGNOFF PASS** (28 passed), A1 gave **SIGNOFF PASS** (29 passed, frozen included), and the 1.2 GHz grade gave **SIGNOFF PASS** (29 passed, frozen included).
Every own check of all three passed, A1's comparison with A0 and its clock NDR check included, and the layer XOR passed.
The three final layouts are byte for byte those of the clean build of f53d79a (A0's is the one first signed off at commit 005b092), and runs/signoff.csv was renewed from this run (only the power of A0 and A1 moved, in the last digit: 127.659 to 127.657 and 127.690 to 127.689 mW).
Later commits change documents, records and A1's patches and scripts only.
CI (`.ci/run`, fresh clone, empty HOME, four lanes of 4 threads) passed on commit 0766b12, with A1's response order, its bench and the A1 tag check bound in the interface: 15 steps, 0 failed, about 21 minutes (the grade's lane, 1,283 s).
Figures marked as estimates rest on the SRAM's typical-only timing view and its Liberty power.

| target | limit | A0, 1.06 GHz | A1, 1.06 GHz | 1.2 GHz grade | from |
|---|---|---|---|---|---|
| setup slack, SS | at least 0 | +65.4 ps (func), +605.5 ps (shift) | +47.3 ps (func), +605.5 ps (shift) | +29.9 ps (func), +505.8 ps (shift) | sign-off slack |
| hold slack, every corner | at least 0 | +8.5 ps (FF) | +8.4 ps (FF) | +8.3 ps (FF) | sign-off slack |
| `clk_core` skew | at most 80 ps | 33.4 ps (sign-off: 30.1 ps) | 33.8 ps (sign-off: 31.3 ps) | 46.2 ps (sign-off: 45.6 ps) | `check-clock` |
| `clk_core` insertion delay | at most 350 ps | 302.0 ps at nominal SS (sign-off mean arrival with derates and the port driver: 273.0 ps) | 302.0 ps (sign-off: 272.8 ps) | 313.0 ps (sign-off: 274.3 ps) | `check-clock` |
| SLVT share of cells | at most 35% | 6.51% | 6.51% | 7.30% | `check-vt` |
| standard-cell idle power against full load, every tag filled | at most 15% | 6.48% (2.42 against 37.42 mW, sign-off's SS parasitics) | 8.05% (3.02 against 37.46 mW) | 6.00% (2.46 against 40.95 mW, at 1.2 GHz) | `check-power` |
| flops behind clock gates | at least 90% | 99.71% | 99.71% | 99.71% | `check-gating` |
| static IR drop, 1.2 mW on each SRAM | at most 3% | VDD 1.48%, VSS 1.23% (estimate) | VDD 1.48%, VSS 1.23% (estimate) | VDD 1.53%, VSS 1.29% (estimate) | sign-off ir |
| spare cells | 3% of cell area, every point within 40 um | 3.51%, 36.0 um | 3.51%, 36.0 um (157 of them now used) | 3.55%, 35.8 um | `check-spares` |
| write interval | at most 10 cycles | 8.0 (a write and a read in turn, offered as fast as the block takes them), 10.0 (writes alone at one every 10 cycles) | 8.0 (in turn), 10.0 | 8.0 (in turn), 10.0 | bench `test=workload`, `test=refill` |
| read response interval | at most 10 cycles | 8.0 (a write and a read in turn, offered as fast as the block takes them), 10.0 (reads alone at one every 10 cycles, 200-cycle partner) | 8.0 (in turn), 10.0 | 8.0 (in turn), 10.0 | bench `test=workload`, `test=refill` |
| response latency | at most 5 cycles | 5 | 5 | 5 | bench `test=workload` |
| bench runs (testbench 1.1) | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | sign-off bench |
| gate-level runs | every run on both netlists | 24 of 24 | 24 of 24 | 24 of 24 | sign-off gatesim |
| die area (outline fixed at the freeze) | at most 41,910 um2 | 41,906 um2 | same outline and pins (sign-off frozen) | 41,906 um2, same outline and pins as A0 (sign-off frozen) | sign-off goals |
| synthesized cells | at most 1.5 x 96,000 | 77,787 | 78,148 (the patched RTL synthesized) | 78,749 (synthesized at 0.833 ns) | sign-off size |
| DRC, LVS, routing | clean | 0 violations, pass | 0 violations, pass | 0 violations, pass | sign-off drc, lvs, routing |
| coverage | 90% of lines and branches | 99.56% of lines, 99.62% of branches | 99.74% of lines, 99.82% of branches | 99.56% of lines, 99.62% of branches | sign-off coverage |
| mutants | 85% and 70% caught | 100% (30 of 30) and 100% (20 of 20) | 100% (30 of 30) and 100% (20 of 20), the stale compare in `pending_hit` caught | 100% (30 of 30) and 100% (20 of 20) | sign-off mutants |
| scan chains | every chain shifts | 32 of 32 | 32 of 32 | 32 of 32 | `check-scan` |
| control outputs after reset | none unknown | 0 in RTL and netlist | 0 in RTL and netlist | 0 in RTL and netlist | `check-reset-x` |
| A1: cells added, moved, removed, resized | 0 each | | 0, 0, 0, 0; 1,100 nets rerouted; placement, base layers, clock tree, pins, outline and V7 to M9 unchanged; 0 of 5,582 clock nets with other pins or wires; rewired nets at least the non-default spacing from the clock root nets (nearest exactly at it) | | sign-off frozen and goals, `make a1-frozen`, `make a1-ndr` |

The one-sided streams are offered at the required rate, not faster, because only then is a held tag passed over; 10.0 is therefore the best such a run can show.
Idle power is measured with every tag filled from the keystream and the keystream FIFO holding pads, the state an idle link reaches in use and the one in which A1's prefetch keeps the pad store gate open; it reads sign-off's SS parasitics (runs/route_5.rst), and for the grade both runs are simulated at 0.833 ns.
The runs and their records are in runs/ (runs/README.rst has the table), and runs/signoff.csv holds the recorded sign-off figures of all three.

## Release 1.0

Release 1.0 is A0 and A1 as built from commit a3879cc: for each, the GDS, netlists, LEF, Liberty at SS and FF, SPEF and the stand-alone SDC of both modes from `make views` (A1 with `VIEWS_VARIANT=a1`), and the sign-off configurations `signoff/georgette_ide.toml` and `signoff/georgette_ide_a1.toml`.
doc/integration.rst tells how to use them.
In the clean clone, after `make signoff`, the views of both revisions were built and passed their check: each stand-alone SDC, read back alone, gave the same slack and endpoint counts at both corners.
`signoff run signoff/georgette_ide.toml --release` gave **SIGNOFF PASS** (29 passed), and `signoff run signoff/georgette_ide_a1.toml --release` gave **SIGNOFF PASS** (30 passed, frozen included), each comparing the figures that the build had just recorded (record passed).
The same two release runs were repeated in the clean clone of f53d79a (updated to commit 4d0b679, which changed documents and records only) on its build from `make signoff`: A0 **SIGNOFF PASS** (29 passed), A1 **SIGNOFF PASS** (30 passed, frozen included), record passed for both.
Release 1.0 is closed.

## Release 1.1

Release 1.1 adds the 1.2 GHz grade: the same RTL synthesized and laid out for `clk_core` at 0.833 ns, with A0's outline, pins, SRAM places, grid, scan and spare clusters, so that it drops into the chiplet where the 1.06 GHz grade goes.
It is built with `make GRADE=1200` in build/g1200 and judged by `signoff/georgette_ide_1200.toml`, and doc/integration.rst (Speed grades) tells how it differs and which constraints to use.
Every layout, timing, power and logic check of sign-off passed on it, frozen included (pins, pin order and outline equal A0's), and so did every own check.
In the clean clone of f53d79a `make GRADE=1200 views` wrote its views into build/g1200/views/a0, and both stand-alone SDC files passed their check; the layout is unchanged since.
Release 1.1 was held open by testbench 1.0, whose model and two of whose checks failed on some seeds at either period (runs/grade_2.rst).
Testbench 1.1 (commits c027ebe and c0dd86c, with the interface text of 419a9e9) fixes the three faults at their causes: the model's held-tag order with a catch-up bounded in time, a cycle-by-cycle check of the fabric output for the back-pressured bursts of `test=errors` in place of the count, and a lone keystream beat of `test=idle` that goes to an empty tag and is then used (runs/grade_3.rst).
Sign-off's twelve runs now cover `random` with seeds 1 to 4 and `errors` and `idle` with seeds 1 and 2, as runs over several seeds, each pass from power-up.
Over seeds 1 to 100 at both periods every test passes (2,200 of 2,200, runs/bench_sweep.rst), each changed check fails on a planted fault (`make bench-faults`), and a fresh review of the change gave rows R62 to R68 of the review table.
In the clean clone of afc4ae2 the grade gave **SIGNOFF PASS** (29 passed) with testbench 1.1, as did A0 and A1. On that build, after `make signoff`, `signoff run signoff/georgette_ide.toml --release` gave **SIGNOFF PASS** (29 passed, record included, 35 minutes) and `signoff run signoff/georgette_ide_a1.toml --release` **SIGNOFF PASS** (30 passed, frozen and record included, 33 minutes), and `signoff run signoff/georgette_ide_1200.toml --release` **SIGNOFF PASS** (30 passed, frozen and record included, 33 minutes).
Release 1.1 is closed.
Release 1.1 is A0, A1 and the 1.2 GHz grade with testbench 1.1; release 1.0 stays as built from commit a3879cc and was signed off with testbench 1.0.
Release 1.1's A1 is the one built from commit afc4ae2. A1 with the stale response order, changed after it, passed `--release` on the build of commit c7e4b3a (see Targets), and its views are written by the same `make views VIEWS_VARIANT=a1`.

## RTL freeze and outline

The RTL was frozen at commit 4194521 and changed after that at two commits, each for a reason written in it and in its run record:

- b2b517f, for review findings R32 and R34: held tags have an age limit of 64 requests, and the four port handshake registers also reset from the pin.
- d1a988c, for stepping A1: root clock gates for the tag tracker and the configuration registers, because A1's prefetch put idle power at 14.29% of full load, and a register that holds the stale flag low in place of a tie cell, because a tie left the flag's loads untimed and the A1 change missed setup by 110 ps (runs/route_5.rst, review rows R50 to R61).

The outline is fixed: die 258.341 x 162.213 um, core 256.284 x 160.11 um (41,034 um2, 1.60:1), set outright in flow/config.mk.
A1's RTL and bench changes are patches (eco/a1_rtl.patch, eco/a1_bench.patch) that make applies to a copy, so make still rebuilds A0 from the repository.

## What is closed and what is open

Closed: the specification and interface, the protocol models, the RTL and its testbench, constraints for both modes, synthesis, scan, floorplan, power grid, placement, clock tree, routing, the ECO stage and GDS of A0; A1's patches, bench, metal change, equivalence and layer XOR; the hand-off views of both revisions with stand-alone SDC; and the whole sign-off of both, SIGNOFF PASS, with every own check, all on the full-size design.
A0 and the grade passed it from one clean-checkout `make signoff`; A1 with the response order passed it on this checkout's build (see Targets).
A1 keeps a stale response's beats ahead of the matching response's for every spacing of the two headers, gaps in either response's flits and fabric stalls: the A1 bench's `test=stale_order` (134 order cases a pass) fails on the previous A1 RTL (93 cases out of order) and passes on this one; its further cases (24 with a stale response on another tag, 48 with two stale responses of one read, 9 on the receive credits, and a credit check after every stale response) pass and fail on planted faults, and sign-off's equiv and rtl checks prove the metal change equal to the patched RTL.
A1's metal change holds every clock net's wire fixed while it routes, widened by the non-default rule's extra spacing where the net has one, so A1's clock nets have exactly A0's pins and wires (runs/route_6.rst), and `make a1-ndr` shows that every rewired net keeps the clock root nets' non-default spacing (nearest exactly at it; it fails on a planted wire at the LEF minimum).
The 1.2 GHz grade is built, routed in A0's outline and pins, and signed off (SIGNOFF PASS) with every own check, on testbench 1.1.
Review row R57's first fault (`write_now` dropped from `event_seen`) is proved unreachable on the RTL (`make prove-r57`), by a model checker where the equivalence check gave no answer.

Open, or taken differently from the plan:

- A1's response order (runs/a1_order.rst, review rows R69 to R80): the stand-in register and the eight spare flops that hold its state are outside the scan chains (R76), against full scan; a matching response misses cycle 5 when the stale response's beats wait behind an earlier response's last beat, as the interface says; the bench judges `link_rx_credit` during the credit hold only up to 13 cycles after the stale header, and a longer hold only through the check queue's assertions; the metal change needs 126 spare cells (118 gates, 8 flops) against the requirements' "about 20 gates" for the guard; the project's own equivalence check gave no answer on it (tools/README.rst), where sign-off's equiv and rtl checks pass.
- The interface's latest end of a tag check in stepping A1, 29 cycles after the header with gapless flits against 26 in A0, is derived from the RTL's credit allowance and credit hold, not measured: scratch bench runs reached 28, and a header 4 cycles after the fourth check before it where the derivation allows 3, so whether 29 itself is reached was not shown, and no formal proof was run (runs/a1_order.rst).
- Testbench 1.1 weaknesses from its review: receive credits under fabric back-pressure are not checked (R64); a block with a stale write-slot flag passes, because the interface gives no least keystream-to-free-list latency for the model to bound its catch-up by (R65); later passes of a run over several seeds start with the design's unreset state (R67).
- A1's sign-off configuration freezes V7, M8, V8 and M9, not M1 to M7: sign-off's frozen check holds the layers it lists unchanged, and A1 changes M1 to M7 by design (base_layers holds what lies below M1).
- The stand-alone SDC files give each port delay as a number against a named clock counted from a named register's clock pin (`-reference_pin`), as the project's constraints do, not from the ideal clock edge; a fixed number would hold at one corner only.
- The R57 proof compares RTL with RTL, takes each clock gate as its registers' enable, and does not cover the cycle before the first reset; the equivalence check itself gave no answer in three attempts (searches ending after 10 and 116 minutes on the whole design, and 40 minutes with the keystream ingress cut at its pins), each finding no relation between the registers. Other review rows that no test covers are marked so in doc/design_review.rst.
- The A1 prefetch takes its spare inverter from cluster 7 beside the gate that the tie drives, not from the cluster beside the pad store root gate, because synthesis put that gate beside the FIFO.
- The bench model's timing bounds for a fill (3 edges after a keystream handshake) and a held-slot refill (4 cycles) are the bench's own, not rules of the interface.
- Idle power is a standard-cell figure; with A1's prefetch the open pad store gate clocks the pad macros, whose power in that state is 65.5 mW against 8.5 mW in A0 (runs/route_5.rst), which no limit covers.
- Stepping A1 is not applied to the 1.2 GHz grade; its hooks are in place.
- The locked planned size is 96,000 cells, where the requirements estimate about 48,000; the first synthesis counted 78,389, and the specification's planned size follows that count.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the plan: data flow, arithmetic, memories, clocking, floorplan, power, budgets, stepping A1 |
| doc/interface.rst | ports, formats, registers, outcomes and resets, enough to verify from |
| doc/microarchitecture.rst | units and the signals between them |
| doc/floorplan.rst | outline, bands, macros, pins, grid, scan, spares and clock tree, with their derivations |
| doc/protocol_model.rst | the Murphi models of the tag protocol and pipeline, and what they found |
| doc/design_review.rst | review findings, fixes and the runs that cover them |
| doc/integration.rst | the final layout, the ECO stage, stepping A1, the hand-off views, the stand-alone SDC, the layer XOR and the speed grades |
| checks/README.rst | the own checks, their limits and how each was seen to fail |
| runs/ | run table and run records |
| tools/README.rst | the synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs |

## Tools needed

The sign-off command `signoff` judges the design; only its SIGNOFF PASS is signed off.
The flow uses OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Verilator, Yosys, OpenROAD, OpenSTA and KLayout, and the four tools listed in tools/README.rst.
rumur is needed only for `make model`.

## Building

| command | what it does |
|---|---|
| `make synth` | synthesis of the RTL |
| `make place` | the flow through global placement, with its checks |
| `make final` | the flow to GDS |
| `make eco` | the ECO stage on the routed layout; its output is A0 and A1's frozen start |
| `make a1-synth`, `make a1-eco` | A1's patched RTL synthesized, and the metal change on A0's layout |
| `make views` | A0's hand-off views in build/views/a0 (`VIEWS_VARIANT=a1` for A1's in build/views/a1) |
| `make equivalence`, `make a1-equivalence` | equivalence of the last netlist with the RTL, and of A1's layout netlist with the patched RTL |
| `make check-own`, `make a1-check-own`, `make check-xor` | the own checks of A0, of A1 (with the A1 probe runs and the comparison with A0), and the layer XOR |
| `make signoff` | rebuilds A0, A1 and the 1.2 GHz grade from a clean build folder, then runs the whole sign-off and the own checks of each (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make GRADE=1200 TARGET` | any of these targets for the 1.2 GHz grade, in build/g1200 (views in build/g1200/views/a0) |
| `make pins-1200` | writes flow/pins_1200.tcl, the grade's pins, from A0's final DEF |
| `make path-classes` | the worst setup path of each path class on the final layout, at SS with sign-off's parasitics |
| `make a1-ndr` | the clock NDR spacing of A1's rewired nets (`make a1-ndr-fault` shows it failing on a planted wire) |
| `make bench-sweep` | every bench test over seeds 1 to 100 at both periods, summary in runs/bench_sweep.rst |
| `make bench-faults` | the planted faults that each check of testbench 1.1 must catch |
| `make prove-r57` | the proof that review row R57's first fault cannot be reached (14 minutes, not in `make signoff`) |
| `make model` | the protocol models (not in CI) |

## Test command

```
signoff run signoff/georgette_ide.toml --only lock,design,bench
```

`.ci/run` runs it with coverage and mutants, the same for A1 (`signoff/georgette_ide_a1.toml`, after `make a1-source`), together with synthesis, the flow through global placement, the floorplan check, the equivalence check of the placed netlist (scan chains included) and the early sign-off on the placed DEF.
For the 1.2 GHz grade it runs the lock, design, bench, coverage and mutant checks of `signoff/georgette_ide_1200.toml`, synthesis, the flow through global placement, the floorplan check, the equivalence check of the placed netlist and the early sign-off.
These run as four lanes side by side (A0's function, A1's function, A0's layout, the grade), each on `NUM_CORES` threads (4 if unset); each lane's log is printed when all are done, and a step that left no result fails CI.
Gate-level runs are left to `make signoff` for every configuration.
The whole sign-off proves the final netlist against the RTL in its own equiv and rtl checks.
