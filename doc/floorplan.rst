Georgette-IDE floorplan
=======================

Georgette-IDE is laid out flat, with its 22 SRAM macros fixed by the flow's own scripts in ``flow/`` and the standard cells placed around them.
This guide gives the figures of the floorplan, how they were derived from the first synthesized netlist, and what the flow checks before it lets a placement through.
You run the layout with ``make floorplan`` or ``make place`` and check it with ``make check-floorplan``.
``tools/README.rst`` names the programs that run each step.

Outline
-------

The outline is a rectangle at 1.6:1 with its long side on the south (link) edge.
Standard cells and macros together fill 50% of the core at the start, before scan flops, buffers and spare cells are added.
The first netlist holds 12,812 um2 of standard cells, and the 22 macros of 16.72 x 21.6 um hold 7,945 um2, so:

.. code-block:: text

   core area = (12,812 + 7,945) / 0.5      = 41,514 um2
   width     = sqrt(1.6 x 41,514)           = 257.7 um
   height    = 257.7 / 1.6                  = 161.1 um

The flow gets the same figures from ``CORE_UTILIZATION = 50`` and ``CORE_ASPECT_RATIO = 0.625``, since its utilization counts macros as well as cells.
After snapping to rows and sites the core is 257.6 x 160.9 um, inside a die of 259.7 x 163.0 um (``CORE_MARGIN = 1``).
If a later netlist changes the cell area, the core follows it, and the bands below are laid out again from the new core.

The two macro rows need 227.2 um of width (below), so the core is wide enough and the plan stands as specified.
The 30.4 um left over lies at the west end of the macro band, where the keystream FIFO's read select and write bus drivers stand.
On a core narrower than 227.2 um, ``flow/macros.tcl`` puts the pairs back to back with no keep-out between them (211.2 um), because no pins face that way, and it stops with an error on anything narrower.

Bands
-----

The core is split into three bands, south to north.

.. list-table::
   :header-rows: 1

   * - band
     - from (um)
     - to (um)
     - contents
   * - south
     - 1.1
     - 43.2
     - link pins, receive buffer, response multiplier, transmit flit path, keystream input registers at the west end
   * - macro, parity 0 row
     - 43.2
     - 64.8
     - ten pad store macros, positions 0 to 4 west to east
   * - macro, channel
     - 64.8
     - 88.6
     - pad registers, parity selects, response XOR, keystream write bus, spare clusters
   * - macro, parity 1 row
     - 88.6
     - 110.2
     - ten pad store macros
   * - north
     - 110.2
     - 162.0
     - fabric pins, request XOR and multiplier, tag tracker round the tag state macros, queues, configuration, FIFO storage at the west end

Every macro corner stands on a multiple of 2.16 um from the core origin in y.
That step is a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so that the macro pins, which are all on M4, lie on routing tracks.
The 40 um south band and the 20 um channel are rounded up to it, which gives a south band of 42.1 um to the first macro, a channel of 19.8 um between the keep-outs, and a macro band of 67.0 um.

Pad store
---------

Each row holds the five positions of one parity, west to east, as pairs of macros.
The low half (pad bits 63:0) of a pair is mirrored (``MY``) and the high half is unrotated (``R0``), so that the pins of both face a shared vertical channel of 8 um.
Pairs stand 4 um apart, which is the keep-out of both neighbours, and their backs carry no pins.

.. code-block:: text

   pair width  = 16.72 + 8 + 16.72           = 41.44 um
   row width   = 5 x 41.44 + 4 x 4           = 223.2 um
   with the keep-outs at both ends            = 227.2 um

The row ends 2 um inside the east edge of the core, so no row of less than a keep-out's width remains there.
``flow/macros.tcl`` finds the macros by their master, ``fakeram7_128x64``, and reads position, parity and half from the instance names (``u_pad.u_bank_p<position>_<e|o>_<lo|hi>``).

The two tag state macros (``u_tag.u_tag_state_*``) form one more pair, centred in x and in the north band, with their pins facing each other across an 8 um channel.

A keep-out of 2 um stands round every macro.
No row enters it, so no standard cell can be placed there.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - where on the edge
   * - ``fab_*``
     - north
     - anywhere
   * - ``link_*``
     - south
     - anywhere
   * - ``ks_*``
     - west
     - anywhere
   * - ``clk_core``
     - east
     - middle of the edge, on an M4 track
   * - ``clk_ks``, ``rst_*``, ``scan_en``
     - east
     - beside the channel between the macro rows
   * - ``scan_in[*]``
     - east
     - south band
   * - ``scan_out[*]``
     - east
     - north band

East pins stay off the macro rows, because the macros block M1 to M4 there.
Pins on the north and south edges are on M5, and those on the east and west edges on M4.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - purpose
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps from the rails
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - supply straps
   * - M9
     - vertical
     - 1.6
     - 21.6
     - supply straps and the block's supply pins
   * - M5 over each macro
     - vertical
     - 0.12
     - 2.7
     - macro straps, down to the macro's M4 supply pins

Vias between M6 and M7 are spaced at 0.078 um, and between M8 and M9 at 0.114 um, since the default via arrays break the cut spacing rules there.
M8 and M9 get a resistance in ``flow/rc.tcl``, which the platform leaves out and without which the grid cannot be analysed.
Signals route on M2 to M7 (``MAX_ROUTING_LAYER = M7``), and M8 and M9 carry only supplies.

Scan
----

Scan flops replace the plain flops right after the floorplan is made.
ASAP7's scan flops have only an inverted output, so every chain inverts from flop to flop.
After a first global placement the flops are stitched into 32 chains by location, each along a snake of 5.4 um strips, and never with both clocks in one chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - flops a chain
   * - 0 to 27
     - ``clk_core``
     - 16,181
     - 578
   * - 28 to 31
     - ``clk_ks``
     - 2,428
     - 607

The chain of each scan port is taken from the clock of its input delay in the SDC, so that the flow and the constraints cannot disagree.
With the present flop counts this split is also the balanced one, so it needs no change.
The chains are longer than the 400 flops first planned, because the netlist has 18,609 flops against the 11,000 estimated.

A chain never ends on the first stage of a synchronizer (a flop that takes data from the other clock): such a flop is moved back into its chain.
One register is left out of the chains, the stale flag's stand-in of stepping A1, because A1 drives its output net from spare gates; it holds a constant, as the unchained spare flops do.
``scan_en`` reaches its 21,659 loads through a buffer tree of 958 nets with at most 48 loads each.

Spare cells
-----------

Spare cells take 3% of the standard-cell area, in clusters of logic gates and scan flops, with every input tied low.
Every point of the core lies within 40 um of a cluster.
One cluster stands beside the loads of the stale flag, with both stale guard sequence registers moved next to it, and one beside the pad store's root clock gate (``u_pad.u_root_gate``), for the two changes of stepping A1.
The others stand along the middle of each band, and more are added wherever the reach would exceed 36 um, which leaves 4 um for legalization.
Each cluster's flops hang on a clock gate of their own, whose enable is tied low and whose test enable is ``scan_en``.
Gates and tie cells are ``dont_touch``, but the flops are not, because the tree builder stops on a ``dont_touch`` flop.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clusters
     - 27
   * - cells, tie cells included
     - 5,238
   * - area
     - 441.7 um2, 3.01% of the cell area
   * - farthest point from a cluster
     - 35.3 um

Placement
---------

Global placement is timing- and routability-driven, at a target density of 0.62.
Buffering and sizing (``repair_design``) and then setup repair (``repair_timing``) follow, before detailed placement.
Registers that synthesis kept without a reader, such as the stale guard's sequence copies, are held through the flow's dead-logic removal.

The flow stops with an error when any of these is found after detailed placement:

- a macro that is not placed, lies outside the core, is off the placement grid, is rotated, or overlaps another
- a placement that ``check_placement`` finds illegal
- a supply pin on no net, or a supply grid that ``check_power_grid`` finds broken
- an unconstrained timing endpoint, except the test enables, which the SDC leaves free in the flow on purpose
- an SDC query that matches nothing, each pattern of a list tried alone

Clock tree
----------

``clk_core`` enters on M4 at the middle of the east edge.
A pin buffer 3 um inside the edge drives the trunk, a single net on M6 at 0.16 um width and 0.072 um spacing, to a buffer at the die centre.
ASAP7's width tables allow no double width on M6 and M7, whose next width after the least one (0.032 um) is 0.16 um, and a wire that wide needs 0.072 um to its neighbours, so this is the narrowest rule that is at least twice the least width and spacing.
The trunk and both buffers are ``dont_touch``, so that the tree builder and the repairs leave them as they are.

The three root clock gates (``u_pad``, ``u_req`` and ``u_rsp``) are fixed side by side in the row at the die centre before global placement (``flow/root_gates.tcl``), so that the placer draws their enable logic toward them.
The tree builder builds everything below the centre buffer and the ``clk_ks`` tree from its east pin, with SLVT buffers and a skew bound of 40 ps.
The three root gates are swapped to SLVT before the tree, because they stand at the top of every gated branch and their delay is part of most insertion delays.
The leaf gates stay RVT.
About 1,100 of them hang on the ungated part of the tree (the tag tracker's and the configuration's gates, and the spares' gates), so their clock pins toggle with the link idle, and in SLVT their leakage and clock-pin power were a fifth of the idle standard-cell power.
With RVT leaf gates the idle power fell from 14.3% to 12.6% of full load and the insertion delay rose from 227 to 299 ps (run record route_4).

The SRAM clock pins stay on the tree.
The tree builder balances them with the registers (286 to 300 ps against 229 to 301 ps at the slow corner, routed), whereas hanging them by hand on the nearest last-level net of the pad store's tree left the far banks 100 um from any such net and up to 827 ps late.

Clock wires are estimated from M4 and M5 (``set_wire_rc -clock`` in ``flow/rc.tcl``), the layers that the tree is routed on, and not from the platform's value, which is that of the lowest layers.
After the tree, ``flow/cts_repair.tcl`` reads the SDC again with ``::clock_tree_built`` set, so that the port budgets count from the mean clock arrival, and repairs setup and hold at both corners with a hold margin of 10 ps.

.. list-table:: Routed clock tree, derates included
   :header-rows: 1

   * - clock
     - corner
     - latency (ps)
     - spread (ps)
   * - ``clk_core``
     - SS
     - 229 to 301
     - 72
   * - ``clk_core``
     - FF
     - 148 to 195
     - 47
   * - ``clk_ks``
     - SS
     - 189 to 226
     - 37

The spread is the difference between the earliest and the latest register clock pin with the 5% early and late derates applied, which is more than the skew between any two registers that share a path.
Sign-off reads a skew of 30 ps between registers that share a path and a mean ``clk_core`` arrival of 269 ps at the slow corner, against the 80 ps and 350 ps of the clock plan.

Routing
-------

Signals are routed on M2 to M7, and M8 and M9 carry only supplies.
The global router keeps 25% of M2 and M3 in reserve, as the platform does, and 15% of M4 to M7 (``flow/route_layers.tcl``).
With 25% everywhere, 154 horizontal edges in the channel between the macro rows and at the pin edges of the middle pairs were a track or two over, while detailed routing cleared the layout in seven iterations.
Soft placement blockages over the pin channels made that worse, because the logic moved into the channel between the rows, and it did not depend on where the root gates stand.
With the smaller reserve on the upper layers, 15 edges are one track over at the first global route and 5 after the repairs there, at the mouth of the middle pair's pin channel in the south row and on one pin column, and detailed routing still ends with no violations.

After detailed routing the flow inserts filler cells, writes ``6_final.def``, ``6_final.v`` and ``6_final.gds`` (merged with the cell GDS by KLayout) in ``build/flow/results/asap7/georgette_ide/base``.
The ECO stage (``make eco``, described in the integration notes) then writes the files that the sign-off configuration and the own checks read into the ``eco`` folder beside it, unchanged when no endpoint is below its margins.
Before it writes them, ``flow/final_checks.tcl`` checks the two hooks of stepping A1: the prefetch tie is still a tie-low cell under ``dont_touch`` on its own ``dont_touch`` net, the stale stand-in register drives the stale flag from its inverted output on a ``dont_touch`` net, neither net reaches a buffer, inverter or tie copy, and all 32 stale guard sequence registers are there.
It lists every load of both hooks in the log, and stops the flow if any check fails.

Checking the floorplan
----------------------

``make check-floorplan`` reads the placed DEF (``build/flow/.../3_place.def``) with OpenROAD and holds it to this guide.
It reports each group as it goes and ends with ``Floorplan checks passed``, or with one ``FAIL`` line for each finding and exit code 1.
It checks the starting utilization (50 +/- 3%) and the 1.6:1 outline, the keep-outs, the orientation of every macro and a partner across its pin channel, the order of the pad store banks, the edge of every pin and the place of ``clk_core``, the 32 chains (each from ``scan_in`` to ``scan_out`` through buffers, on one clock, every scan flop on one), the ``scan_en`` tree, the spare reach, and the layers.
A missing or unreadable input fails it as well.
Set ``CHECK_PLACED_DEF`` and ``CHECK_NETLIST`` to check another layout.
