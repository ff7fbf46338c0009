Route 5: A0 settled for the metal-only stepping A1
===================================================

This record covers the runs that settled A0 before it became the frozen start of stepping A1: the idle power of A1's prefetch, a dry run of both A1 changes on the A0 layout, and the changes to A0 that followed.
Every layout was built with ``make final`` and ``make eco`` at 8 threads, and A1 with ``make a1-eco`` on the ECO stage's output.

Idle power with the prefetch
----------------------------

The idle stimulus now fills every tag from the keystream before its window (``+fill_tags``), so that the window starts with every tag FREE and the keystream FIFO holding pads that wait at its head.
That is where an idle link ends up once the keystream cluster has filled the tags, and it is the state in which A1's prefetch keeps the pad store's root gate open.
On the layout of the signed-off RTL (rebuilt from commit a6041d8, which gave the same sign-off slack as the clean run of 0f375b2, +41.7 ps and +9.9 ps), with sign-off's SS parasitics:

.. list-table::
   :header-rows: 1

   * - netlist
     - idle (mW, cells)
     - full load (mW, cells)
     - ratio
   * - A0 as built
     - 4.697
     - 37.267
     - 12.60%
   * - A0 with the prefetch tie driving 1 (the A1 function)
     - 5.326
     - 37.267
     - 14.29%

14.29% lies within one point of the 15% limit, so A0 was changed at the cause.
runs/route_4.rst put most of the idle power in the ungated tree above the leaf gates of the tag tracker and the configuration registers, and both units now have a root gate (RTL change after the freeze, commit d1a988c).
Note also that the open pad store gate clocks the twenty pad macros, whose power rose from 8.5 mW to 65.5 mW in that state; the limit counts standard cells only.

Dry run of A1 on that layout
----------------------------

The first A1 scripts rewired spares on that layout and timed the new paths with the A0 parasitics.
The prefetch met timing, but the stale flag missed setup at SS:

.. list-table::
   :header-rows: 1

   * - comparator in
     - spares
     - setup through the flag's AND2, SS
     - endpoints below 0
   * - the cluster beside the tag-state macros (the plan)
     - 30
     - -302.9 ps
     - 768
   * - the cluster beside the flag's loads, stored bits buffered
     - 46
     - -110.4 ps
     - 281

The flag qualifies ``rsp_stale_valid``, which reaches the tag tracker's per-tag clock gate enables in the same cycle:

.. code-block:: text

   648.62 ^ spare_0_13/Y (NAND3x1_ASAP7_75t_R)
   747.86 ^ _109666_/Y (AND2x2_ASAP7_75t_R)
   861.46 ^ rebuffer1082/Y (BUFx3_ASAP7_75t_R)
   990.38 ^ _129884_/Y (AND2x2_ASAP7_75t_R)
  1107.07 ^ _134309_/Y (AO32x1_ASAP7_75t_R)
  1150.18 ^ _134310_/Y (OR5x1_ASAP7_75t_R)
   -72.41   slack (VIOLATED)

Two causes were found.
The tie cell made the flag a constant, so no step of the flow had timed or repaired the 500 ps of logic behind it.
And the sequence registers stood where their inputs pulled them, ``received_hold`` in the south band over 100 um from the loads, because nothing in A0 reads them.

Changes and trials
------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - A1 setup through the AND2, SS
   * - 1
     - sequence registers and the stale spare cluster gathered beside the flag's loads (``flow/spares.tcl``)
     - -72.4 ps (stored bits still buffered)
   * - 2
     - as 1, with the tie made don't-care and given the comparator's arrival in a layout-only SDC
     - no change: the layout was identical, because the router's timer keeps a tie cell constant whatever ``set_logic_dc`` says
   * - 3
     - as 1, with a register that holds the flag low in place of the tie (``stale_stand_in``), out of scan, and the comparator's arrival set on its output 300 ps after the sequence registers' clock (``-reference_pin``, ``constraints/georgette_ide.a1_budget.sdc``, layout only)
     - +54.1 ps, 31 spares, no buffers

Trial 3 is kept.
The stand-in is an RTL change after the freeze with no effect at the ports, since the flag is 0 from the first edge as before.
Both RTL changes were reviewed (R50 to R61 of the review table).

Final A0 and A1
---------------

The layout of commit 005b092 (the same as 006151e), built in the main checkout:

.. list-table::
   :header-rows: 1

   * - figure
     - A0 before (0f375b2)
     - A0 now
     - A1 now
   * - sign-off setup slack, func SS
     - +41.7 ps
     - +65.4 ps
     - +66.8 ps
   * - sign-off hold slack, FF
     - +9.9 ps
     - +8.5 ps
     - +8.5 ps
   * - idle / full load, cells, every tag filled
     - 12.60%
     - 6.48% (2.424 / 37.419 mW)
     - 8.01% (2.999 / 37.422 mW)
   * - global route overflow
     - 1 track on 58 edges
     - 1 track on 21 edges
     - no new congestion
   * - design area
     - 24,160 um2
     - 24,183 um2
     - unchanged

The A1 paths on that layout, from ``make a1-eco``:

.. list-table::
   :header-rows: 1

   * - path
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - sequence registers to the stale flops
     - +494.6 ps
     - +170.3 ps
     - +713.6 ps
     - +80.6 ps
   * - sequence registers through the AND2 to the tag state enables
     - +43.7 ps
     - +275.9 ps
     - +492.9 ps
     - +133.4 ps
   * - ``fifo_nonempty`` to the pad store root gate enable
     - +78.7 ps
     - +443.9 ps
     - +488.5 ps
     - +242.6 ps

The sign-off figures for A0 and A1 above are ``signoff run --only slack,electrical`` on each; the whole sign-off of both is in runs/signoff.csv.

Worst paths of the final A0
---------------------------

From sign-off's timing of the final A0 layout (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``).

The worst setup path at SS runs from the input ``fab_rsp_ready`` to ``u_rsp.fab_rsp_valid``, with +65.4 ps.
The port budget dominates: the input arrives 500 ps after the mean clock arrival (the reference register's clock at 297.5 ps), and the input buffer and six gates behind it take 282 ps, wires included, of which the OA33 and OA211 near the flop take 146 ps.
The capture flop's clock arrives at 257.1 ps, 40 ps before the reference register's, which the path also pays.

.. code-block:: text

     0.5000    0.7975 v input external delay
     0.0182    0.8202 v input331/Y (BUFx3_ASAP7_75t_SL)
     0.0245    0.8446 v remap12720/Y (OR2x2_ASAP7_75t_SL)
     0.0884    1.0200 v _137451_/Y (OA33x2_ASAP7_75t_R)
     0.0577    1.0777 v _138151_/Y (OA211x2_ASAP7_75t_SL)
               1.2001 ^ u_rsp.fab_rsp_valid$_SDFFE_PP0P_/CLK
     0.0654   slack (MET)

The next thing to try there is to place ``u_rsp.fab_rsp_valid`` on a later leaf of the tree, or to move the OA33 term that does not depend on ``fab_rsp_ready`` ahead of the port's OR.

The worst hold path at FF is a scan path, ``u_ks.head_word[170]`` QN straight to the SI pin of ``u_pad.fill_low[102]``, with +8.5 ps.
Clock skew dominates: the capture clock arrives 26 ps after the launch clock, through the pad store's root gate, against 39 ps of clock-to-output and no logic.

.. code-block:: text

               0.1681 ^ u_ks.head_word[170]$_DFFE_PP_/CLK
     0.0385    0.2066 v u_ks.head_word[170]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
               0.1939 ^ u_pad.fill_low[102]$_DFFE_PP_/CLK
     0.0042    0.1985   library hold time
     0.0085   slack (MET)

The next thing to try there is a hold margin of a few picoseconds more in the flow (``HOLD_SLACK_MARGIN``), or stitching that chain so that it does not cross from the keystream head register's branch into the pad store's.

Whole sign-off of A1
--------------------

The first whole sign-off of A1 failed on its configuration and then on the layout, each fixed in turn:

- frozen, with ``layers`` listing M1 to M7 and their vias: the check holds the listed layers unchanged, so every rewired net failed it (77 changes on M1 and V1, 95 on M2, down to 1 on M7). The configuration now lists the grid layers above M7 (V7, M8, V8, M9), which must stay unchanged, and ``base_layers`` keeps what lies below M1.
- goals, ``cells_removed`` 1 against 0: the prefetch tie, taken off its net, had no pin connected, which counts as a removed cell. The spare inverter now takes its input from that tie, and ``cells_removed`` read 0.

Not met or not checked
----------------------

- The own frozen comparison of A1 with A0 fails: the router moved one leaf clock net (``clknet_leaf_113__020058_``, six sinks) by a 0.3 um jog in M2 and M3 to make way for a comparator net. Its cells, places and sinks are unchanged, which is what sign-off's frozen clock_tree judges. Routing the clock nets first (``-first_nets``) did not prevent it.
- The prefetch takes its inverter from the cluster nearest the pad store gate's AND input (cluster 7, 9.3 um away), not from the cluster beside the root gate (99.4 um away), because synthesis put that input beside the FIFO.
