Synthesis, first full run
=========================

The whole design was synthesized as soon as every unit had landed and the RTL elaborated without errors, from the committed RTL of 64e5738.
The run used the functional constraints (``constraints/georgette_ide.func.sdc``) with both clocks at their sign-off periods, the slow-corner (SS) libraries in RVT and LVT, and the SRAM view.
Registers keep their RTL names and polarity, and enables became ICGx1 leaf clock gates whose test enable is on ``scan_en``.
You can repeat it with ``make synth``; tools/README.rst names the tool and its settings.

The first runs came while design.json still named only the twelve top-level files, and read all twenty files in ``rtl/`` from the make command line.
Since 64e5738 design.json lists them all and a plain ``make synth`` reads the whole design.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, macros and ties included
     - 78,275
   * - registers (all DFFHQNx1 to x3, RVT)
     - 18,761
   * - clock gates (3 instantiated, 3,050 inferred)
     - 3,053
   * - SRAM macros
     - 22
   * - RVT cells
     - 68,517 (87.5%)
   * - LVT cells
     - 9,736 (12.4%)
   * - SLVT cells
     - 0
   * - cell area, macros included
     - 20,353 um2
   * - cell area, macros left out
     - 12,785 um2

The count is 1.63 times the planned 48,000 cells and 0.82 times the locked 96,000, well inside the size check's 1.5 times the locked figure.
The cell area is 16 to 28% above the 10,000 to 11,000 um2 that the floorplan was sized for.
By the specification's formula the core would grow to about 258 x 161 um, against 245 x 153 um.

Cells by unit
-------------

The netlist is flat, so the unit totals below come from a second run, on the RTL of a few minutes earlier, that kept each larger module as a group while still optimizing across the borders.
That run came out at 76,745 cells, since it did not see the FIFO crossing exceptions and sized the keystream side differently.
Register counts are from the flat netlist itself.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - rsp_decryptor, with its multiplier
     - 13,576 and about 17,500
     - 7,191
   * - req_encryptor, with its multiplier
     - 9,054 and about 17,500
     - 4,398
   * - tag_tracker, with the free list
     - 7,438
     - 2,989
   * - ks_ingress
     - 4,911
     - 2,716
   * - config_regs
     - 2,820
     - 1,172
   * - pad_store
     - 980 and 20 macros
     - 294
   * - top (port registers, tag-state macros, scan ties)
     - 2,920
     - 1

The two gf128_mul instances take 17,878 and 17,144 cells, 46% of the design, and are the main reason for the excess over the plan.
Each is 510 register bits and about 16,000 gates, most of them the AND array and XOR tree of the 64-bit digit step (about 4,800 AND2, 2,600 full adders used as three-input XOR, and 2,000 AO332).

Timing at SS
------------

The netlist was built against an estimate of the layout (wire loads, a clock tree of about 190 ps, port buffers).
By that estimate every register-to-register path meets 943 ps, and the latest ones are:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack, ps
   * - ``u_ks.head_word`` (FIFO head)
     - enable of the pad store's root clock gate
     - 0.4
   * - ``u_req.step_digit``
     - ``u_req.u_multiplier.partial_sum`` (digit step)
     - 2.9
   * - ``u_rsp.receive_flit``
     - an inferred clock gate enable in the response path
     - 4.4
   * - ``u_rsp.u_ghash.step_power``
     - ``u_rsp.u_ghash.u_multiplier.partial_sum`` (digit step)
     - 8.4

Register-to-output paths (``fab_rsp_header``, ``fab_rsp_data``) show -33 ps in the estimate.
This is an artefact of the estimate, which takes the output budget from the clock source and so charges the whole tree latency to the path, while sign-off measures it from the mean clock arrival at the registers.
The paths are a flop and an inverter, about 130 ps against 415 ps.

A plain timing of the netlist with ideal clocks and fan-out wires, before any buffering, shows -99 ps from ``u_ks.head_word`` through a net of 268 loads to ``u_tag.u_free_list.count``.
That net and 291 others with up to 256 register loads are left to placement for buffering, and they also make up the 391 slew and 26 capacitance misses of that timing.

Checks on the netlist
---------------------

The equivalence check against the RTL passed in 40 s, with ``scan_en`` held at 0, ``scan_out`` left out and the 22 macros compared at their pins.
The RTL holds one explicit x constant, so the check lets an x of the RTL take either value.
One earlier check failed because three RTL files had been edited between synthesis and the check, so the check now stops when the RTL is newer than the netlist.

The early sign-off of the netlist passed every check that it runs:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 101 s
   PASS  constrained  19 of 19 items passed, 101 s
   PASS  sdc          23 of 23 items passed, 102 s
   figures: timed_endpoints=47078 exceptions=14 excepted_endpoints=1112 max_delays_ns=0.943

Not checked
-----------

Hold, clock tree latency and slack after placement are not judged here.
The shift-mode constraints were read and timed in a plain static timing session only, where the open clock gates leave their registers untimed, and will be judged by the full sign-off.
The SLVT share is 0, so there is room for the response chain and clock tree within the 35% limit.
