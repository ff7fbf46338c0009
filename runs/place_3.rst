Placement 3: the reference placement
====================================

This is the placement of the netlist from synthesis (78,294 cells, 18,609 registers, 22 macros) with the floorplan of ``doc/floorplan.rst``.
``make place`` ran in 62 s on 8 threads, its placement checks passed, and ``make check-floorplan`` passed on its DEF.

.. code-block:: text

   Core: 257.6 x 160.9 um, 50.1% at start, 56.2% placed
   Scan: 16181 clk_core flops in 28 chains, 578 a chain
   Scan: 2428 clk_ks flops in 4 chains, 607 a chain
   Spares: 26 clusters, every point within 35.5 um of one
   Spares: 5304 cells, 450.7 um2, 3.06% of the cell area
   scan_en reaches 21659 enables over 958 nets, at most 48 loads a net
   Checked endpoints: 0 unconstrained
   Checked SDC queries: 0 unmatched

The slow corner alone, with the placement's wire estimates and ideal clocks (``make place-report``):

.. code-block:: text

   worst slack max 35.60
   tns max 0.00
   worst slack min 19.79

The latest paths are the digit steps of both multipliers, into ``u_req.u_multiplier.partial_sum`` and ``u_rsp.u_ghash.u_multiplier.partial_sum``.
The FIFO read into ``clk_core`` is bounded at 943 ps and has 591 ps to spare.
A rerun after the SDC bounded the FIFO pointer bits at half a core period gave +38.6 ps WNS, 0 TNS and +19.7 ps hold, with every placement check passing.

The early sign-off run on the rerun's DEF passed all five of its checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed

Not checked yet
---------------

The clock tree, routing, drop and DRC were not run, so the 35.6 ps will shrink by the tree's skew and the routed wires.
The hold figure is with ideal clocks.
The pin channels between the macros of a pair hold 4 um rows, which have end caps that serve as taps, and the placer put about 2,600 cells in them, beside 138 macro pins on each side.
Whether the router can still reach every macro pin there is first seen at global routing; a placement blockage over the channels is the remedy if it cannot.
