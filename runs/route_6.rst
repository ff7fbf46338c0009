Route 6: A1 with its clock wires held, and one build of both revisions
=======================================================================

This record covers the last change to A1's metal change and the one build of both revisions from a clean checkout that the README's figures come from.
A0's layout is the one of route_5, rebuilt unchanged.

Clock wires held during A1's route
----------------------------------

In route_5, A1's own comparison with A0 (``make a1-frozen``) failed on one net.
The router had moved the leaf clock net ``clknet_leaf_113__020058_`` (six sinks of the check queue) by a 0.3 um jog in M2 and M3 to make way for a comparator net.
The router loads routed wires as movable, and routing the clock nets first (``-first_nets``) had not kept them in place.
Supply wiring, in contrast, is never moved.

``flow/a1_hold_clocks.tcl`` now copies each clock net's wire, shape by shape, into special wiring of the same net, detaches the wire and marks the net special for the detailed route.
After the route it removes the special wiring and attaches the kept wire again.
The whole die is then checked for rule violations with the clock wires back in place.
That check was tried once on a bad input, a 0.2 um M2 piece of a comparator net laid across the clock wire above, and reported 3 violations (a short and two line-end keep-outs).

.. list-table::
   :header-rows: 1

   * - figure
     - route_5 (clock nets routed first)
     - route_6 (clock wires held)
   * - clock nets changed against A0 (``make a1-frozen``)
     - 1
     - 0 of 5,582
   * - nets with new wires (``make a1-frozen``), nets rerouted (sign-off frozen)
     - 97, 97
     - 97, 96
   * - router violations, after the route and on the whole die
     - 0
     - 0 and 0
   * - setup at SS through the stale flag's AND2 (the script's timing)
     - +43.7 ps
     - +59.8 ps
   * - hold at FF to the stale flops, through the AND2
     - +80.8 ps, +133.6 ps
     - +80.3 ps, +133.1 ps
   * - A1 sign-off setup at SS, hold at FF
     - +66.8 ps, +8.5 ps
     - +66.1 ps, +8.5 ps

The held wires are 161,705 shapes of 5,992 nets, and the route and the check took seconds.

Late FIFO clear in the bench
----------------------------

Review row R57 listed a planted fault of the tag tracker's gate enable that no run reached: the head term written as valid and not parked.
With it, a beat that has parked at the keystream FIFO head keeps ``head_parked`` high when a keystream reset clears the FIFO while the link is idle.
The ``resets_alone`` run now makes a beat park in the first cycles after a core reset and then clears the FIFO by a keystream reset, with the keystream clock's phase chosen so that the clear reaches the core side in the cycle after the beat parks.
The gate assertion fired on the fault in both simulators, and every run passes on the RTL.

One build of both revisions
---------------------------

In a fresh clone of commit a3879cc with an empty build folder and an empty HOME, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran synthesis, layout to GDS, the ECO stage, A1's synthesis and metal change, the whole sign-off and the own checks of A0, the whole sign-off and the own checks of A1, and the layer XOR, in 101 minutes, and ended with status 0.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - A0 sign-off
     - SIGNOFF PASS, 28 passed (frozen, antenna, rebuilt, levels, faults and record not applicable)
   * - A0 own checks
     - every check passed
   * - A1 sign-off
     - SIGNOFF PASS, 29 passed, frozen and goals included (antenna, rebuilt, levels, faults and record not applicable); cells added, moved, removed and resized 0
   * - A1 own checks, probe runs and comparison with A0
     - every check passed, idle 8.01% of full load; the twelve probe runs passed; 0 of 5,582 clock nets changed
   * - layer XOR
     - PASS, M2 to M7 and V1 to V6 differ, no cell layer and not M1 (runs/layer_xor.txt)

A0's DEF is byte for byte the one of route_5, and its sign-off and own figures are the same: setup +65.4 ps at SS, hold +8.5 ps at FF, idle 6.48% of full load.
A1's sign-off in that run, check by check (the log of ``make signoff``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 68 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  design       14 of 14 items passed, 184 s
   PASS  macros       7 of 7 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  bench        16 of 16 items passed, 287 s
   PASS  crossings    6 of 6 items passed, 302 s
   PASS  coverage     3 of 3 items passed, 308 s
   PASS  frozen       10 of 10 items passed, 441 s
   PASS  electrical   13 of 13 items passed, 454 s
   PASS  parasitics   3 of 3 items passed, 454 s
   PASS  slack        36 of 36 items passed, 465 s
   PASS  corners      11 of 11 items passed, 479 s
   PASS  lvs          7 of 7 items passed, 748 s
   PASS  power        4 of 4 items passed, 1069 s
   PASS  gatesim      24 of 24 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 1165 s
   PASS  mutants      2 of 2 items passed, 1181 s
   PASS  rtl          7 of 7 items passed, 1212 s
   PASS  routing      6 of 6 items passed, 1234 s
   PASS  ir           2 of 2 items passed, 1238 s
   PASS  constrained  19 of 19 items passed, 1525 s
   PASS  exceptions   3 of 3 items passed, 1525 s
   PASS  clocks       16 of 16 items passed, 1525 s
   PASS  sdc          23 of 23 items passed, 1526 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS georgette_ide-a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A0's ended with ``SIGNOFF PASS georgette_ide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.

A1's sign-off setup at SS is +66.1 ps (route_5: +66.8 ps) and its hold at FF +8.5 ps; the A1 column of runs/signoff.csv was recorded by this run.

Views and release runs
----------------------

In the same clone after the build, ``make views`` and ``make views VIEWS_VARIANT=a1`` wrote the hand-off views of both revisions, and each stand-alone SDC passed its read-back check.
``signoff run signoff/georgette_ide.toml --release`` then gave ``SIGNOFF PASS georgette_ide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and ``signoff run signoff/georgette_ide_a1.toml --release`` gave ``SIGNOFF PASS georgette_ide-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with the record check comparing the figures that the build had written (22 of 22 items for A1).
The views and both release runs took 73 minutes.

Not met or not checked
----------------------

- While the clock wires are held as special wiring, the router sees them as fixed shapes and may keep new wires only at the LEF's spacing from them, not at the double spacing of the 36 clock root nets' non-default rule (64 nm on M6 and M7). A one-off query of the A1 database of this build, not part of the flow, found the 95 nets with new pins at least 1.376 um from any root net wire on the same layer (``_002502_`` and ``clknet_0__020062_`` on M6), so the rule holds here, but the flow does not check it.
- The first fault of review row R57 (``write_now`` dropped from ``event_seen``) is still covered by no test and was not proved equivalent.
- The new bench case fails on its fault only through the gate assertion, because the fault reaches no output. Sign-off's mutant runs therefore could not catch such a fault.
