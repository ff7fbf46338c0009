Georgette-IDE specification
===========================

Georgette-IDE is the encrypted memory-link bridge of an HBM-attached accelerator chiplet, and the chiplet carries 32 of them.
It encrypts fabric writes in counter mode, appends a truncated 96-bit GCM tag, sends reads and writes over a credit-based die-to-die link, and decrypts and checks the read responses, which return out of order.
It is one flat block on ASAP7 with 22 SRAM macros, closed at 1.06 GHz (``clk_core``, 0.943 ns) at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation.
A metal-only change (stepping A1) follows the first tape-out (A0), and both revisions ship.

What is seen at the ports and in the registers is in the interface document, and the units and the signals between them are in the microarchitecture document.
This document gives the plan behind them: data flow, arithmetic, memories, clocking, floorplan, power and the budgets, with the derivations.

Data flow
---------

Every transfer uses a tag-ID, one of 256.
A tag-ID is usable only when all five of its pads (four data pads and a tag-mask pad) are in the pad store.
The keystream cluster sends pads on its own clock, labelled by tag-ID and position.
They cross to ``clk_core`` through an eight-entry asynchronous FIFO and are written into the pad store, and a tag whose five pads are present joins the free list.

A fabric request takes one of two tags that the request path holds off the head of the free list (one for the next write, with its pads read ahead, and one for the next read) and the next 16-bit link sequence number.
A read sends one header flit, and its tag stays PENDING until the response header arrives.
A write is XORed with its four data pads as its beats arrive, hashed by the request multiplier, and sent as six flits (header, four ciphertext blocks, tag).
Writes are posted, and a write's tag needs new pads as soon as its pads have been read.

A response arrives as a header flit and four ciphertext flits.
Its tag-ID selects the pads, which are read from the pad store in a fixed number of cycles, so the first plaintext beat leaves five cycles after the header.
The response multiplier computes the tag over the ciphertext while the beats leave, and the last beat waits for the verdict.
A response that fails is delivered with poison.

The pads are single-use, as counter mode demands.
A tag that has been used goes back to EMPTY and waits for a new set of pads, and a pad for a tag that is still in use or already full waits at the FIFO head.
Tags are handed out in the order in which their pad sets were completed, which is the order in which the cluster sends sets, so the FIFO head is almost always for the oldest tag in use.
A held tag is given to a request of the other kind once a limited number of those requests have passed it, so that no stream, of one kind or of runs of both, can keep the cluster waiting at that tag until the free list runs dry.

GHASH arithmetic
----------------

Every transfer is 64 bytes, with no additional authenticated data, so the GHASH of one transfer has a fixed form:

.. code-block:: text

   S = C1*H^5 + C2*H^4 + C3*H^3 + C4*H^2 + L*H

``L`` is the fixed length block (512 bits of ciphertext).
``H^2`` to ``H^5`` and ``L*H`` are computed once by the response multiplier after the hash subkey is written, so each transfer needs four independent products and one addition of a constant.

The multipliers use the digit-serial method of the report "Arquitecturas hardware compactas y su implementación en FPGA para multiplicación en campos finitos GF(2^k)" (Morales Sandoval and Díaz Pérez, CINVESTAV, 2014), sections 3 and 4: one step multiplies the full 128-bit power by one D-bit digit of the ciphertext block.
The report reduces after every step.
Here the reduction is linear, so the steps of all four products accumulate unreduced in a 255-bit register, and the shift-and-XOR reduction by ``x^7 + x^2 + x + 1`` runs once a transfer, in a stage of its own while the next transfer's steps begin.

.. list-table:: Multiplier cycles a transfer
   :header-rows: 1

   * - digit D
     - steps a product
     - steps a transfer
     - write interval
     - meets 10 cycles
   * - 32
     - 4
     - 16
     - 16
     - no
   * - 64
     - 2
     - 8
     - 8 (link: 6 flits)
     - yes

Only D = 64 meets the write rate, so ``REQ_DIGIT_BITS`` is 64, and D = 32 is not used even though it would save about 6,300 cells of the request multiplier (17,500 against 11,200 in synthesis of the multiplier alone).
The response multiplier is fixed at 64 bits.

A digit step is the digit selection and its fan-out to 128 AND gates per digit bit, an XOR tree of 64 inputs (six levels) and the accumulate XOR.
At SS in RVT and LVT cells this is about 720 ps with 5% OCV, against 943 ps less 28 ps of uncertainty.
The reduction stage is two folds of the 255-bit sum, about 400 ps.
With the reduction in the step, the path would be about 850 ps in RVT, which only SLVT cells meet, and the multipliers hold most of the cells, so the SLVT limit would not be met.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - words x bits
     - macros
     - organisation
   * - pad store
     - 256 x 640
     - 20 ``fakeram7_128x64``
     - a bank for each position (0 to 4) and tag parity, each bank two macros side by side (pad bits 63:0 and 127:64), addressed by tag bits 7:1
   * - tag state
     - 256 x 64
     - 2 ``fakeram7_128x64``
     - by tag bit 0; sequence, source, transaction and opcode of each read

All macros are single-port and sit behind the ``sram_128x64`` wrapper.
A lookup reads the five banks of one parity in one cycle, so all five pads of a tag arrive together.
Arbitration is one access per parity and cycle: response lookup first, then request lookup, then keystream fill.
The fixed response latency depends on the response lookup never losing, and the request path's prefetch absorbs the cycles that a request lookup loses.

Pad store accesses in ten cycles at full load are one response lookup, one request lookup and six fill beats (three beats for each of two tags), eight in all, spread over two parities.
The macro read data (218 ps clock to output in the typical-only model) reaches the pad registers in the channel between the rows in about 380 ps.

Response chain
--------------

Cycle 0 is the cycle in which the header flit is on the ``link_rx`` pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
     - place
   * - 0
     - header captured in the receive input register
     - south edge
   * - 1
     - tag-ID decoded, tag PENDING checked, lookup wins arbitration, address registered
     - centre of the pad store
   * - 2
     - address and chip enable at the ten macros of the tag's parity
     - macro pins
   * - 3
     - read data, parity select, pad registers
     - channel between the rows
   * - 4
     - pad XOR data flit 1 into the fabric output register; tag state gives the fabric header; received tag XOR tag-mask pad into the check queue
     - north band
   * - 5
     - first plaintext beat on ``fab_rsp_data``
     - north edge

Data flits 2 to 4 are XORed in cycles 5 to 7 when they arrive without gaps, before the next lookup can reload the pad registers (in cycle 8 at the earliest, since the next header cannot arrive before cycle 5).
Beats that cannot leave at once wait as plaintext in the beat queue, so back-pressure never meets a reloaded pad.
The check ends 13 cycles after the header when no earlier check is pending, so the received tag XOR mask waits in a four-entry check queue.
Four entries cover a check up to 40 cycles behind at the full response rate.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - path
     - load in 10 cycles at full rate
     - limit
   * - request multiplier
     - 8 steps (one write)
     - 10
   * - response multiplier
     - 8 steps (one response)
     - 10
   * - link transmit
     - 6 flits (write) and 1 flit (read)
     - 10
   * - link receive
     - 5 flits (response)
     - 10
   * - fabric response
     - 4 beats
     - 10
   * - keystream
     - 6 beats of two pads, 8.5 ``clk_ks`` cycles
     - about 70% busy
   * - pad store
     - 8 accesses over two parities
     - 20

The ciphertext buffer holds two write packets (eight blocks), so that the next write is encrypted and hashed while the previous packet leaves.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - reaches
   * - ``clk_core``
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - everything but the keystream input side
   * - ``clk_ks``
     - 1.111 ns (900 MHz)
     - 10 ns
     - keystream input register, FIFO storage and write pointer

The clocks are asynchronous.
Every signal that crosses between them is a Gray-coded pointer bit, a reset view or a handshake level, each through a two-flop ``sync_cell``, or the FIFO word that the synchronized pointer marks as stable.
These paths are bounded by a maximum delay of one ``clk_core`` period.

Both resets are synchronous to their own clock.
The minimum lengths in the interface document are derived from the register stages that each reset passes.
``rst_core_n`` is registered once at the port, and the four port handshake registers also take the pin itself.
A core reset therefore clears those four registers at the first edge at which the pin is low and every other ``clk_core`` register with a reset at the second, the gated ones included, because every root gate's enable contains the internal reset.
The 8 cycles of the minimum leave margin for the receive-credit count to restart cleanly.
``rst_ks_n`` is used unregistered, so it clears the keystream input register and ``ks_ready`` at the first ``clk_ks`` edge at which it is low.

For both together, the ``clk_ks`` side must see the core reset while its own reset is still low.
The core reset reaches it through two ``clk_core`` registers (the input register and the reset flag in ``ks_ingress``) and the two stages of a ``sync_cell`` on ``clk_ks``, and the clear request is registered at the next ``clk_ks`` edge.
From the fall of ``rst_core_n`` this takes at most two ``clk_core`` cycles (1.9 ns), one ``clk_ks`` cycle until the first stage samples, one more if that stage goes metastable, and two ``clk_ks`` edges, 5.7 ``clk_ks`` cycles in all, so an overlap of 8 ``clk_ks`` cycles is required.
RTL simulation, which has no metastability, registered the request 2.9 to 4.4 ``clk_ks`` cycles after the fall.
The same path gives the window in which the interface document has the ``clk_ks`` side see the core reset, which after the rise ends one edge sooner than it starts after the fall, because the edge at which the second stage clears still registers the old value.

The FIFO clear is a four-phase handshake started only by the ``clk_ks`` side, so a short overlap either completes the clear or leaves both pointers alone.
Its registers have no reset, so once requested the clear runs to its end whichever reset rises first, and the request and its hold count are set again at every edge at which the clear is requested.
The request reaches the core side's acknowledge in three ``clk_core`` edges, four with a metastable first stage (3.4 ``clk_ks`` cycles).
The ``clk_ks`` logic acts on the acknowledge at the third ``clk_ks`` edge after it rises, the fourth with a metastable first stage, so at the seventh edge after the request at the latest.
It clears the write pointer at the first edge at which it acts on the acknowledge.
It lowers the request at the fourth edge that acts on the acknowledge while the clear is no longer requested (``FLUSH_CYCLES`` = 3), however late the acknowledge comes, so the cleared pointer leads the falling request by at least three ``clk_ks`` cycles.
The fall takes the same path back, and ``ks_ready`` rises at the edge that acts on the fall of the acknowledge, at most ten edges after the first of those four.

With the joint minimum the request is registered at least 2.3 ``clk_ks`` cycles (8 less 5.7) before ``rst_ks_n`` rises, so at the fourth-last edge at which ``rst_ks_n`` is low at the latest.
The acknowledge is then acted on by the fourth edge at which ``rst_ks_n`` is high, the request falls by the seventh, and ``ks_ready`` is high by the 14th cycle after ``rst_ks_n`` rises.
After a shorter meeting the request can be registered at the last edge at which ``rst_ks_n`` is low, which gives the 17th cycle.
The worst case is the one in which ``rst_ks_n`` rises first and ends the overlap, and a later rise of ``rst_core_n`` does not delay ``ks_ready``, since the core side of the handshake has no reset.
When ``rst_ks_n`` ends the overlap, ``ks_ready`` rose at the eighth or ninth ``clk_ks`` edge at which ``rst_ks_n`` was high in RTL simulation.

In shift mode ``scan_en`` is 1, both clocks run at 10 ns, and every clock gate is held open through its test enable.
The scan chains never mix the two clocks and are stitched by placement.

Clock tree
----------

``clk_core`` enters at the middle of the east edge.
An ungated trunk on M6 and M7, at double width and double spacing, carries it to the centre of the die, where the root clock gates stand, one for each ``clk_core`` unit except the keystream ingress.
Below them a balanced tree reaches the leaf gates, which synthesis infers from register enables and which sit in the last level.

The furthest sink is about 330 um of wire from the pin, about 150 ps on the trunk layers.
The cells on the path (pin buffer, root gate, leaf gate, last buffer) add about 170 ps, so the insertion delay is about 320 ps against the 350 ps limit.
The skew limit is 80 ps.
The SRAM clock pins hang on the register tree, not on a tree of their own, so that they are clocked with the flops that feed them.

With the link idle and the clocks running, only the port valid, ready and credit registers, the input data registers whose valid is high, the idle timers and the credit counters are clocked.
That is under 700 of the 18,761 flops of the first synthesis, so at least 96% of the flops are gated, against the 90% target.
The pad store's root gate closes after 16 idle cycles and opens one cycle ahead of any lookup or fill.
The root gates of the tag tracker and the configuration registers close one cycle after their last event, and a keystream beat that waits at the FIFO head for its tag keeps neither open.

``clk_ks`` also enters on the east edge and clocks only the keystream input registers and the FIFO's write side at the west end.

Floorplan
---------

The outline is a rectangle at 1.6:1 with the long side on the south (link) edge.
Its core area is set by the first synthesis so that standard cells and macros fill 50% of it:

.. code-block:: text

   core area = (standard-cell area + 22 x 16.72 um x 21.6 um) / 0.5
   width     = sqrt(1.6 x core area),  height = width / 1.6

The plan assumed 10,000 to 11,000 um2 of cells, which gives about 245 x 153 um.
The first synthesis gave 12,812 um2 of cells, so the core is 257.6 x 160.9 um after snapping to rows and sites (the floorplan document has the derivation).
The outline is fixed at RTL freeze.

.. list-table:: Bands, south to north
   :header-rows: 1

   * - band
     - height
     - contents
   * - south
     - about 40 um
     - link pins, receive buffer, response multiplier, transmit flit path, keystream input registers at the west end
   * - macro
     - 67.2 um
     - the pad store in two rows of ten macros, parity 0 below parity 1, with a 20 um channel between the rows
   * - north
     - the rest
     - fabric pins, request XOR and multiplier, tag tracker with the two tag-state macros at its centre, beat and check queues, configuration, FIFO storage at the west end

In each macro row the five positions stand left to right as pairs (low and high half).
The two macros of a pair are mirrored so that their pin edges face a shared vertical channel of about 8 um.
The macro band is 21.6 + 2 + 20 + 2 + 21.6 = 67.2 um high, and a row is five pairs of 2 x 16.72 um with their channels and keep-outs, about 227 um wide.
The 20 um channel between the rows holds the pad registers, parity selects, the response XOR, the keystream write bus and spare clusters.

A keep-out of 2 um stands round every macro.
Macros sit on the placement grid with their pin edges to a channel.
Pins follow the interface document: fabric north, link south, keystream west, clocks, resets and scan east.
Signals route on M1 to M7, and M8 and M9 carry power.

Power
-----

Power runs on M1 rails, on straps on M2 to M7 where the grid needs them, and on M8 and M9 straps.
The static drop is analysed with VDD and VSS fed at bump points on M9, 50 um apart for each net, and 1.2 mW added to each of the 22 SRAMs, all active.
The limit is 3% of the supply on each rail at the slow corner, which is 18.9 mV at 0.63 V.
The chiplet's own grid above the block takes its share of the drop separately, so the block's 3% is for the block alone.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
     - limit
   * - digit step at SS in RVT and LVT
     - about 720 ps with 5% OCV
     - 915 ps (943 ps less 28 ps)
   * - reduction stage
     - about 400 ps
     - 915 ps
   * - macro read to pad register
     - about 380 ps (typical-only model, estimate)
     - 915 ps
   * - ``clk_core`` insertion and skew
     - about 320 ps on an M6 and M7 trunk
     - 350 ps and 80 ps
   * - SLVT share
     - response chain and clock tree only
     - 35% of cells
   * - flops clocked with the link idle
     - under 700
     - 10% of flops
   * - standard-cell idle power with every tag filled and the keystream FIFO holding pads
     - A0 6.48%, A1 8.01% of full load (run record Route 5, sign-off's SS parasitics)
     - 15%
   * - A1 stale flag, from the sequence registers' clock through the spare comparator
     - 300 ps, the arrival that the layout gives the stand-in's output
     - the flag's loads close in the same cycle
   * - write interval at D = 64
     - 8 multiplier cycles, 6 link flits
     - 10 cycles
   * - response interval
     - 8 multiplier cycles, 5 link flits
     - 10 cycles
   * - response latency
     - 5 cycles
     - 5 cycles
   * - spare cells
     - 3% of cell area in clusters of gates and scan flops
     - every point within 40 um of a cluster
   * - reset pins to their first registers (``core_reset_n`` and the four port handshake registers, the keystream input side)
     - up to about 350 um of wire from the east pins to the west corners
     - 415 ps for ``rst_core_n`` and 583 ps for ``rst_ks_n`` (the period less the 500 ps input delay and 28 ps)

Size
----

The plan estimated about 48,000 standard cells, and the first synthesis of the full design counted 78,275 (18,761 flops, 3,053 clock gates), with ``REQ_DIGIT_BITS`` = 64.
The two multipliers are 35,000 cells, as planned, and the rest is larger than planned because every queue, buffer and per-tag table is built from flops (the free list alone is 2,048 flops).
The planned size is therefore 78,000 cells, and the runs record the count of each synthesis.
No smaller digit meets the write rate, so the count cannot be brought nearer 48,000 by the digit width.

Stepping A1
-----------

A0 already carries what the first two changes of A1 need, so that A1 rewires only spare cells in M1 and above.

The stale-pad guard poisons a response whose sequence differs from its tag's stored sequence and returns the tag to PENDING instead of freeing it.
In A0 each check queue entry has a stale bit that reaches the poison and tag-state logic, driven by a stand-in register that holds the flag low (``stale_stand_in``).
A tie cell would do the same, but the layout tools take a tie for a constant and would leave the flag's loads untimed, and a dry run of A1 on such a layout missed setup by 110 ps.
The layout instead gives the stand-in's output the arrival that A1's comparator will have, so the flag's loads are placed and repaired for it.
The register is left out of the scan chains, because A1 drives its output net from the comparator instead.
The response header's sequence and the stored sequence are both registered beside the flag's loads, with a spare cluster between them.
A1 replaces the stand-in with a 16-bit comparator of about 30 spare gates.
The tag returns to PENDING four cycles after the header, before another header for it can be decoded, so a matching response that follows closely is delivered, and the stale response's completion leaves the tag alone.

The keystream prefetch keeps the pad store's root clock gate open while the keystream FIFO holds pads.
The gate's enable has an input that ANDs a tie-low cell with the FIFO's non-empty flag in A0, and A1 drives the tie's net high from a spare inverter.

The stale response and the later matching one answer the same read with the same source and transaction, so A1 also keeps their beats apart on the fabric.
A stale verdict needs no tag check, because STALE outranks a failed one, so the stale response's last beat leaves on it, and the matching response that follows directly still meets cycle 5 when the stale response's beats need not wait behind an earlier response's last beat.
While a stale response is in the check queue, a first beat with the same tag joins the beat queue instead of going straight to the output, so that it cannot pass the stale response's beats, while responses with other tags keep cycle 5.
The hold ends when the stale response's last beat is loaded into the fabric output register, which holds one beat, so the matching first beat can only follow it.
Four spare flops flag the stale entries of the check queue, set with the entry's push and cleared when it leaves, and four more hold each flag ANDed with a compare of the entry's tag with the current response's, a cycle ahead of the first beat that reads them.
All eight reset with ``rst_core_n`` and take ``clk_core`` through their cluster's clock gate, whose enable A1 holds high.

GHASH results still come in order, each to its own check queue slot, also for an entry that has left.
Such a slot must not take a new response before its result, so the stand-in register, which A1 no longer needs for the flag, notes that the check pointer is behind the head pointer, and it clears when the last result due to a slot that has left has come.
While it is set the block returns no receive credit, and the credits owed meanwhile go back after it.
The link has 16 credits, one for each flit, and the credit allowance lets at most four responses (20 flits) be between their header and the leaving of their last beat, so a fifth response needs a credit returned after the first of the four has left, which the hold delays until that slot's result has come.
The held results need no new flit, since a response's last beat leaves only after its fourth data flit is in the receive buffer, so the hold always ends.
The stand-in register is on the decryptor's gated clock, whose enable stays high while a GHASH result is pending.
This part takes 118 spare gates and eight spare flops in clusters 0, 7, 8, 13 and 27, and three of A0's nets (the head entry's check, the first beat select and the credit return) each get one spare gate in front of their loads.
The eight flops and the stand-in register are not in the scan chains.

Spare clusters stand beside the stale flag's loads and beside the pad store root gate, and elsewhere so that no point of the core is more than 40 um from one.
