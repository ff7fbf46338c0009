Route 1: first clock tree, routes and GDS
=========================================

This is the first run from the placement of place_4 to GDS (``make final``, 8 threads, 138 s in all).
The clock tree follows the clock plan of the specification with one change, found in two trials before it and described below.

Clock tree
----------

``flow/cts_trunk.tcl`` swaps the 3,024 clock gates to SLVT, puts a pin buffer at the ``clk_core`` pin and a buffer at the die centre beside the fixed root gates, and gives the 128 um net between them a non-default rule and ``dont_touch``.
The tree builder then builds the rest with SLVT buffers and a skew bound of 40 ps.
``flow/cts_repair.tcl`` reads the SDC again with ``::clock_tree_built`` set and repairs setup and hold at both corners with a hold margin of 10 ps.

The SRAM clock pins stay on the tree.
With them taken off before the tree and hung on the nearest last-level net of their own tree after it (trial 0), the 20 pad store macros reached up to 827 ps, because the pad store's root gate drives only 68 sinks, all near the west end, and its last-level nets end up to 100 um from the macros.
Left to the tree builder (trial 1), the macros came out inside the registers' spread (361 to 374 ps against 297 to 379 ps at the slow corner), which is what hanging them on the register tree aims at.
Trial 2 added the SLVT clock gates and buffers, which took the latest register from 379 to 323 ps.

Post-CTS report at the slow corner, placement estimates, before repair:

.. code-block:: text

   [INFO CTS-0901]  Latency 273.5 - 298.7 ps, skew 25.1 ps, largest slew at a register 46.7 ps, wire 38317 um
   clk_core rise  235.39 min  303.44 max  68.05 skew (derates included)
   clk_ks   rise  198.69 min  236.20 max  37.51 skew
   worst slack max -28.24
   worst slack min -42.01

After ``repair_timing`` (both corners, 3,442 hold buffers):

.. code-block:: text

   worst slack max 18.42
   tns max 0.00
   worst slack min 9.07
   Design area 23834 um^2 57% utilization.

Global route
------------

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 77389 tracks on 17230 gcell edges, 11119 edges short of tracks.
   [INFO GRT-9010] 154 gcell edges exceed the adjusted capacity by 158 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (118.6, 70.7) (120.8, 73.0) um: 103% of what detailed routing can fill
   M2 35, M4 84, M6 37 edges over, every vertical layer clean

After the repairs at global route (2,489 more hold buffers) 104 edges stayed over by one track each.
Every overflowing edge is horizontal, in the lower half of the channel between the macro rows from x = 100 to 180 um and at the pin edges of the second pair of the south row.
The nets there are the pad store's write data (``wd_in``, each to four macros), read data into ``u_req.pad_buffer`` and the response side, and the repair buffers on them.
Clock nets are 4% of the nets named in the congestion report.

Trial 3 put soft placement blockages over the eleven pin channels.
It moved the logic out of them into the row channel and made the overflow worse (259 tracks on 246 edges, tightest area 104%), so it was not kept.

Detailed route and final
------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.        (7th iteration, 12 s)
   [INFO ANT-0002] Found 0 net violations.
   Design area 24087 um^2 58% utilization.
   Worstcase IR drop: 1.75e-02 V, Percentage drop: 2.78 % (VDD)

The trunk is routed on M6 from the pin buffer to the centre.
Its rule was written as taper (``DRT-9973``), because ASAP7's width tables allow no double width: M6 and M7 take 0.032 um and then 0.16 um.

``flow/final_checks.tcl`` passed on the final database, whose netlist is ``6_final.v``:

.. code-block:: text

   Tie u_rsp.u_stale_guard.u_stale_tie.u_cell drives _027776_: 5 pins on 5 cells
   Tie u_pad.u_prefetch_tie.u_cell drives _027727_: 2 pins on 1 cells
   Stale guard sequence registers: 32

These are exactly the loads of the two ties in the synthesized netlist.

Sign-off timing
---------------

The sign-off run of the timing items on this layout (``--only slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics``, 33 minutes) passed all eight:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   figures: period_ns=0.943 setup_slack_ns=0.060538 hold_slack_ns=0.005711 timed_endpoints=84010

Open
----

- Global route overflow is not 0 (route_2 takes it on).
- The trunk's rule is not applied (route_2 gives it a width that the rules allow).
