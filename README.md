# Georgette-IDE

Georgette-IDE is the encrypted memory-link bridge of an HBM-attached accelerator chiplet.
It encrypts fabric writes in counter mode with a truncated 96-bit GCM tag, sends reads and writes over a credit-based die-to-die link, and decrypts and checks read responses that return out of order.
It is one flat block on ASAP7 with 22 SRAM macros (20 for the pad store, 2 for tag state), closed at 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C with 5% OCV.
A metal-only change (stepping A1) is planned on top of this revision (A0), and A0 carries its hooks.

![Routed layout](runs/layout_small.png)

The routed A0 layout: link pins south, fabric pins north, keystream west, clocks, resets and scan east, and the pad store in two rows of ten macros with the tag-state pair above them.

## Targets

One `make signoff` from a clean checkout of commit 0f375b2 (synthesis, layout to GDS, the ECO stage, the whole `signoff run signoff/georgette_ide.toml --record` and `make check-own`) gave **SIGNOFF PASS** for A0 (28 passed; frozen, antenna, rebuilt, levels, faults and record not applicable), and every own check passed; the run took 67 minutes at 8 threads.
Later commits change documents and records, and the bench once more (its sweep of test=duplicates and the port check), which passed sign-off's bench, coverage, mutants (30 of 30, 19 of 20) and gatesim checks run alone, not a whole sign-off.
Figures marked as estimates rest on the SRAM's typical-only timing view and its Liberty power.

| target | limit | measured | from |
|---|---|---|---|
| setup slack, both modes, SS | at least 0 | +41.7 ps (func), +446 ps (shift) | sign-off slack |
| hold slack, both modes, every corner | at least 0 | +9.9 ps (FF) | sign-off slack |
| `clk_core` skew | at most 80 ps | 32.2 ps (sign-off: 30.1 ps) | `check-clock` |
| `clk_core` insertion delay | at most 350 ps | 299.1 ps at nominal SS (sign-off mean arrival with derates and the port driver: 269.4 ps) | `check-clock` |
| SLVT share of cells | at most 35% | 5.89% | `check-vt` |
| standard-cell idle power against full load | at most 15% | 12.60% (4.70 against 37.27 mW, sign-off's SS parasitics) | `check-power` |
| flops behind clock gates | at least 90% | 98.49% | `check-gating` |
| static IR drop per rail, 1.2 mW on each SRAM | at most 3% | VDD 1.47%, VSS 1.23% (estimate) | sign-off ir |
| spare cells | 3% of cell area, every point within 40 um | 3.53%, 35.7 um | `check-spares` |
| write interval | at most 10 cycles | 8.0 (mixed), 10.0 (writes alone at one every 10 cycles) | bench `test=workload`, `test=refill` |
| read response interval | at most 10 cycles | 8.0 (mixed), 10.0 (reads alone at one every 10 cycles, 200-cycle partner) | bench `test=workload`, `test=refill` |
| response latency | at most 5 cycles | 5 | bench `test=workload` |
| synthesized cells | at most 1.5 x 96,000 | 77,660 | sign-off size |
| DRC, LVS, routing | clean | 0 violations, pass | sign-off drc, lvs, routing |
| coverage | 90% of lines and branches | 99.55% of lines, 99.62% of branches | sign-off coverage |
| mutants | 85% and 70% caught | 96.7% (29 of 30) and 95% (19 of 20); the survivors are listed below | sign-off mutants |
| scan chains | every chain shifts | 32 of 32 | `check-scan` |
| control outputs after reset | none unknown | 0 in RTL and netlist | `check-reset-x` |

The one-sided streams are offered at the required rate, not faster, because only then is a held tag passed over; 10.0 is therefore the best such a run can show.
The idle power figure depends on the parasitics: with the check's own extraction, which it uses when no sign-off run has left newer ones, the full load reads about a fifth lower (runs/route_4.rst).
The runs and their records are in runs/ (runs/README.rst has the table), and runs/signoff.csv holds the recorded sign-off figures.

## RTL freeze and outline

The RTL was frozen at commit 4194521 and changed once after that, at commit b2b517f, for two review findings that new bench checks showed failing on the frozen RTL (doc/design_review.rst, R32 and R34): held tags now have an age limit of 64 requests, so that a stream of reads alone or writes alone keeps its rate, and the four port handshake registers also reset from the pin, so that they fall at the first edge of `rst_core_n`.
The outline is fixed: die 258.341 x 162.213 um, core 256.284 x 160.11 um (41,034 um2, 1.60:1), set outright in flow/config.mk.
After the freeze an RTL change needs a reason from a report, a review or a failing test, written in its commit and run record.

## What is closed and what is open

Closed for A0: the specification and interface, the protocol models, the full RTL and its testbench, constraints for both modes, synthesis, scan, floorplan, power grid, placement, clock tree, routing, the ECO stage and GDS, the hand-off views, and the whole sign-off with the own checks from a clean checkout, all on the full-size design.

Open:

- Stepping A1 (stale-pad guard and keystream prefetch) is not built. A0 carries its hooks (the stale bit from a kept tie cell, the held sequences, the tied-off OR input of the pad store gate), and the review rows R7, R15 and R28 wait for it.
- The ECO stage had nothing to repair on A0 and passed the routed layout through; it was tried with raised margins on the earlier layout (doc/integration.rst).
- Most of the idle power is the ungated part of the clock tree, which reaches the tag tracker's and the configuration's leaf gates; a root gate for those units was not built (runs/route_4.rst).
- The global route ends a few tracks over the router's adjusted capacity on some gcell edges by the macro pins, which detailed routing clears.
- The review rows that no test covers are listed as such in doc/design_review.rst.
- In the clean run two mutants survived: a constant bit of the tag-state index behind `tag_busy` (rtl/tag_tracker.sv line 216), which the later bench catches in test=duplicates, and the compare of the stale tag in `pending_hit` (line 163), whose input A0 ties off for A1 and which no test catches yet.
- The locked planned size is 96,000 cells, where the requirements estimate about 48,000; the first synthesis counted 78,389, and the specification's planned size follows that count.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the plan: data flow, arithmetic, memories, clocking, floorplan, power, budgets |
| doc/interface.rst | ports, formats, registers, outcomes and resets, enough to verify from |
| doc/microarchitecture.rst | units and the signals between them |
| doc/floorplan.rst | outline, bands, macros, pins, grid, scan, spares and clock tree, with their derivations |
| doc/protocol_model.rst | the Murphi models of the tag protocol and pipeline, and what they found |
| doc/design_review.rst | review findings, fixes and the runs that cover them |
| checks/README.rst | the own checks, their limits and how each was seen to fail |
| runs/ | run table and run records |
| doc/integration.rst | the final layout, the ECO stage and the hand-off views |
| tools/README.rst | the synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs |

## Tools needed

The sign-off command `signoff` judges the design; only its SIGNOFF PASS is signed off.
The flow uses OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Verilator, Yosys, OpenROAD and KLayout, and the four tools listed in tools/README.rst.
rumur is needed only for `make model`.

## Building

| command | what it does |
|---|---|
| `make synth` | synthesis of the RTL |
| `make place` | the flow through global placement, with its checks |
| `make final` | the flow to GDS |
| `make eco` | the ECO stage on the routed layout, whose output sign-off and the own checks read |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlists, SDC) in build/views |
| `make equivalence` | equivalence of the last netlist with the RTL (`make equivalence-placed` for the placed netlist) |
| `make check-own` | the own checks on the final layout |
| `make signoff` | rebuilds to GDS and through the ECO stage from a clean build folder, then runs the whole sign-off and the own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make model` | the protocol models (not in CI) |

## Test command

```
signoff run signoff/georgette_ide.toml --only lock,design,bench
```

`.ci/run` runs it with mutants, together with synthesis, the flow through global placement, the floorplan check, the equivalence check of the placed netlist (scan chains included) and the early sign-off on the placed DEF.
The whole sign-off proves the final netlist against the RTL in its own equiv and rtl checks.
