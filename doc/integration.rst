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

``make views`` writes these files from the ``eco`` variant into ``build/views/`` (set ``VIEWS_DIR`` for another folder), in about half a minute.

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
   * - ``georgette_ide.sdc``
     - the functional constraints
     - copy of ``constraints/georgette_ide.func.sdc``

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
