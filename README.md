# Georgette-IDE

Georgette-IDE is the encrypted memory-link bridge of an HBM-attached accelerator chiplet.
It encrypts fabric writes in counter mode with a truncated 96-bit GCM tag, sends reads and writes over a credit-based die-to-die link, and decrypts and checks read responses that return out of order.
It is one flat block on ASAP7 with 22 SRAM macros (20 for the pad store, 2 for tag state), closed at 1.06 GHz (0.943 ns) at SS, 0.63 V, 100 C with 5% OCV.
A metal-only change (stepping A1) is planned on top of this revision (A0), and A0 carries its hooks.

![Routed layout](runs/layout_small.png)

The routed A0 layout: link pins south, fabric pins north, keystream west, clocks, resets and scan east, and the pad store in two rows of ten macros with the tag-state pair above them.

## Targets

The whole sign-off run (`signoff run signoff/georgette_ide.toml`) on the RTL and scripts of commit a0585fc gave **SIGNOFF PASS** for A0. The own checks (`make check-own`) passed on the same layout, `check-scan` after its chain trace was allowed deeper repeater trees (the trace, not the layout, had stopped short).
Figures marked as estimates rest on the SRAM's typical-only timing view and its Liberty power.

| target | limit | measured | from |
|---|---|---|---|
| setup slack, both modes, SS | at least 0 | +62.7 ps (func), +577 ps (shift) | sign-off slack |
| hold slack, both modes, every corner | at least 0 | +7.5 ps (FF) | sign-off slack |
| `clk_core` skew | at most 80 ps | 49.3 ps (sign-off: 36.2 ps) | `check-clock` |
| `clk_core` insertion delay | at most 350 ps | 208.4 ps at nominal SS (sign-off mean arrival with derates and the port driver: 263.5 ps) | `check-clock` |
| SLVT share of cells | at most 35% | 8.4% | `check-vt` |
| standard-cell idle power against full load | at most 15% | 13.9% (5.46 against 39.38 mW) | `check-power` |
| flops behind clock gates | at least 90% | 98.7% (18,382 of 18,631) | `check-gating` |
| static IR drop per rail, 1.2 mW on each SRAM | at most 3% | VDD 1.39%, VSS 1.13% (estimate) | sign-off ir |
| spare cells | 3% of cell area, every point within 40 um | 3.53%, 35.7 um | `check-spares` |
| write interval | at most 10 cycles | 8.0 | bench `test=workload` |
| read response interval | at most 10 cycles | 8.0 | bench `test=workload` |
| response latency | at most 5 cycles | 5 | bench `test=workload` |
| synthesized cells | at most 1.5 x 96,000 | 78,389 | sign-off size |
| DRC, LVS, routing | clean | 0 violations, pass | sign-off drc, lvs, routing |
| coverage | 90% of lines and branches | 100% with two listed exclusions (99.5% and 99.6% without) | sign-off coverage |
| mutants | 85% and 70% caught | 100% and 95% | sign-off mutants |
| scan chains | every chain shifts | 32 of 32 | `check-scan` |
| control outputs after reset | none unknown | 0 in RTL and netlist | `check-reset-x` |

The runs and their records are in runs/ (runs/README.rst has the table), and runs/signoff.csv holds the recorded sign-off figures.

## RTL freeze and outline

The RTL is frozen at commit 4194521.
The outline is fixed: die 258.341 x 162.213 um, core 256.284 x 160.11 um (41,034 um2, 1.60:1), set outright in flow/config.mk.
After the freeze an RTL change needs a reason from a report, a review or a failing test, written in its commit and run record.

## What is closed and what is open

Closed for A0: the specification and interface, the protocol models, the full RTL and its testbench, constraints for both modes, synthesis, scan, floorplan, power grid, placement, clock tree, routing and GDS, and the whole sign-off with the own checks, all on the full-size design.

Open:

- Stepping A1 (stale-pad guard and keystream prefetch) is not built. A0 carries its hooks (the stale bit from a kept tie cell, the held sequences, the tied-off OR input of the pad store gate), and the review rows R7, R15 and R28 wait for it.
- No ECO stage was written, because the routed A0 database had no violation left to fix.
- The global route ends 6 to 7 tracks over the router's adjusted capacity on a few gcell edges by the macro pins, which detailed routing clears.
- The idle power ratio has little margin (13.9% against 15%).
- A last review of the changed plan found two faults that are not fixed: a read-only stream can strand the tag held for writes and slow reads to about 10.8 cycles with a slow partner (R32), and `fab_req_ready` falls one edge after the internal reset (R34). Both need RTL changes after the freeze.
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
| `make equivalence` | equivalence of the last netlist with the RTL (`make equivalence-placed` for the placed netlist) |
| `make check-own` | the own checks on the final layout |
| `make signoff` | rebuilds to GDS from a clean build folder, then runs the whole sign-off and the own checks |
| `make model` | the protocol models (not in CI) |

## Test command

```
signoff run signoff/georgette_ide.toml --only lock,design,bench
```

`.ci/run` runs it with mutants, together with synthesis, the flow through global placement, the floorplan check, the equivalence check of the placed netlist (scan chains included) and the early sign-off on the placed DEF.
The whole sign-off proves the final netlist against the RTL in its own equiv and rtl checks.
