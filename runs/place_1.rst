Placement 1: timing exceptions lost in the scan swap
====================================================

The first placement of the full netlist (78,294 cells, 18,609 registers) ran the whole flow to detailed placement, and every placement check passed.
The slow-corner report then showed the keystream FIFO's storage read as the worst path, 320 ps short:

.. code-block:: text

   Startpoint: u_ks.storage[4][238]$_DFFE_PP_ (clocked by clk_ks)
   Endpoint: u_ks.head_word[238]$_DFFE_PP_ (clocked by clk_core)
   Path Group: clk_core
   -320.2   slack (VIOLATED)

That path is bounded by a ``set_max_delay`` of one core period in the SDC, so it should never have been timed between the two clocks.

Cause
-----

The scan swap removes each flop and creates its scan twin under the same name.
Removing an instance takes it out of every SDC exception that names it or its pins, and an exception whose list becomes empty is dropped.
Four of the six FIFO exceptions were gone by the end of the floorplan step (six in ``1_synth.sdc``, two in ``2_1_floorplan.sdc``).

Fix
---

``flow/scan_insert.tcl`` now reads the SDC again after the swap, so that the exceptions find the new flops by name.
The floorplan's SDC then holds all of them (eight lines, the six and two partial copies of the survivors).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (place_2)
   * - exceptions in the floorplan SDC
     - 2
     - 8
   * - WNS (ps)
     - -320.2
     - +31.6
   * - TNS (ps)
     - -65,574
     - 0

An earlier trial on a stand-in netlist, with the project's SDC, showed the two other sides of the placement checks.
They failed it on six SDC patterns that matched nothing there, as they should, and on every test enable as unconstrained, which the SDC leaves free on purpose.
The check now passes over test enables, and the scan chains take their clock from the SDC's scan input delays, since a split by flop count had put chains 25 to 27 on ``clk_ks`` against the SDC's ``clk_core`` (607 ps of false failure on ``scan_out[27]``).
