# Georgette-IDE

Georgette-IDE is the encrypted memory-link bridge of an HBM-attached accelerator chiplet.
It encrypts fabric writes in counter mode with a truncated 96-bit GCM tag, sends reads and writes over a credit-based die-to-die link, and decrypts and checks read responses that return out of order.
It is one flat block on ASAP7 with 22 SRAM macros (20 for the pad store, 2 for tag state), closed at 1.06 GHz, followed by a metal-only change (stepping A1).

The layout picture and the targets table are filled from the first placed run.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the plan: data flow, arithmetic, memories, clocking, floorplan, power, budgets |
| doc/interface.rst | ports, formats, registers, outcomes and resets, enough to verify from |
| doc/microarchitecture.rst | units and the signals between them |
| doc/design_review.rst | review findings, fixes and the runs that cover them |
| runs/ | run table and run records |
| tools/README.rst | the synthesis, place-and-route, simulation and equivalence tools, their versions and which step each runs |

## Tools needed

The sign-off command `signoff` judges the design; only its SIGNOFF PASS is signed off.
The flow uses OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), Verilator, Yosys, OpenROAD and KLayout, and the tools listed in tools/README.rst.
rumur is needed only for `make model`.

## Test command

```
signoff run signoff/georgette_ide.toml --only lock,design,bench
```

`.ci/run` runs it together with synthesis, the flow through global placement, the floorplan check, the equivalence check and the early sign-off.

## Status

Nothing is signed off yet.
