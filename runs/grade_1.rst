Grade 1: the 1.2 GHz grade from the frozen RTL
===============================================

This record covers the first layouts of the 1.2 GHz grade: ``clk_core`` at 0.833 ns, everything else as for the 1.06 GHz grade, the same RTL, outline and pins.
The grade builds with ``make GRADE=1200`` in ``build/g1200`` and is judged by ``signoff/georgette_ide_1200.toml``.

Constraints
-----------

The functional and shift SDC files take ``clk_core``'s period from ``CORE_PERIOD_PS`` (943 when it is unset), which ``make GRADE=1200`` exports and each sign-off mode sets with ``vars``.
The FIFO crossing bounds follow it: 833 ps, and 410 ps for the Gray pointer bits (half the period, rounded down to 10 ps, which gives A0's 470).
A0 rebuilt from the changed files gave the same synthesized netlist and a byte-identical final DEF.

First synthesis and layout
--------------------------

Synthesis at 0.833 ns gave 78,771 cells (A0: 77,787 at 0.943 ns), 18.9% of them LVT.
Its estimate missed the clock by 50 ps, on a link output whose budget the estimate counts from the ideal edge, which the layout's SDC does not.
The worst internal estimates were the keystream FIFO head to a pad store gate enable (-7.8 ps, 18 levels) and the request path's GF(2^128) multiplier (-1.9 ps to -0.4 ps, 8 to 14 levels).
A trial at the synthesizer's higher effort gave 76,314 cells and a smaller estimated miss (31 ps), but its placement ended at +10.7 ps against +19.0 ps, so the default effort was kept.

On A0's floorplan, unchanged, the placement's repair ended at +19.0 ps with ideal clocks.
After the clock tree the repair left -1.6 ps setup and +9.6 ps hold on placement wires, and the routed layout timed at +16.5 ps setup (SS) and +5.0 ps hold (FF) with the flow's extraction.
Sign-off's timing of that layout gave +28.1 ps setup and +3.0 ps hold, into the address pins of the odd tag-state macro, whose timing comes from a typical view only.
The grade's ECO stage therefore holds hold at FF to 8 ps (``ECO_HOLD_MARGIN``), since a top's flat timing reads hold some 4 to 6 ps worse than the block alone.
It added 2 buffers and left +8.7 ps.

Worst path of each class
~~~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=1200 path-classes`` times the final netlist on sign-off's slow-corner parasitics.
Depth counts the cells that switch after the start, without the start register.
The first layout's column is from sign-off's SPEF of that layout, the final one from the last sign-off run.

.. list-table::
   :header-rows: 1

   * - class
     - first layout, slack (depth)
     - final layout, slack (depth)
     - worst path on the final layout
   * - fabric inputs
     - +34.3 ps (9)
     - +28.0 ps (6)
     - ``fab_req_data[56]`` to ``u_req.input_data[56]``
   * - fabric outputs
     - +65.8 ps (2)
     - +95.8 ps (2)
     - ``u_rsp.fab_rsp_data[20]`` to its pin
   * - link inputs
     - +139.7 ps (2)
     - +131.6 ps (4)
     - ``link_tx_credit`` to ``u_req.credit_returned``
   * - link outputs
     - +118.6 ps (3)
     - +135.4 ps (4)
     - ``u_rsp.link_rx_credit`` to its pin
   * - keystream inputs
     - +239.1 ps (3)
     - +255.2 ps (3)
     - ``ks_valid`` to a keystream gate enable
   * - SRAM read to the pad XOR
     - +303.5 ps (2)
     - +323.4 ps (1)
     - pad bank ``p3_e_hi`` to ``u_req.pad_buffer``
   * - tag-state read
     - +363.9 ps (1)
     - +297.9 ps (2)
     - odd tag-state macro to ``u_rsp.u_stale_guard.stored_hold``
   * - tag-state write
     - +435.7 ps (4)
     - +415.6 ps (4)
     - ``u_tag.access_address`` to the even macro's address
   * - request multiplier
     - +47.1 ps (12)
     - +46.3 ps (13)
     - ``u_req.step_power`` to ``partial_sum``
   * - GHASH multiplier
     - +35.8 ps (12)
     - +37.1 ps (11)
     - ``u_rsp.u_ghash.step_digit`` to ``partial_sum``
   * - scan inputs, functional mode
     - +42.9 ps (5)
     - +37.7 ps (5)
     - ``scan_in[1]`` to a scan input pin
   * - FIFO pointer bounds
     - +176.9 ps (1)
     - +179.8 ps (1)
     - ``u_ks.read_gray[0]`` to its synchronizer
   * - FIFO storage bound
     - +438.3 ps (5)
     - +505.8 ps (4)
     - ``u_ks.storage[0]`` to ``u_ks.head_word``
   * - shift mode, register to register
     - +589.0 ps (1)
     - +611.5 ps (1)
     - the FIFO clear request to its synchronizer (the 833 ps bound)

Every class closed by layout, at placement already, so no class needed an RTL change, a new floorplan, port registers moved or useful skew.
A0's worst path (``fab_rsp_ready`` to ``u_rsp.fab_rsp_valid``, 500 ps of port budget and 282 ps of logic) is not the grade's worst, and the fabric input class ends at +28 to +34 ps.
On the final layout its worst path is a data input with no logic: an input buffer and five hold buffers (172 ps at SS) ahead of ``u_req.input_data[56]``, whose clock arrives 46 ps before the mean arrival that the port budget counts from, so the fast corner needs that delay for hold.

Pins
----

Sign-off's frozen check against A0's final DEF failed on the first layout: the pin placer had ordered 856 pins anew for the grade's netlist, and 919 pin shapes differed.
``flow/pins_1200.tcl``, written by ``flow/pins_from_def.py`` from A0's final DEF, now places all 986 signal pins with A0's layers, places and sizes, and the frozen check passes (pins, pin order and outline).
With A0's pin order the placement ended at +11.8 ps, the repair after the clock tree at -24.3 ps, and global routing ended with 63 gcell edges one track over the adjusted capacity (A0: 17), all with free tracks.
Detailed routing left no violation, and the ECO stage found nothing below its margins.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - final layout (A0's pins)
   * - setup at SS, flow / sign-off
     - +16.5 / +28.1 ps
     - +20.3 / +29.9 ps
   * - hold at FF, flow / sign-off
     - +5.0 / +3.0 ps, then +8.7 / +8.6 ps after the ECO stage
     - +10.0 / +8.3 ps
   * - sign-off frozen
     - fails, 919 pins moved
     - passes
   * - global route, edges over capacity at the end
     - 13
     - 63

Sign-off
--------

The whole sign-off of the final layout in the working tree (``signoff run signoff/georgette_ide_1200.toml --record``) gave **SIGNOFF OPEN** (25 passed; open: bench, coverage, mutants, gatesim).
Every layout, timing, power and logic check passed, frozen included.

::

    OPEN  bench        14 of 16 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    OPEN  gatesim      20 of 24 items passed
    SIGNOFF OPEN georgette_ide_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The bench as released fails two of its twelve runs at 0.833 ns.
In ``test=random,seed=1`` the model reports at cycle 652 that the write packet took tag 108, not the held tag.
Probed in a scratch copy of the RTL, the block put tag 107 into the read slot at cycle 636, in the same cycle in which a read took the write tag 105, and tag 108 into the empty write slot three cycles later, as the interface's slot rule gives.
The model's candidate states at cycle 652 do not hold that one, so the bench expects 107.
In ``test=errors`` the fourth burst of the full-rate case had 2 of its 14 responses 5 cycles after the one before, where the bench asks for 3.
That burst runs with 60% fabric back-pressure and tag faults, and over clock periods from 0.80 to 0.943 ns the count was 2 to 5, and exactly 3 at 0.943 ns.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` period (ns)
     - 0.943
     - 0.92
     - 0.90
     - 0.88
     - 0.86
     - 0.85
     - 0.84
     - 0.833
     - 0.82
     - 0.80
   * - ``test=random,seed=1``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - fail, cycle 652
     - fail, cycle 351
     - pass
   * - ``test=errors``, fourth burst
     - 3
     - 3
     - 4
     - 4
     - 3
     - 3
     - 5
     - 2
     - 3
     - 4

The testbench is the released one and is not edited for the grade, so both runs stand in ``tb/pending``, with the gate-level runs of the same two, and coverage and mutants, which need every run to pass.
The bench's other figures at 0.833 ns equal A0's: writes and read responses every 8 cycles mixed and 10 alone, response latency 5 cycles.

Own checks
----------

``make GRADE=1200 check-own`` passed every check on the final layout, with sign-off's SS parasitics.

Cost against A0
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - A0, 1.06 GHz
     - grade, 1.2 GHz
   * - synthesized cells
     - 77,787
     - 78,749
   * - standard-cell area
     - 16,076 um2
     - 16,091 um2
   * - SLVT share of cells
     - 6.51%
     - 7.30%
   * - power at full load, sign-off (macros included)
     - 127.7 mW
     - 140.1 mW
   * - standard-cell power, full load and idle
     - 37.42 and 2.42 mW (6.48%)
     - 40.95 and 2.46 mW (6.00%)
   * - ``clk_core`` insertion and skew (``check-clock``)
     - 302.0 ps, 33.4 ps
     - 313.0 ps, 46.2 ps
   * - worst setup at SS
     - +65.4 ps, ``fab_rsp_ready`` to ``u_rsp.fab_rsp_valid``
     - +29.9 ps, ``fab_req_data[56]`` to ``u_req.input_data[56]``
   * - worst hold at FF
     - +8.5 ps, into a scan input pin
     - +8.3 ps, ``u_rsp.u_check_queue.masked_tag[1][93]`` to the scan input pin of ``[94]``
   * - static IR drop, VDD and VSS
     - 1.48%, 1.23%
     - 1.53%, 1.29%

Next
----

The setup margin is smallest on the fabric data inputs, where hold buffers fill the path because the input registers are clocked before the mean arrival.
The next step would move those registers' clock to the mean arrival, by a later leaf buffer for them (useful skew, within the 80 ps skew limit), which returns most of the 172 ps to setup.
Global routing has more edges over capacity with A0's pin order than with the placer's own; a look at where they lie comes next, before any change to the floorplan.
The bench's two misses need a change of the testbench, which is outside this grade.

Clean build
-----------

One ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit f53d79a, with an empty build folder and an empty HOME, built A0, A1 and the grade and judged all three in 179 minutes, with status 0.

::

    SIGNOFF PASS georgette_ide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check-own: every check passed
    SIGNOFF PASS georgette_ide-a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check-own: every check passed
    layer_xor: PASS, only metal differs
    SIGNOFF OPEN georgette_ide_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
    check-own: every check passed

The grade's final DEF is byte for byte the one of the working tree that the tables above come from, and A0's and A1's recorded figures equal those of release 1.0.
The grade's rows of runs/signoff.csv come from this run.
In the same clone ``make GRADE=1200 views`` wrote the grade's views, and both stand-alone SDC files passed their check (setup at SS +28.4 ps and hold at FF +10.0 ps with the views' own extraction, the same with the project's SDC and alone).
``signoff run signoff/georgette_ide_1200.toml --release`` in the same clone then gave **SIGNOFF FAIL** (26 passed, record included; failed: bench, coverage, mutants, gatesim), because a release allows no open item, so release 1.1 stays open.
