Georgette-IDE integration
=========================

Georgette-IDE goes to the chip top as one flat hard block on ASAP7, 258.341 x 162.213 um, with its 22 SRAM macros inside.
The block that is signed off and handed on is the routed layout after the ECO stage, and ``make views`` writes the views that you place and time it with at the top.
``tools/README.rst`` names the programs that run each step.

Final layout
------------

You build the final layout with ``make final`` and then ``make eco``, which ``make signoff`` also runs in that order.
The ECO stage (``flow/eco.tcl``) reads ``6_1_fill.odb`` of the flow's ``base`` variant, reads the functional SDC again with the clock tree built, extracts the routed wires, and times setup at the slow corner and hold at the fast one.
It compares every endpoint with two margins in ``flow/config.mk``, ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` (ps, both 0 by default).

When no endpoint is below a margin, the stage copies the routed layout unchanged.
Otherwise it repairs setup or hold on the routed database, legalizes the new and resized cells with every other cell locked, destroys the wires of each net whose pins changed or moved, and routes those nets again with an incremental global route and the detailed router before it fills the rows and times the layout once more.
Either way the result is ``6_1_fill.odb`` and its SDC in the ``eco`` variant, from which the flow's own final report and GDS merge write ``6_final.def``, ``6_final.v``, ``6_final.spef``, ``6_final.sdc`` and ``6_final.gds`` in ``build/flow/results/asap7/georgette_ide/eco/``.
The sign-off configuration, the own checks and ``make route-picture`` read that folder, and the ``base`` variant keeps the layout as it was routed.

The stage prints its figures on lines that begin with ``ECO``: the slack and the count of endpoints below each margin before and after, the cells added, resized and moved, the nets routed again and the router's violations.
It fails if the router leaves a violation, antenna violations included, or if any endpoint stays below a margin.
To repair to other margins, give them on the command line, for example ``make eco ECO_HOLD_MARGIN=11``.

The stage was run on the A0 layout at three settings, each to GDS on 8 threads.

.. list-table::
   :header-rows: 1

   * - margins
     - endpoints below
     - change
     - nets whose wires were removed
     - router violations
     - slack after, flow
     - run time
   * - 0 and 0 ps
     - none
     - none, layout copied
     - 0
     - 0
     - setup +47.1 ps, hold +8.6 ps
     - 37 s
   * - hold 11 ps
     - 40 hold
     - 46 buffers added, 1 cell resized
     - 167
     - 0
     - hold +11.1 ps
     - 41 s
   * - setup 50 ps
     - 5 setup
     - 6 cells resized
     - 18
     - 0
     - setup +50.2 ps
     - 41 s

With the default margins the ``eco`` variant's ``6_final.def`` was byte for byte equal to the ``base`` one, and KLayout's ``strmcmp`` found the two GDS files equal.
After the 11 ps hold repair, sign-off read +10.2 ps of hold at FF and +62.7 ps of setup at SS.
Note that the flow's own timing reads about 1 ps more hold slack at the fast corner than sign-off does (+8.6 against +7.5 ps on A0), so set the hold margin 1 ps above the sign-off figure that you need.
A hold margin of 15 ps would put 1,359 endpoints below it.

Views
-----

Each revision has views of its own.
``make views`` writes A0's from the ``eco`` variant into ``build/views/a0/``, and ``make views VIEWS_VARIANT=a1`` writes A1's from the ``a1`` variant into ``build/views/a1/`` (set ``VIEWS_DIR`` for another folder).
The target stops before it writes anything if the variant has no ``6_final.odb`` or ``6_final.gds``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``georgette_ide.gds``
     - the layout, merged with the standard cells' GDS
     - copy of ``6_final.gds``
   * - ``georgette_ide.lef``
     - abstract of class BLOCK: 986 signal pins on M4 and M5 at the die edge, VDD and VSS on the M9 straps, M1 to M9 obstructed over the whole die
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``georgette_ide_slow.lib``, ``georgette_ide_fast.lib``
     - timing model of the one cell ``georgette_ide`` (ps, fF), in the libraries ``georgette_ide_slow`` and ``georgette_ide_fast``
     - ``write_timing_model``, one corner a session
   * - ``georgette_ide.v``
     - netlist without supply pins and without the filler and tap cells (102,647 instances), as the flow's ``6_final.v``
     - ``write_verilog``
   * - ``georgette_ide.pg.v``
     - netlist with VDD and VSS and every cell of the layout (214,803 instances)
     - ``write_verilog -include_pwr_gnd``
   * - ``georgette_ide_slow.spef``, ``georgette_ide_fast.spef``
     - resistance and capacitance of the routed wires, with coupling
     - ``extract_parasitics`` in each corner's session
   * - ``georgette_ide.func.sdc``, ``georgette_ide.shift.sdc``
     - stand-alone constraints of the functional and the scan shift mode (see below)
     - ``write_sdc`` in a timer session of its own (``flow/views_sdc.tcl``)

Each corner is written in a session of its own, which reads that corner's Liberty files alone, the final layout, and the functional SDC without its ``set_driving_cell`` line, with the clocks propagated.
The session extracts the routed wires, writes the SPEF, reads it back and writes the timing model.
The slow session also writes the LEF and both netlists (``flow/views.tcl``).

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - supply, temperature
   * - slow
     - ASAP7 SS, RVT, LVT and SLVT
     - 0.63 V, 100 C
   * - fast
     - ASAP7 FF, RVT, LVT and SLVT
     - 0.77 V, 0 C

Both corners take the SRAM's typical-only view, so every path through a macro is an estimate.
ASAP7's extraction rules hold a single RC model, so the two SPEF files carry the same values, and only the node numbers and the order of the coupling entries can differ.

The models hold, for each port, the setup and hold checks of the inputs against ``clk_core`` and ``clk_ks``, the clock-to-output arcs of the outputs, and the clock tree delays, minimum period and pulse width on the two clock pins.
Each output arc is written twice: the group with an ``sdf_cond`` holds the early times and the other the late ones.

What the views leave out
------------------------

- The models carry no power, neither leakage nor internal power.
- The models start at the pins and carry no port driver. The SDC puts a ``BUFx2_ASAP7_75t_R`` at every input, and your top gives each port its own driver instead. A fast model written with that line read gave the same clock tree and clock-to-output tables to within 0.01 ps.
- The models leave out path exceptions written with ``-to`` or ``-through``, which are all the keystream FIFO's crossing exceptions, and the model writer warns that the models may be tighter for that.
- ``scan_en`` is free in the models, as in the flow. The functional mode holds it at 0 with ``constraints/georgette_ide.func_case.sdc``, which the views do not read, so the models carry its setup and hold checks and its arcs to ``scan_out``, since each chain ends in an AND with ``scan_en``. The shift mode (``constraints/georgette_ide.shift.sdc``) has no model.
- The 36 reserved bits ``fab_rsp_header[63:28]`` are constant and have no arcs, and neither have the 8 unread inputs ``fab_req_header[63:56]``.
- The SDC sources sign-off's helper for the port budgets, which count from the mean clock arrival (``at_mean_arrival``). A tool without that helper can read the flow's ``6_final.sdc`` of the ``eco`` variant instead, whose port delays name their reference clock pin.
- The GDS holds the 22 SRAM instances as an empty ``fakeram7_128x64`` cell, since the platform has no layout for that memory. Merge the memory's own GDS at the top.
- The LEF obstructs every metal layer over the whole die, so no wire of the top can cross the block.

Checking the views
------------------

``make views`` ends with ``flow/views_check.tcl``, which prints the size of every view and fails on a missing or empty one.
It compares the ports of the LEF and of both models with those of the netlist, and it reads the earliest and the latest clock-to-output of each model (first table entry, at the smallest clock slew and load).
On the A0 layout it gave:

.. code-block:: text

   Views check: georgette_ide.lef has the 986 ports of the top
   Views check: georgette_ide_slow.lib has the 986 ports of the top
   Views check: slow clock-to-output 355.2 ps earliest, 545.8 ps latest
   Views check: georgette_ide_fast.lib has the 986 ports of the top
   Views check: fast clock-to-output 206.6 ps earliest, 323.2 ps latest
   Views check: clock-to-output differs between the corners (latest 545.8 against 323.2 ps)
   Views check passed

The check fails if the slow model's clock-to-output is not above the fast one's, which is what a fast model would show with the slow corner's figures in it.

Stand-alone constraints
-----------------------

The project's SDC files set every port budget with sign-off's SDC procedures (``/opt/signoff/sdc.tcl``), which measure the mean clock arrival on the routed layout.
A tool without those procedures can't read them, so the views carry one SDC file for each mode in which every command has been resolved.
These replace the former ``georgette_ide.sdc``, a copy of the functional SDC that only a session with those procedures could read.

.. list-table::
   :header-rows: 1

   * - mode
     - view
     - made from
     - ``scan_en``
   * - func
     - ``georgette_ide.func.sdc``
     - ``constraints/georgette_ide.func.sdc`` and ``constraints/georgette_ide.func_case.sdc``
     - held at 0
   * - shift
     - ``georgette_ide.shift.sdc``
     - ``constraints/georgette_ide.shift.sdc``
     - held at 1

Each file holds the two clocks with their uncertainty, propagated, the derates, the ``BUFx2_ASAP7_75t_R`` driver on every input and the output loads, the case analysis on ``scan_en``, and the keystream FIFO's crossing exceptions, with every pin and cell named in full.
Each port delay is a number in ps against ``clk_core`` or ``clk_ks``, counted from the clock pin of the register nearest the mean clock arrival (``-reference_pin``).
On the A0 layout of commit 005b092, which the clean build of commit a3879cc gave again byte for byte, these are the pins.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - reference pin
   * - func
     - ``clk_core``
     - ``u_rsp.u_receive_buffer.storage[4][12]$_DFFE_PP_/CLK``
   * - func
     - ``clk_ks``
     - ``u_ks.storage[7].word[121]$_DFF_P_/CLK``
   * - shift
     - ``clk_core``
     - ``u_req.fab_req_ready$_SDFF_PP0_/CLK``
   * - shift
     - ``clk_ks``
     - ``u_ks.u_core_reset_sync.second_stage$_DFF_P_/CLK``

The reference pin moves whenever the clock tree changes, so always take the SDC files of the revision whose netlist you time.
A fixed number in place of the reference pin would hold at one corner only, because the tree's latency differs between SS and FF.

``flow/views_sdc.tcl`` writes each file in an OpenSTA session that reads the Liberty files of both corners, the views' netlist and both SPEF files, sets ``::clock_tree_built``, reads the mode's SDC files and writes them out with ``write_sdc``.
The pin nearest the mean arrival is therefore chosen over SS and FF together.
The same session records the worst setup and hold slack at each corner and the counts of constrained endpoints and ports.

``flow/sdc_check.tcl`` then reads each file in a fresh OpenSTA session with nothing but the Liberty files and the netlist loaded.
It fails if the file sources a script or calls sign-off's procedures, if a port delay lacks a number or a named clock, or if reading it gives any error or warning.
It then reads the SPEF files and fails unless every recorded figure is exactly the same as with the project's SDC.
Ports that case analysis holds constant are counted apart, because OpenSTA gives ``scan_en`` a finite slack once its input delay comes ahead of the case analysis, which is the order that ``write_sdc`` uses.

.. list-table::
   :header-rows: 1

   * - figure on A0 (commit 005b092)
     - func
     - shift
   * - worst setup slack, SS
     - +62.762 ps
     - +706.932 ps
   * - worst hold slack, SS
     - +31.807 ps
     - +55.494 ps
   * - worst setup slack, FF
     - +235.797 ps
     - +837.759 ps
   * - worst hold slack, FF
     - +8.977 ps
     - +18.541 ps
   * - constrained endpoints, setup and hold
     - 42,055 and 42,044
     - 244 and 241
   * - timed inputs and outputs
     - 628 and 289
     - 17 and 5
   * - ports held constant
     - 69
     - 37
   * - port delays in the file
     - 1,968
     - 1,968

Both files gave these figures with the project's SDC and alone.
Shift mode times few ports and endpoints because OpenSTA passes no clock edge through an ICG whose SE is held at 1.
These slacks come from OpenSTA with both corners loaded, so they can differ from sign-off's, which times one corner in each session.

The check was run on two bad copies of an earlier A0 func file, and both failed.

.. list-table::
   :header-rows: 1

   * - copy
     - reported
   * - ``source /opt/signoff/sdc.tcl`` added as the first line
     - still needs a script
   * - the ``-max`` input delay of ``fab_req_data[0]`` left out
     - 42,054 constrained setup endpoints against 42,055, and 627 timed inputs against 628

Stepping A1
-----------

Stepping A1 is a metal-only change of the routed A0 with the changes of the specification's section "Stepping A1": the stale-pad guard with the order of a stale response's beats, and the keystream prefetch.
Only spare cells get new connections, and no cell is added, moved, resized or removed, fill included.
The ECO stage's ``6_final.odb`` and ``6_final.def`` in ``build/flow/results/asap7/georgette_ide/eco/`` are A1's frozen start, and A1's sign-off configuration (``signoff/georgette_ide_a1.toml``) compares A1 with that DEF.

Building A1
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make a1-source``
     - copies the RTL, the testbench, design.json and the files it names into ``build/a1/src`` and applies ``eco/a1_rtl.patch`` and ``eco/a1_bench.patch``; the copy's design.json names its files from the project's root
   * - ``make a1-synth``
     - synthesizes the patched RTL into ``build/a1/synth/georgette_ide.v``, the netlist that A1's sign-off proves the layout against
   * - ``make a1-eco``
     - runs ``flow/a1_eco.tcl`` on A0's ``6_final.odb`` as the flow variant ``a1``, then the flow's final report (with ``flow/a1_checks.tcl`` in place of A0's final checks) and GDS merge
   * - ``make a1-equivalence``
     - proves A1's ``6_final.v`` equal to the patched RTL
   * - ``make a1-check-own``
     - every own check on A1, the probe runs of the A1 bench (``make a1-probe``) and the comparison with A0 (``make a1-frozen``)

``flow/a1_eco.tcl`` finds the hooks by query, rewires the spares (``flow/a1_stale_guard.tcl``, ``flow/a1_prefetch.tcl``, ``flow/a1_stale_order.tcl``), destroys the wires of every net whose pins changed, and routes those nets again with an incremental global route and the detailed router.
During the detailed route every clock net's wire is held as fixed special wiring and attached again afterwards (``flow/a1_hold_clocks.tcl``), and the whole die is then checked for rule violations.
The router keeps only the LEF spacing to special wiring, so the held copies of the clock nets with a non-default rule, their vias' metal included, are widened by the rule's extra spacing on M2 and above, and the router keeps the rule's spacing to them.
It then extracts the wires, times the new paths at SS and FF, and fails if the router leaves a violation or any new path misses.
``flow/a1_checks.tcl`` evaluates the new stale flag through the spare gates on 296 words against ``stored_hold != received_hold``, checks that a spare holds the prefetch input at 1, and that the stand-in register drives the early-leave net alone.
``flow/a1_frozen.tcl`` compares the outline, rows, pins, supply wiring, every cell with fill, and the pins and wires of every clock net with A0.

The changes
~~~~~~~~~~~

In A0 the stale flag is the inverted output of the stand-in register ``u_rsp.u_stale_guard.stale_stand_in``, which holds it low, and it drives the four stale flops of the check queue and one AND2 towards the tag state enables.
A1 takes the net off that register and drives it from a 16-bit comparator of spare gates between ``stored_hold`` and ``received_hold``: XOR2 for bits 0 to 7, XNOR2 for bits 8 to 15 (both registers give QN, so the inversions cancel), then NOR2 and NAND2 levels and a final NAND3.
The A0 layout gathers both sequence registers and spare cluster 0 beside the flag's loads, and it times those loads as if the flag arrived 300 ps after the sequence registers' clock, the comparator's output time (``constraints/georgette_ide.a1_budget.sdc``, read by the layout only).

The prefetch tie ``u_pad.u_prefetch_tie.u_cell`` is ANDed with ``fifo_nonempty`` into the pad store's root gate enable.
A1 takes its net off the tie and drives it from a spare inverter, whose input then comes from the old tie, so the enable takes ``fifo_nonempty``.
The tie is kept on a net because a cell with no pin connected counts as removed at sign-off.
The inverter is the free one nearest the gate that the tie drives.

The response order (``flow/a1_stale_order.tcl``) changes four places of A0's netlist, each named there and checked against the registers that its logic reads before it is used.
The head entry's check (``_064224_``, ``checked`` of the head slot) goes through a spare OR2 with the head slot's stale bit, which spare gates read again from the registers beside the check queue, so that a stale last beat leaves on its verdict.
The first beat select (``net4777``) goes through a spare AND2 with the inverse of four tag match flags.
Four spare flops of cluster 13 flag the stale entries, set at their slot's push, cleared at its pop and by the reset, and four more hold each flag's next state ANDed with an 8-bit compare of the slot's tag with ``context_tag``; the cluster's spare clock gate has its enable driven high from a spare inverter.
The stand-in register ``u_rsp.u_stale_guard.stale_stand_in`` notes an entry that left before its GHASH result, and the credit return (``_063882_``, its inverse) goes through a spare OR2 with it, so that no receive credit is returned meanwhile.
The stand-in's tie cell moves to the spare NAND2 that inverts the head check.
The internal reset, slot 3's push and each ``context_tag`` bit reach the new gates through spare buffers beside their drivers, and the new registers' output nets carry the patched RTL's register names, by which sign-off pairs them.

Spares, distances and slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These figures are from ``make a1-eco`` in the build of commit 21ea6d1, on A0 rebuilt from the committed files, whose A1 sign-off figures the README gives.

.. list-table::
   :header-rows: 1

   * - figure
     - stale-pad guard
     - keystream prefetch
     - stale response order
   * - spare cells used
     - 30 of cluster 0: 8 XOR2x1, 8 XNOR2x1, 7 NOR2x1, 6 NAND2x1, 1 NAND3x1
     - 1 INVx1 of cluster 7 (``spare_7_4``)
     - 126: 24 gates of cluster 0, 32 of cluster 7, 32 of cluster 8, 29 gates and 8 SDFHx1 of cluster 13, 1 OR2x2 of cluster 27
   * - distances
     - ``stored_hold`` to the comparator 5.8 to 15.8 um, ``received_hold`` 4.6 to 14.2 um, comparator to the flag's loads 3.2 to 4.8 um
     - 9.3 um from the gate that the tie drives (the cluster beside the root gate is 99.4 um away)
     - the tag compares of slots 0 and 1 in cluster 8 beside the check queue's tag registers, of slots 2 and 3 in cluster 7; the flags beside the first beat select's loads
   * - routed wire
     - 6.1 um on the flag, 119.7 um in the comparator's 29 nets (longest 8.4 um)
     - 9.5 um to the gate
     - 1,748 um in its 127 new nets (longest 118.1 um), and 2,951 um in the 68 A0 nets that gained loads (longest 170.3 um)
   * - setup at SS
     - +52.7 ps through the AND2 to the tag state enables, +503.2 ps to the stale flops
     - +77.6 ps to the root gate enable
     - +11.7 ps through the head verdict, +63.2 ps through the first beat select, +104.6 ps and +49.7 ps into the stale and tag match flops, +123.1 ps into the early-leave register, +120.9 ps through the credit hold
   * - hold at FF
     - +82.0 ps to the stale flops, +134.9 ps through the AND2
     - +243.2 ps
     - +40.1 ps into the early-leave register, +52.2 ps into the stale flops, +67.8 ps into the tag match flops

Every other spare of the 28 clusters is still free, among them the spare flops of every cluster but cluster 13.
The whole A1 layout reads +11.7 ps of setup at SS and +8.9 ps of hold at FF in this timing, and sign-off's own timing of it gave +47.3 ps and +8.4 ps.

Routing room
~~~~~~~~~~~~

The script counts the routed M2 to M4 tracks in use within 10 um of the cells of each cluster that it takes spares from, and of cluster 1 beside the root gates, before it routes.

.. list-table::
   :header-rows: 1

   * - area
     - M2
     - M3
     - M4
   * - whole die
     - 10%
     - 16%
     - 22%
   * - cluster 0 (stale guard, head verdict, early-leave register)
     - 17%, fullest gcell 61%
     - 22%, fullest 85%
     - 41%, fullest 98%, 9 gcells at 90% or more
   * - cluster 7 (prefetch, tag compares)
     - 21%, fullest 63%
     - 35%, fullest 82%
     - 45%, fullest 100%, 16 gcells at 90% or more
   * - cluster 8 (tag compares)
     - 15%, fullest 54%
     - 15%, fullest 68%
     - 37%, fullest 94%, 6 gcells at 90% or more
   * - cluster 13 (flags, first beat select)
     - 9%, fullest 36%
     - 22%, fullest 70%
     - 20%, fullest 66%
   * - cluster 27 (credit hold)
     - 9%, fullest 38%
     - 16%, fullest 74%
     - 26%, fullest 77%
   * - cluster 1 (beside the root gates)
     - 22%, fullest 64%
     - 23%, fullest 89%
     - 54%, fullest 101%, 117 gcells at 90% or more

The new nets have room at the clusters used: they routed with no violation and no new congestion.
Cluster 1 beside the root gates is the crowded one, because the five root gates' enable logic and the clock trunk meet there.

Comparison with A0
~~~~~~~~~~~~~~~~~~

``make a1-frozen`` finds 214,429 cells with none added, removed, moved or resized, 5,582 clock nets with the same pins and wires as in A0, and 1,100 nets with new wires, 406 of them with new pins (the spares' tie nets, the new nets and the A0 nets that gained loads); the others are A0 nets that the router moved, within the clock nets' non-default spacing.

The router moves routed wires to make way for new ones, and in an earlier run it moved the leaf clock net ``clknet_leaf_113__020058_`` by a 0.3 um jog in M2 and M3 for a comparator net, even with the clock nets routed first.
The metal change now holds every clock net's wire as fixed special wiring during the route and attaches the original wire again afterwards (``flow/a1_hold_clocks.tcl``).
The whole die is then checked for rule violations with the clock wires back in place.
That check found 3 violations when a short across a clock wire was planted, and 0 on the A1 layout.

Layer XOR of A0 and A1
~~~~~~~~~~~~~~~~~~~~~~

Because A1 may differ from A0 on the metal layers only, the two GDS files are compared layer by layer before A1 is handed on.
You run it with ``make check-xor`` once both layouts exist.
It reads ``6_final.gds`` of the ``eco`` variant as A0 and of the ``a1`` variant as A1, flattens both, and prints for each layer the area and the number of shapes of their XOR and the number of labels that differ.
Layers are named from the platform's KLayout layer properties.
The check fails if any layer below M1 differs, or if nothing differs on M1 to M9 and V1 to V9, since a metal-only change must change some metal.
Pins and labels of a metal count with that metal.
Every other layer (wells, fins, gates, gate cuts, active, implants, LIG, LISD, V0, Vt layers and cell boundaries) counts as a cell layer.
The summary goes to ``build/checks/xor.log``, and the target stops with a message if either GDS is missing.

The XOR runs in tiles of 25 um on four threads (``XOR_THREADS``), and the labels are compared afterwards by text and position.
On an earlier A0 layout (141 MB of GDS, 42 layers) one comparison took 2 to 2.3 minutes, of which the XOR took 81 to 91 s and the labels 34 to 45 s.

``make check-xor-selftest`` runs three cases on A0 and expects each verdict, writing its copies and logs to ``build/checks/xor_selftest/``.

.. list-table::
   :header-rows: 1

   * - case
     - expected
     - result on the earlier A0
   * - A0 against itself
     - fail, nothing differs on the metal
     - failed, nothing differs on M1 to M9 or V1 to V9
   * - one ``AND2x2_ASAP7_75t_R`` moved by 0.108 um
     - fail, cell layers differ
     - failed on 14 cell layers, with M1 and its pin labels differing as well
   * - one M3 wire added at the die's lower left corner
     - pass
     - passed, 0.018 um2 of M3 in one shape

In the clean build of commit a3879cc the check passed in 102 s: twelve metal layers differ and no cell layer, and M1 is among the unchanged layers.

.. list-table::
   :header-rows: 1

   * - layer
     - area of the XOR (um2)
     - shapes
   * - M2, V1, V2
     - 1.519, 0.045, 0.094
     - 204, 140, 290
   * - M3, V3
     - 4.632, 0.063
     - 220, 146
   * - M4, V4
     - 3.509, 0.026
     - 94, 45
   * - M5, V5
     - 4.105, 0.016
     - 33, 21
   * - M6, V6, M7
     - 0.500, 0.003, 0.671
     - 12, 3, 1
   * - every other layer, labels included
     - 0
     - 0

The whole summary is kept in runs/layer_xor.txt.

Speed grades
------------

Georgette-IDE comes in two speed grades built from the same RTL.
The 1.06 GHz grade is A0 with its metal change A1, and the 1.2 GHz grade runs ``clk_core`` at 0.833 ns.
Both have the same outline, pins, SRAM places, power grid, scan chains and spare clusters, so either grade drops into the same place on the chiplet with the same wiring at the top.

.. list-table::
   :header-rows: 1

   * - item
     - 1.06 GHz grade
     - 1.2 GHz grade
   * - ``clk_core`` period, and the FIFO crossing bounds
     - 0.943 ns; 943 ps, and 470 ps for the pointer bits
     - 0.833 ns; 833 ps, and 410 ps for the pointer bits
   * - ``clk_ks``, scan shift, port budgets, uncertainty
     - 1.111 ns, 10 ns, link 380 ps, fabric and keystream 500 ps, 28 ps setup and 8 ps hold
     - the same
   * - netlist
     - synthesized at 0.943 ns (77,787 cells)
     - synthesized at 0.833 ns (78,749 cells)
   * - build
     - ``make`` targets, in ``build/``
     - ``make GRADE=1200`` and the same targets, in ``build/g1200/``
   * - pins
     - placed by the flow from ``flow/pins.tcl``
     - placed where the 1.06 GHz grade has them, from ``flow/pins_1200.tcl``
   * - ECO stage hold margin at FF
     - 0 ps
     - 8 ps
   * - sign-off configuration
     - ``signoff/georgette_ide.toml`` (A1: ``signoff/georgette_ide_a1.toml``)
     - ``signoff/georgette_ide_1200.toml``
   * - views
     - ``build/views/a0`` and ``build/views/a1``
     - ``build/g1200/views/a0``
   * - stepping A1
     - built and signed off
     - hooks in place, not applied

Constraints
~~~~~~~~~~~

You time both grades with the same files, ``constraints/georgette_ide.func.sdc``, ``georgette_ide.func_case.sdc`` and ``georgette_ide.shift.sdc``.
They read ``clk_core``'s period in ps from the environment variable ``CORE_PERIOD_PS`` and take 943 when it is unset.
Set it to 833 before you read them for the 1.2 GHz grade (``make GRADE=1200`` exports it, and sign-off sets it for each mode).
The stand-alone SDC that ``make GRADE=1200 views`` writes holds the period as a number, so it needs no variable.
Every other constraint is the same in both grades, and so are the views' contents (see Views).

The grade's timing
~~~~~~~~~~~~~~~~~~

On the grade's final layout sign-off reads +29.9 ps of setup at SS, on a fabric data input, and +8.3 ps of hold at FF, into a scan input pin (runs/grade_1.rst).
Its clock tree has 313.0 ps of insertion and 46.2 ps of skew (``check-clock``), against 302.0 and 33.4 ps in A0.
The tag-state macros' address pins are the tightest hold endpoints of the first layout, and their timing rests on the SRAM's typical view, so the grade's ECO stage holds hold at FF to 8 ps.

A1 on the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps every hook of A1: the stand-in register of the stale flag, the prefetch tie, the sequence registers beside the flag's loads and the spare clusters (3.55% of cell area, every point within 35.8 um).
Its layout was timed with the same comparator budget as A0 (``constraints/georgette_ide.a1_budget.sdc``), so the flag's loads have the room that A1 needs at 0.833 ns by the same estimate.
The A1 change of this grade is not built, and its scripts have not been run on the grade's layout.
