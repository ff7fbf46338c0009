Runs
====

Each run that decided something about the design has a record of its own in this folder.
Timing of a placement is at the slow corner (SS), from the placement's wire estimates with ideal clocks, in ps.
Hold before the clock tree shows only that no path is short by construction.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC count
     - area (um2)
   * - `place_1 <place_1.rst>`_
     - placement
     - -320.2
     - -65,574
     - +19.8
     - 0.099
     - not routed
     - 23,313
   * - `place_2 <place_2.rst>`_
     - placement
     - +31.6
     - 0
     - +19.8
     - not kept
     - not routed
     - 23,356
   * - `place_3 <place_3.rst>`_
     - placement
     - +35.6
     - 0
     - +19.8
     - 0.098
     - not routed
     - 23,288
   * - `place_4 <place_4.rst>`_
     - placement
     - -27.6
     - -93.5
     - +19.7
     - 0.099
     - not routed
     - 23,279
   * - `route_1 <route_1.rst>`_
     - GDS
     - +60.5
     - 0
     - +5.7
     - 158 tracks
     - 0
     - 24,087
   * - `route_2 <route_2.rst>`_
     - GDS
     - +66.6
     - 0
     - +7.9
     - 15 tracks
     - 0
     - 24,046

   * - `route_3 <route_3.rst>`_
     - GDS, SIGNOFF PASS
     - +62.7
     - 0
     - +7.5
     - 7 tracks at the end of global route
     - 0
     - 24,150
   * - `route_4 <route_4.rst>`_
     - GDS after the ECO stage, SIGNOFF PASS
     - +41.7
     - 0
     - +9.9
     - 1 track at most, on 58 edges, at the end of global route
     - 0
     - 24,160
   * - `route_5 <route_5.rst>`_
     - GDS after the ECO stage, and A1 after the metal change, SIGNOFF PASS for both
     - +65.4 (A1 +66.8)
     - 0
     - +8.5 (A1 +8.5)
     - 1 track at most, on 21 edges, at the end of global route
     - 0
     - 24,183
   * - `route_6 <route_6.rst>`_
     - A0 rebuilt unchanged, A1 with its clock wires held, both from one clean build, SIGNOFF PASS for both
     - +65.4 (A1 +66.1)
     - 0
     - +8.5 (A1 +8.5)
     - as route_5
     - 0
     - 24,183

   * - `grade_1 <grade_1.rst>`_
     - the 1.2 GHz grade from the same RTL, routed with A0's pins, SIGNOFF OPEN for two bench runs
     - +29.9
     - 0
     - +8.3
     - 77 (63 at the end)
     - 0
     - 24,198
   * - `grade_2 <grade_2.rst>`_
     - no layout: testbench 1.0 over seeds 1 to 100 at both periods (``make bench-sweep`` at f2a2d2d)
     - as grade_1
     - as grade_1
     - as grade_1
     - as grade_1
     - as grade_1
     - as grade_1
   * - `grade_3 <grade_3.rst>`_
     - no new layout: testbench 1.1, its seed sweep (`bench_sweep <bench_sweep.rst>`_) and release 1.1
     - as grade_1
     - as grade_1
     - as grade_1
     - as grade_1
     - as grade_1
     - as grade_1
   * - `a1_order <a1_order.rst>`_
     - A1's metal change with the stale response order, on A0 rebuilt unchanged, SIGNOFF PASS; again with the bench cases for other tags, two stale responses and the credits (commit 03f0302), SIGNOFF PASS with the same figures; no layout: A1's latest end of a tag check derived (29 cycles) and compared with scratch bench runs
     - A1 +47.3
     - 0
     - A1 +8.4
     - as route_5
     - 0
     - 24,183

Area is ``report_design_area`` of the placed or routed block: cells, macros, taps and spares, without filler cells.
Overflow is the global placer's final overflow for a placement, and for a routed run the tracks over the global router's adjusted capacity at its first route.
For routed runs, WNS and hold WNS are the sign-off figures on the routed layout with propagated clocks, setup at the slow corner and hold at the fast one, and DRC count is the detailed router's.
``placed.png`` is the placement of place_4, drawn by ``make place-picture``, and ``routed.png`` the A0 layout of route_5 after the ECO stage, drawn by ``make route-picture`` with the SRAM macros over the routing; ``routed_1200.png`` is the final layout of grade_1, drawn by ``make GRADE=1200 route-picture``.
The route_3 row is from its last whole sign-off run; its overflow is the figure at the end of global routing, since this router's first-route figure counts a different pass.
