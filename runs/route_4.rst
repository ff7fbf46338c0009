Route 4: held-tag age limit, pin reset of the port registers, and the leaf gates' Vt
====================================================================================

This record covers the layouts of the RTL with the held-tag age limit and the pin reset of the four port handshake registers (review rows R32 and R34).
The netlist came from ``make synth``: 77,682 cells, 18,645 of them registers.
Each layout was built with ``make final`` and ``make eco`` at 8 threads, in two to four minutes, and the ECO stage found no endpoint below its margins each time, so it passed the routed layout through.
The equivalence check proved the synthesized netlist equal to the RTL.

Idle power over the limit
-------------------------

The first layout, with every clock gate in SLVT as before, met timing at sign-off (setup +48.8 ps at SS, hold +7.1 ps at FF), but ``check-power`` failed:

.. code-block:: text

   idle load: 13.671 mW in all, 8.541 mW in macros, 5.130 mW in standard cells
   FIGURE idle_power_pct 16.04
   FAIL: idle standard-cell power is 16.04% of full load, limit 15%

That run found no sign-off parasitics newer than the layout and extracted its own.
With sign-off's SS parasitics of the same layout, the full load read 39.48 mW instead of 31.98 mW, and the ratio was 14.25%.
The frozen RTL's layout, checked again with the check's own extraction, gave 15.73%, so the 13.9% recorded for it came from sign-off's parasitics as well.
Either way the margin was too small.

The idle power of each cell, with sign-off's parasitics, put 3.57 mW of the 5.63 mW in SLVT clock buffers and 1.34 mW in the SLVT clock gates.
1,103 leaf gates, those of the tag tracker, the configuration registers and the spare flops, hang on the ungated part of the tree, so their clock pins and the 200 buffers that reach them toggle with the link idle.
Swapping masters on that layout and reading the same activity again gave these estimates:

.. list-table::
   :header-rows: 1

   * - clock gates and tree buffers
     - idle (mW)
     - full load (mW)
     - ratio
   * - all SLVT (the first layout)
     - 5.63
     - 39.48
     - 14.25%
   * - leaf and root gates RVT, tree SLVT
     - 4.55
     - 37.34
     - 12.19%
   * - gates RVT, tree LVT
     - 3.80
     - 35.85
     - 10.59%

Layouts
-------

Both changes were then laid out from the same placement.
An LVT tree with RVT leaf gates brought the insertion delay to 349.8 ps, against a limit of 350 ps, and was not kept.
The kept layout has an SLVT tree, SLVT root gates and RVT leaf gates (``flow/cts_trunk.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - all gates SLVT
     - LVT tree, RVT leaf gates
     - SLVT tree, RVT leaf gates (kept)
   * - setup slack, SS (sign-off)
     - +48.8 ps
     - passed, not recorded
     - +41.7 ps
   * - hold slack, FF (sign-off)
     - +7.1 ps
     - passed, not recorded
     - +9.9 ps
   * - ``clk_core`` insertion delay
     - 226.5 ps
     - 349.8 ps
     - 299.1 ps
   * - ``clk_core`` skew
     - 44.3 ps
     - 35.7 ps
     - 32.2 ps
   * - SLVT share of cells
     - 7.15%
     - 3.11%
     - 5.89%
   * - idle against full load, sign-off's SS parasitics
     - 14.25% (estimate above)
     - not run
     - 12.60% (4.70 against 37.27 mW)

The slack figures are from ``signoff run ... --only slack,electrical``, and the others from ``make check-vt check-clock check-power`` with sign-off's SS parasitics of each layout, except where the table says otherwise.
The whole sign-off of the kept settings is the run of the clean checkout, recorded in the run table.

What stays open
---------------

Most of the idle power is still the ungated part of the tree, which reaches the tag tracker's and the configuration's leaf gates.
A root gate for those units would take it away, but it needs an enable that covers every fill, request, response and configuration write, and was not built.
The ratio also depends on which parasitics the check reads: its own extraction gave about a fifth less full-load power than sign-off's, so the check should be run after the sign-off, as ``make signoff`` does.

Whole sign-off from a clean checkout
------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 0f375b2 with an empty build folder and an empty ``HOME``: synthesis, the layout to GDS, the ECO stage (no endpoint below its margins, so the routed layout passed through), the whole sign-off and the own checks.
The sign-off's summary lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  macros       7 of 7 items passed, 233 s
   PASS  crossings    6 of 6 items passed, 277 s
   PASS  bench        16 of 16 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  coverage     3 of 3 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 558 s
   PASS  electrical   13 of 13 items passed, 748 s
   PASS  parasitics   3 of 3 items passed, 750 s
   PASS  corners      11 of 11 items passed, 755 s
   PASS  slack        36 of 36 items passed, 756 s
   PASS  gatesim      24 of 24 items passed, 1366 s
   PASS  drc          3 of 3 items passed, 1392 s
   PASS  rtl          7 of 7 items passed, 1394 s
   PASS  mutants      2 of 2 items passed, 1503 s
   PASS  routing      6 of 6 items passed, 1553 s
   PASS  power        4 of 4 items passed, 1558 s
   PASS  ir           2 of 2 items passed, 1784 s
   PASS  exceptions   3 of 3 items passed, 2215 s
   PASS  clocks       16 of 16 items passed, 2216 s
   PASS  constrained  19 of 19 items passed, 2216 s
   PASS  sdc          23 of 23 items passed, 2217 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS georgette_ide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two mutants that survive are in rtl/tag_tracker.sv: a constant bit of the tag-state index behind ``tag_busy`` (line 216) and the stale-tag compare of ``pending_hit`` (line 163), whose input A0 ties off for stepping A1.
Coverage was 99.55% of lines and 99.62% of branches.
The own checks of that run are in the README's targets table.
