Route 2: trunk rule and global route reserve
============================================

This run starts from the clock tree of route_1's placement (place_4) with two changes, and is the layout that the sign-off configuration reads.

Cause
-----

In route_1 the trunk's rule of double width and spacing on M4 to M7 was written as taper (``DRT-9973``), so the trunk was routed at the least width.
ASAP7's technology LEF allows on M6 and M7 only the widths 0.032, 0.16, 0.288, 0.416 and 0.544 um, and a wire wider than 0.033 um needs 0.072 um of spacing.

The global route of route_1 ended with 154 horizontal gcell edges a track or two over the adjusted capacity, on M4 (84), M6 (37) and M2 (35).
The congestion map shows them in the lower half of the channel between the macro rows, from x = 100 to 180 um, and on the pin columns of the middle pairs of the south row.
These trials ruled out the obvious causes (8 and 9 were run after the fix below, on top of it):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - edges over at first global route
   * - route_1
     - none
     - 154 (158 tracks)
   * - 3
     - soft placement blockages over the eleven pin channels
     - 246 (259 tracks)
   * - 4
     - root gates left to the placer
     - 150 (152 tracks)
   * - 7
     - soft blockages over the ten pin channel mouths of the pad store
     - 34, against 15 with the same reserve and no blockages
   * - 8
     - macro pins reached by vias inside the pin on M4
     - 15, against 15 with the same reserve
   * - 9
     - placer aiming at 90% of the routing capacity instead of 100%
     - 21, against 15 with the same reserve

The logic that leaves the pin channels goes to the channel between the rows and crowds it further, and the root gates at the centre are not the cause.
Neither the way into the macro pins nor more room left by the placer helps.
At the first global route 8 of the 15 edges lie on the macros' pin columns, where a gcell holds the pins and little else, and the rest in the channel just above the middle pairs.
The nets over capacity are the pad store's write data (each ``wd_in`` bit to four macros), read data into ``u_req.pad_buffer`` and the response side, and their repair buffers.
Detailed routing of route_1 cleared every violation in seven iterations (60 in the fourth, 0 from the fifth on).

Fix
---

``flow/cts_trunk.tcl`` gives the trunk 0.16 um width and 0.072 um spacing on M6 and M7.
``flow/route_layers.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) keeps 15% of M4 to M7 in reserve and 25% of M2 and M3, which carry the cell pins.
Placement is unchanged, since the setting takes effect at global route only.

Results
-------

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 69945 tracks on 14500 gcell edges, 11174 edges short of tracks.
   [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (58.1, 49.0) (60.4, 51.3) um: 109% of what detailed routing can fill; 0.5% of the die is above 100%.
   after the repairs at global route: 5 gcell edges exceed the adjusted capacity by 5 tracks
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9922] 3 um of the wire of nets with a non-default rule are written as TAPER.
   Final netlist checks passed

.. list-table::
   :header-rows: 1

   * - figure
     - route_1
     - route_2
   * - edges over at first global route
     - 154 (158 tracks)
     - 15 (15 tracks)
   * - edges over after repair
     - 104
     - 5
   * - tightest area (share of what detailed routing can fill)
     - 103%
     - 109%
   * - DRC violations after detailed route
     - 0
     - 0
   * - trunk wire written as taper
     - 128 um
     - 0.2 um at the pins
   * - hold buffers (tree, global route)
     - 3,442, 2,489
     - 3,442, 2,261
   * - area (um2)
     - 24,087
     - 24,046
   * - IR drop, VDD (flow's estimate)
     - 2.78%
     - 2.67%

Slack from the routed database with the flow's extraction, one corner a session:

.. code-block:: text

   SS  worst slack max 50.51   worst slack min 26.15   tns max 0.00
   FF  worst slack max 231.38  worst slack min 8.54
   clk_core SS latency 228.72 to 301.10 ps, spread 72.37 ps; FF 147.79 to 194.70 ps
   clk_ks   SS latency 189.31 to 226.09 ps

Sign-off
--------

The timing items (``--out build/signoff-timing``, 30 minutes) and the layout items (``--out build/signoff-layout``, 8 minutes) all passed on this layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   figures: period_ns=0.943 setup_slack_ns=0.066645 hold_slack_ns=0.007937 timed_endpoints=84010

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: utilisation_pct=57.99 wire_length_um=816872 vias=1036621 router_violations=0, no wire on M1, M8 or M9

.. list-table:: Sign-off clock figures
   :header-rows: 1

   * - figure
     - route_1
     - route_2
   * - setup WNS, SS (ps)
     - +60.5
     - +66.6
   * - hold WNS, FF (ps)
     - +5.7
     - +7.9
   * - ``clk_core`` mean arrival, SS (ps)
     - 275.8
     - 269.4
   * - ``clk_ks`` mean arrival, SS (ps)
     - 209.0
     - 206.4
   * - clock skew (ps)
     - 28.6
     - 30.1
   * - port skew (ps)
     - 14.3
     - 14.6
   * - clock slew (ps)
     - 33.4
     - 32.5

No ECO stage was needed, since nothing in these checks failed.
The run was repeated from the clock tree after the trunk and tree nets were renamed (``clk_core_trunk`` now names the trunk).
Global route, detailed route, area, slack at every corner and the layout checks came out the same, and all eight timing checks passed again, so the records above hold for the layout in ``build/flow``.
The clock tree of route_2 is the same as route_1's to the picosecond (latency 273.5 to 298.7 ps, skew 25.1 ps from the tree builder), which shows that a run repeats at 8 threads.

Open
----

The global route is not free of overflow: 5 edges stay one track over after the repairs, four at the mouth of the second pair's pin channel in the south row (x = 135 to 147 um, y = 68 to 74 um) and one on the pin column of the fourth pair (185.8, 56.4).
Lowering the reserve further would only hide them, since the tightest area already reads 109% of what detailed routing can fill.
Detailed routing clears them in every run so far.
