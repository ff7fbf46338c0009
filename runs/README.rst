Runs
====

Each run that decided something about the design has a record of its own in this folder.
Timing is at the slow corner (SS), from the placement's wire estimates with ideal clocks, in ps.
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

Area is ``report_design_area`` of the placed block: cells, macros, taps and spares, 56% of the core.
Overflow is the global placer's final overflow.
``placed.png`` is the placement of place_3, drawn by ``make place-picture``.
