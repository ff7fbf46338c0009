Route 3: whole sign-off, bump-fed drop and the closing fixes
============================================================

This record covers the layouts built from the netlist of the two-tag request path (``make synth`` on the RTL with a second tag held for reads), through the three whole sign-off runs that followed.
Each layout was built with ``make final`` at 8 threads from the synthesized netlist, in about two minutes.

First whole sign-off
--------------------

The first whole run (``signoff run signoff/georgette_ide.toml``, 24 minutes) passed 22 checks and failed seven:

.. code-block:: text

   FAIL  structure    fail constant_output: 36 constant outputs not listed ... fab_rsp_header[28] ...
                      fail unread_input: 8 unread inputs not listed ... fab_req_header[56] ...
   ERROR rtl          read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  bench, gatesim, coverage, mutants   run test=resets_both (bench changed under the run)
   ERROR record       runs/signoff.csv has no row for georgette_ide

The reserved header bits are constant or unread by the interface, and are now listed with their reason.
The RTL reader made one memory of the keystream FIFO's eight entries, each written on its own gated clock, and no cell maps such a memory.
Each entry is now a register of its own, read through a packed vector.
The bench failure came from bench files that were being edited during the run, and the next run passed.

Own checks on that layout found two more faults.
Most scan chains ended on a flop without a reset, so 29 ``scan_out`` bits stayed unknown after reset; each chain now ends in an AND with ``scan_en``.
Spare gates and flops came to 2.0% of the final cell area, because the clusters were sized before the clock tree and repair and counted their tie cells; they are now sized on 1.3 times the area at placement, with gates and flops alone counted, and came to 3.52%.

Static drop at the bumps
------------------------

With the drop fed at bump points 50 um apart for each net (``[power] sources``), the second whole run failed only ``ir``:

.. code-block:: text

   fail drop/VDD: 10.331 % (at most 3), 65.1 mV at u_pad.u_bank_p2_o_hi.u_macro (156.05, 99.36)
   fail drop/VSS: 16.525 % (at most 3), 104 mV at clkbuf_leaf_29__020040_ (46.818, 17.82)

The voltage map had a median drop of 75 mV on VSS and rose steadily away from the feed points, so the drop was in the upper straps, not in the rails.
Each feed point met a single M9 strap of 1.6 um, and the straps of one net stood 21.6 um apart on M9 at 0.4 ohm a square.
About 14 mA flowed into each point, and 25 um of such a strap is about 6 ohm.
The block draws 130 mW at SS, of which 90 mW in the macros (their Liberty power plus 1.2 mW each), so the macro band carries most of the current.

M8 and M9 carry no signals, so their straps now stand at 5.2 um per net with 1.0 um spacing, which is four times the metal.
Each bump is now a 16 um pad that feeds every M9 strap of its net under it, at points 2 um apart along the pad (``checks/bump_points.py`` writes them from the final DEF).

.. list-table::
   :header-rows: 1

   * - layout
     - VDD drop
     - VSS drop
   * - M8 and M9 at 21.6 um, one point a bump
     - 10.33%
     - 16.53%
   * - M8 and M9 at 5.2 um, 16 um pads
     - 1.39%
     - 1.13%

The two changes were made together, so this run does not say how much each one gave.
The SRAM power is an estimate, since the macro has a typical-only view with no power of its own beyond its Liberty tables.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run
     - last whole run
   * - setup slack at SS (func)
     - +106.9 ps
     - see the run table
   * - hold slack at FF
     - +8.6 ps
     - see the run table
   * - global route, tracks over at the end of repair
     - 7
     - 6
   * - detailed route violations
     - 0
     - 0
   * - write and read interval, response latency
     - 8.0, 8.0, 5 cycles
     - 8.0, 8.0, 5 cycles

Not checked here: the global route still ends a few tracks over the router's adjusted capacity (all on gcell edges that still have free tracks), and detailed routing clears them.
