Placement 4: A1 tie cells kept whole, root gates at the centre
==============================================================

This placement repeats place_3 with two changes that the clock tree and stepping A1 need.
It is the placement under every layout from route_1 on.

Cause
-----

The floorplan log of place_3 shows the tie fanout repair at work on the two A1 tie cells:

.. code-block:: text

   [INFO RSZ-0042] Inserted 35 tie TIELOx1_ASAP7_75t_R instances.
   [INFO RSZ-9924] 1 tie(s) keep several loads, up to 4 on net _027776_.

``u_pad.u_prefetch_tie.u_cell`` was replaced by two copies under new names, one for each input of the gate behind it, so the cell that A1 rewires was gone from the placed netlist.
``u_rsp.u_stale_guard.u_stale_tie.u_cell`` kept its loads only while the registers behind it were ``dont_touch``, and once the scan swap had cleared that mark the placement repair split its net, leaving it one of its four registers.

The three root clock gates were placed by the placer wherever their units' logic pulled them (``u_pad.u_root_gate`` at 36.7, 121.8 um), while the clock plan puts them at the die centre, at the end of the trunk.

Fix
---

``flow/keep_registers.tcl`` marks both tie cells and their nets ``dont_touch`` before the floorplan step.
The scan swap cannot take a flop off a ``dont_touch`` net, so ``flow/scan_insert.tcl`` lifts the mark on nets for the swap and sets it again afterwards.
``flow/root_gates.tcl`` (``PRE_GLOBAL_PLACE_TCL``) fixes the three root gates side by side in the row at the die centre before global placement, so that the placer draws their enable logic and the A1 spare cluster beside ``u_pad.u_root_gate`` toward them.

.. code-block:: text

   Kept 2 tie cells and 2 tie nets for stepping A1
   [INFO RSZ-0042] Inserted 32 tie TIELOx1_ASAP7_75t_R instances.
   [INFO RSZ-9924] 2 tie(s) keep several loads, up to 5 on net _027776_.
   Root gate u_pad.u_root_gate.u_cell at 128.358 81.270
   Root gate u_req.u_root_gate.u_cell at 129.330 81.270
   Root gate u_rsp.u_root_gate.u_cell at 130.302 81.270
   Spares beside u_pad.u_root_gate.u_cell and the tag state macros

Results
-------

The placement checks and ``make check-floorplan`` passed (27 spare clusters, every point within 35.4 um of one).
Timing is the slow corner alone with ideal clocks (``make place-report``).

.. list-table::
   :header-rows: 1

   * - figure
     - place_3 (rerun)
     - place_4
   * - WNS (ps)
     - +38.6
     - -27.6
   * - TNS (ps)
     - 0
     - -93.5
   * - hold WNS (ps)
     - +19.7
     - +19.7
   * - area (um2)
     - 23,288
     - 23,279
   * - global placement overflow
     - 0.098
     - 0.099

The latest path runs from ``u_rsp.u_check_queue.check_pointer[0]`` through a full adder into ``u_rsp.u_check_queue.tag_fail[3]``, not through a root gate enable.
It changed with the placement as a whole, and the repair after the clock tree closes it (route_1).
Whether fixing the root gates cost the 66 ps, or another draw of the placer would have given it too, was not tried.
