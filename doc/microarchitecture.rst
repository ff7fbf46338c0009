Georgette-IDE microarchitecture
===============================

This document splits the block into its units and fixes the signals between them.
The ports, formats and outcomes that these units must give are in the interface document.
All units run on ``clk_core`` except the write side of ``ks_ingress``.
Every register is reset synchronously by its own domain's reset unless stated otherwise.
Signals between units are named from the driver's point of view and are listed once, under the driving unit.

Module list
-----------

.. list-table::
   :header-rows: 1

   * - module
     - file
     - contents
   * - ``georgette_ide``
     - ``rtl/georgette_ide.sv``
     - top: units, port registers that belong to no unit, scan ports
   * - ``req_encryptor``
     - ``rtl/req_encryptor.sv``
     - request parse, configuration hand-off, tag and sequence assignment, pad prefetch, XOR, request GHASH, transmit flits and credits, wait limit, one-beat responses
   * - ``rsp_decryptor``
     - ``rtl/rsp_decryptor.sv``
     - receive buffer and credits, header decode, pad registers, XOR, response GHASH, key schedule, check queue, beat queue, fabric response output
   * - ``gf128_mul``
     - ``rtl/gf128_mul.sv``
     - digit-serial GF(2^128) multiply-accumulate with one reduction stage
   * - ``pad_store``
     - ``rtl/pad_store.sv``
     - 20 ``sram_128x64``, bank select, arbitration, fill write path, root clock gate with idle timer
   * - ``tag_tracker``
     - ``rtl/tag_tracker.sv``
     - per-tag state, fill rules, free list, 2 ``sram_128x64`` of tag state, root clock gate
   * - ``ks_ingress``
     - ``rtl/ks_ingress.sv``
     - keystream input register, asynchronous FIFO, reset crossings and the FIFO clear handshake
   * - ``config_regs``
     - ``rtl/config_regs.sv``
     - registers, hash subkey and its powers, counters, root clock gate
   * - ``sram_128x64``
     - ``rtl/sram_128x64.sv``
     - wrapper of one ``fakeram7_128x64``
   * - ``clock_gate``
     - ``rtl/clock_gate.sv``
     - wrapper of the kit's integrated clock gate, test enable from ``scan_en``
   * - ``sync_cell``
     - ``rtl/sync_cell.sv``
     - two-flop synchronizer
   * - ``tie_low``
     - ``rtl/tie_low.sv``
     - wrapper of the kit's tie-low cell, kept through synthesis

Units may have submodules of their own, one module a file, named after the unit (``rsp_beat_queue``).

Field order and the multiplier
------------------------------

Inside the block, a 128-bit block ``X`` as carried on the ports (byte 0 in bits 127:120) is multiplied in field order: ``F[i] = X[127 - i]``, so that bit ``i`` of ``F`` is the coefficient of ``x^i``.
Field-order multiplication is the ordinary product of polynomials reduced by ``x^128 + x^7 + x^2 + x + 1``, and it equals GCM's multiplication under this reversal.
The reversal is wiring and costs nothing.
The stored powers of ``H`` are kept in field order.

``gf128_mul #(DIGIT_BITS)`` has these ports.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``step_valid``
     - in
     - 1
     - a digit step in this cycle
   * - ``step_first``
     - in
     - 1
     - this step starts a new sum (the accumulator is loaded, not added to)
   * - ``step_last``
     - in
     - 1
     - this step ends the sum; the sum goes to the reduction stage
   * - ``step_index``
     - in
     - ``$clog2(128/DIGIT_BITS)``, at least 1
     - position ``k`` of the digit in its block
   * - ``step_digit``
     - in
     - ``DIGIT_BITS``
     - digit ``k`` of the field-order block, ``A[k*DIGIT_BITS +: DIGIT_BITS]``
   * - ``step_power``
     - in
     - 128
     - the field-order operand ``B`` (a power of ``H``, or ``H`` itself)
   * - ``result_valid``
     - out
     - 1
     - high for one cycle, two cycles after a ``step_last`` step
   * - ``result``
     - out
     - 128
     - the reduced sum, held until the next result

A step in cycle ``n`` adds ``digit * B * x^(k*DIGIT_BITS)`` to a 255-bit accumulator at the edge that ends cycle ``n``.
After a step with ``step_last`` in cycle ``n``, the reduction stage folds the accumulator in cycle ``n+1`` and loads ``result`` at the end of it, so ``result_valid`` is high in cycle ``n+2``.
A ``step_first`` step may come in cycle ``n+1``; the reduction reads the old sum at the same edge.
A product of two blocks is ``128/DIGIT_BITS`` steps, and a 64-byte transfer (four products summed) is ``4*128/DIGIT_BITS`` steps: 8 at 64 bits.
The digit step is AND, a tree of XOR and the accumulate, with no reduction, and must close at 0.943 ns in RVT and LVT cells.
The reduction is two shift-and-XOR folds by ``x^7 + x^2 + x + 1``.
The unit adds no powers of its own; ``L*H`` and the tag-mask pad are added by the user of the result.

Top-level wiring
----------------

.. code-block:: text

   fab_req_* ──► req_encryptor ──► link_tx_*
                   │  ▲   │ ▲
       cfg access ─┘  │   │ └─ pads (pad_store), tags (tag_tracker)
                   config_regs ◄── counters, busy flags
   link_rx_* ──► rsp_decryptor ──► fab_rsp_*
                   │  ▲
                   │  └─ pads (pad_store), tag state (tag_tracker), one-beat responses (req_encryptor)
   ks_* ──► ks_ingress ──► FIFO head ──► tag_tracker (fill rule) ──► pad_store (fill)

Signals between units
---------------------

Each table lists what the named unit drives.
A handshake is valid and ready in one cycle unless the table says otherwise.

``req_encryptor`` drives:

.. list-table::
   :header-rows: 1

   * - signal
     - to
     - meaning
   * - ``alloc_take``, ``alloc_is_read``
     - tag_tracker
     - pop the free list head (``alloc_tag``) into RESERVED in this cycle. Only while ``alloc_valid``
   * - ``reserve_read``, ``reserve_write``, ``reserve_tag[7:0]``, ``reserve_record[63:0]``
     - tag_tracker
     - a RESERVED tag goes to PENDING (read; the record is written to the tag state memory) or to EMPTY (write). One cycle pulse
   * - ``req_lookup_valid``, ``req_lookup_tag[7:0]``
     - pad_store
     - read the five pads of a tag; held until ``req_lookup_grant``. The next lookup is raised only after the pads of this one have arrived, so at most one request lookup is outstanding
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[127:0]``
     - config_regs
     - one configuration access; config_regs answers two cycles later, fixed
   * - ``req_path_busy``
     - config_regs
     - a write is in the ciphertext buffer, the request multiplier or the transmit path
   * - ``onebeat_valid``, ``onebeat_header[63:0]``, ``onebeat_data[127:0]``
     - rsp_decryptor
     - a one-beat fabric response (configuration answer or error); held until ``onebeat_ready``
   * - ``cnt_writes_sent``, ``cnt_reads_sent``, ``cnt_writes_dropped``, ``cnt_reads_refused``
     - config_regs
     - one-cycle count pulses
   * - ``tx_credits[5:0]``
     - config_regs
     - transmit credits held, for STATUS

``rsp_decryptor`` drives:

.. list-table::
   :header-rows: 1

   * - signal
     - to
     - meaning
   * - ``rsp_hdr_valid``, ``rsp_hdr_tag[7:0]``
     - tag_tracker, pad_store
     - cycle 1: a response header is being decoded. tag_tracker answers ``rsp_hdr_pending`` in the same cycle. When it is high, the tag goes to RESPONSE, the tag state read and the pad lookup start in this same cycle, and pad_store must grant it
   * - ``rsp_hdr_accept``
     - tag_tracker, pad_store
     - ``rsp_hdr_valid`` and ``rsp_hdr_pending`` together, and the decryptor takes the response; this is the lookup request
   * - ``rsp_stale_valid``, ``rsp_stale_tag[7:0]``
     - tag_tracker
     - cycle 4: the response was found stale; the tag goes from RESPONSE back to PENDING
   * - ``rsp_done_valid``, ``rsp_done_tag[7:0]``, ``rsp_done_stale``
     - tag_tracker
     - the last beat of a response left; the tag goes to EMPTY unless ``rsp_done_stale``
   * - ``key_power_we[4:0]``, ``key_power[127:0]``
     - config_regs
     - a computed power (bit 0 ``H^2``, 1 ``H^3``, 2 ``H^4``, 3 ``H^5``, 4 ``L*H``) in field order
   * - ``key_sched_done``
     - config_regs
     - one-cycle pulse when all five powers are written
   * - ``onebeat_ready``
     - req_encryptor
     - the one-beat response is taken into the output
   * - ``rsp_active``
     - config_regs, tag_tracker
     - a response is in the receive buffer or the pipeline (for the HASH_KEY rule with ``tags_busy``, and for the root gate of tag_tracker)
   * - ``cnt_rsp_ok``, ``cnt_rsp_poisoned``, ``cnt_rsp_dropped``
     - config_regs
     - count pulses

``tag_tracker`` drives:

.. list-table::
   :header-rows: 1

   * - signal
     - to
     - meaning
   * - ``alloc_valid``, ``alloc_tag[7:0]``
     - req_encryptor
     - the free list is not empty, and its head
   * - ``rsp_hdr_pending``
     - rsp_decryptor
     - combinational: ``rsp_hdr_tag`` is PENDING
   * - ``rsp_record[63:0]``
     - rsp_decryptor
     - cycle 3: the tag state word of the accepted response, straight from the memory (registered by the user in cycle 4)
   * - ``fill_store``, ``fill_discard``, ``fill_wait``
     - ks_ingress, pad_store
     - the fill rule for the FIFO head. ``fill_store`` means write it now (pad_store then grants or not); ``fill_discard`` pops it; ``fill_wait`` leaves it
   * - ``free_count[8:0]``, ``busy_count[8:0]``, ``tags_busy``
     - config_regs
     - tags on the free list, tags PENDING or RESPONSE, and ``busy_count`` nonzero
   * - ``cnt_pads_discarded``
     - config_regs
     - count pulse

The tag state word is ``{28'b0, opcode[3:0], transaction[7:0], source[7:0], sequence[15:0]}``, bits 63:0, in memory ``tag[0]`` at address ``tag[7:1]``.
The state that a tag's fill changes is updated only when pad_store grants the write (``fill_grant``).

``pad_store`` drives:

.. list-table::
   :header-rows: 1

   * - signal
     - to
     - meaning
   * - ``req_lookup_grant``
     - req_encryptor
     - the request lookup wins this cycle
   * - ``rsp_pads_valid``, ``rsp_pads[639:0]``
     - rsp_decryptor
     - cycle 3 of a response lookup: the five pads of the tag, parity selected, straight from the macros (pad ``p`` in bits ``128p+127:128p``, port byte order)
   * - ``req_pads_valid``, ``req_pads[639:0]``
     - req_encryptor
     - the same, two cycles after ``req_lookup_grant``
   * - ``fill_grant``
     - tag_tracker, ks_ingress
     - the FIFO head is written in this cycle; ks_ingress pops it

``ks_ingress`` drives (core side):

.. list-table::
   :header-rows: 1

   * - signal
     - to
     - meaning
   * - ``head_valid``, ``head_tag[7:0]``, ``head_pos[2:0]``, ``head_data[255:0]``
     - tag_tracker, pad_store
     - the FIFO head, popped by ``fill_grant`` or ``fill_discard``
   * - ``fifo_nonempty``
     - pad_store
     - the FIFO holds a beat; stands beside the root gate for stepping A1 and is unused in A0

``config_regs`` drives:

.. list-table::
   :header-rows: 1

   * - signal
     - to
     - meaning
   * - ``cfg_rsp_status[3:0]``, ``cfg_rsp_rdata[127:0]``
     - req_encryptor
     - the answer, valid in the second cycle after ``cfg_valid``
   * - ``req_enable``, ``rsp_enable``, ``key_ready``
     - all
     - CONTROL bits and key ready
   * - ``hash_h[127:0]``, ``hash_h2`` to ``hash_h5``, ``hash_lh``
     - req_encryptor, rsp_decryptor
     - the subkey and its powers, field order
   * - ``key_sched_start``
     - rsp_decryptor
     - one-cycle pulse after an accepted HASH_KEY write; the response multiplier then computes the powers

Pad store
---------

The pad store has ten banks, one for each position (0 to 4) and tag parity (``tag[0]``).
A bank is two ``sram_128x64`` side by side: the low macro holds pad bits 63:0 and the high macro bits 127:64, at address ``tag[7:1]``.
A lookup reads the five banks of the tag's parity; a fill writes the banks of one beat's positions (two banks for positions 0 and 2, one for 4).
Arbitration is one access per parity and cycle, by priority: response lookup, request lookup, fill.
A response lookup, a request lookup of the other parity and a fill of a parity that neither uses can go in one cycle.
The lookup's address and chip enables are registered in pad_store in cycle 1 and reach the macros in cycle 2, which latch them at the end of cycle 2.
Read data is out of the macros in cycle 3, where pad_store selects the parity and hands it on unregistered.

The pad store's macros and registers are behind one root ``clock_gate``.
Its enable is high while an idle counter is nonzero, while a lookup or fill is requested, or while the internal core reset is asserted.
The counter loads 16 on any request and counts down otherwise.
The gate's enable also has an input for ``fifo_nonempty`` that is tied off in A0 (stepping A1 connects it).

Tag tracker
-----------

The per-tag state is in flip-flops: a state (EMPTY, FREE, RESERVED, PENDING, RESPONSE) and the positions stored of the current set.
The free list is a first-in, first-out queue of 256 tag-IDs.
The tag state memory is two ``sram_128x64`` selected by ``tag[0]``.
A response read goes first; an allocation write waits a cycle, and ``reserve_read`` for that tag is then acted on a cycle later.
In stepping A1 the stale check compares the response's sequence with the stored sequence, both registered in ``rsp_stale_guard``.
In A0 the stale flag into each check queue entry is driven by the inverted output of ``stale_stand_in``, a register of ``rsp_stale_guard`` that loads 1 on every edge, so the flag is low from the first edge, and the logic behind it is kept and timed.
The stand-in has no reset, is unknown until the first edge of the decryptor's gated clock, and is left out of the scan chains, because A1 drives the flag from spare gates and takes the register over for the response order (see Response decryptor).

Response decryptor
------------------

Cycle 0 is the cycle in which the header flit is on the pins.
The receive input register takes the flit at the end of cycle 0.
In cycle 1 the header is decoded, the tag tracker is asked whether the tag is PENDING, and the lookup request goes to pad_store.
In cycle 3 the pads come out of the macros and are loaded into the pad registers at its end.
In cycle 4 data flit 1 is XORed with pad 0 into the fabric output register (or the beat queue), the tag state word is registered for the fabric header, and the received tag XOR the 96 most significant bits of pad 4 is pushed into the check queue with the response's context.
The first beat is on ``fab_rsp_data`` in cycle 5.

The receive buffer holds 16 flits in arrival order, headers included.
The beat queue holds 16 plaintext beats with their fabric headers.
The check queue holds 4 entries: received tag XOR mask, source, transaction, tag-ID, link status and the stale flag.
The response multiplier runs the eight steps of each response in arrival order; its result plus ``L*H`` is compared with the check queue head.
The last beat of a response waits in the beat queue until its check is done.
The output takes a first beat before a queued beat, and a queued beat before a one-beat response.
In stepping A1 the head entry's verdict is ready at once when it is stale, and the check queue keeps a stale flag for each entry, set at its push and cleared when it leaves.
A second set of flags, registered a cycle ahead, marks the flagged entries whose tag is the current response's (``context_tag``), and while any of those is set, a first beat goes into the beat queue instead of to the output.
A register notes that an entry has left before its GHASH result, so that the check pointer is behind the head pointer, and the credit unit returns no credit while it is set.

The same multiplier computes the key schedule on ``key_sched_start``: ``H^2 = H*H``, ``H^3 = H^2*H``, ``H^4 = H^3*H``, ``H^5 = H^4*H`` and ``L*H``.
No response is in flight then, by the HASH_KEY rule.

Request encryptor
-----------------

A request is registered at the port and parsed at the head of the request path.
The encryptor keeps two tags RESERVED ahead of need, in a write slot and a read slot.
The write tag has its five pads read into a pad buffer (the prefetch), so that a write's XOR does not wait for the pad store.
The read tag is kept for the next read, which leaves its pads in the store, since the response needs them.
With one prefetched tag only, a read and a write in turn took 11 to 13 cycles, because each write waited for a prefetch that began only when the read before it took its tag.
A read takes the write's tag when it has none of its own, and the pads of that tag's lookup are dropped if they are still to come.
The read tag is handed to writes when the write slot and the free list are empty.
No hand-over takes place in a cycle in which a read is sent, since that read takes the read tag, and any tag popped in that cycle goes to the write slot.

A stream of one kind would strand the other kind's tag.
The keystream cluster refills tags in tag order, so when it comes round to the stranded tag, that beat waits at the FIFO head and no other tag is refilled.
The free list then runs dry before a request takes the tag, and with a partner round trip of 200 cycles a read-only stream offered one read every 10 cycles slowed to one every 10.76 cycles in RTL simulation.
Each held tag therefore has an age, the number of requests of the other kind sent past it.
For the write tag these are the reads sent with the read tag, and for the read tag the writes.
The age is a counter of ``$clog2(HELD_AGE_LIMIT)`` bits (6 for the limit of 64) with a flag register.
The 64th event sets the flag, and the count wraps to 0 at the same edge.
The flag is a register so that the take and hand-over logic sees one flop and no compare, and it acts on the requests after that event, so the 65th read takes the write tag.
Both are cleared when the tag leaves its slot, so a tag handed over to writes starts again at 0.
When the write tag's flag is set, the next read takes the write tag as if no read tag were held, and its pads are dropped as above.
The read tag's flag is set by a write, which leaves the write slot empty, and the read tag is handed to writes in the cycle of the pop that would refill that slot, which then goes to the read slot instead.
If the free list is empty, the ordinary hand-over applies.
An aged hand-over never starts a pop of its own, because the pop for the empty write slot would then land on the handed-over tag.

The limit of 64 lies between two bounds.
It must stay far below the number of requests after which a stranded tag has emptied the free list, which is most of the 256 tags less those in flight (about 25 reads at a 200-cycle round trip).
Because the age restarts at the hand-over, a tag is carried by the 130th request after it left the free list at the latest (interface, Tags and pads), about half of that, and a read that carries it holds it for one partner round trip more.
It must also be longer than the runs of one kind in a mixed stream, because each aged take of the write tag costs a pad lookup whose pads are dropped, and a write right behind it waits for a new prefetch.
At 64, a read-only stream costs one extra lookup in 65 reads, and a mixed stream whose runs of one kind are at most 64 long costs none.
The bench run ``test=refill``, whose keystream sends sets in tag order, checks the result: read-only, write-only and alternating streams (runs of 64 writes and 64 reads) each keep one request every 10 cycles against a 200-cycle partner over three keystream rounds, and in the alternating one the free list never fell below 128 tags (``FIGURE alternating_free_tags_lowest``).

Each write beat is XORed with its pad as it arrives and goes into the ciphertext buffer, which holds two packets (eight blocks).
The request multiplier runs each write's eight steps in order, and its result plus ``L*H`` plus pad 4 gives the tag.
A write packet leaves with its header, the four ciphertext flits and the tag flit in consecutive order.
The header is held back until the tag will be ready by the time the fourth data flit has left, so a packet holds the link for no more than six cycles unless credits are short.

The wait counter of the head request counts from 0 to 4096; at 4096 the request is dropped or answered with TIMEOUT.
Configuration packets are handed to config_regs and answered through the one-beat response path.

Keystream ingress
-----------------

The ``clk_ks`` side has the input register, the FIFO storage (8 entries of 267 bits: data, tag, position), the write pointer in binary and Gray code, and its half of the clear handshake.
The core side has the read pointer, the synchronized write pointer, the head outputs and its half of the handshake.
Each Gray pointer crosses through a ``sync_cell`` per bit, and so do the reset views and the handshake request and acknowledge.
The FIFO word at the head is read in the core domain without a synchronizer, since the Gray pointer says it is stable.

Resets
------

``rst_core_n`` is registered once in the top (``core_reset_n``), and every ``clk_core`` unit takes that register as its ``rst_core_n``.
The core logic is therefore reset from the second edge at which the pin is low, and each root gate's enable includes the internal reset so that the gated registers see that edge.
The four port handshake registers are the exception.
``fab_req_ready`` and ``link_tx_valid`` in req_encryptor and ``fab_rsp_valid`` and ``link_rx_credit`` in rsp_decryptor also take the pin itself on a unit port ``rst_pin_n``, and are in reset while either the pin or ``rst_core_n`` is low.
They are low from the first edge at which the pin is low and leave reset with the internal logic.
The pin thus loads five flops, ``core_reset_n`` and these four.
The copy ``output_valid`` that the decryptor's logic reads stays on the internal reset, so it can differ from ``fab_rsp_valid`` in the one cycle between the two edges, while everything behind it is about to be reset.

ks_ingress holds ``head_valid`` and the FIFO pop low while the internal reset is asserted, so ``fill_store``, ``fill_discard`` and ``fill_grant`` stay low and the head is kept from the second edge of a core reset.
At the first edge the head can still be stored or discarded as usual.

``rst_ks_n`` is used as it comes by the ``clk_ks`` side of ks_ingress, which clears the input register and ``ks_ready``.
The FIFO pointers, the storage, the clear handshake registers and the synchronizers have no reset.

Clock gating
------------

Registers at the ports (valid, ready and credit registers) are never gated.
An input data register is gated only by its own valid.
Every other register with an enable is expected to be gated by synthesis (leaf gates).
Every ``clk_core`` unit except ks_ingress also has a root gate, a ``clock_gate`` named ``u_root_gate``, which stands at the centre of the die above the unit's leaf gates.
``clock_gate`` has ports ``clk``, ``enable``, ``test_enable`` and ``gated_clk``, and ``test_enable`` is ``scan_en``.

A root gate's enable must be high in every cycle in which a register behind it can change, and it contains the internal reset.
The gate sees the clock before the leaf flops do, so the enable is an OR of registered or early signals.

.. list-table:: Root gates of tag_tracker and config_regs
   :header-rows: 1

   * - unit
     - enable terms
     - open after the last term
     - left on ``clk_core``
   * - tag_tracker
     - ``alloc_take``, ``reserve_read``, ``reserve_write``, ``rsp_hdr_valid``, ``rsp_active``, ``head_valid`` unequal to ``head_parked``
     - one cycle (``event_seen``)
     - the two tag-state macros
   * - config_regs
     - ``cfg_valid``, the eight count pulses, ``schedule_running``
     - one cycle (``event_seen``)
     - nothing

In tag_tracker, ``event_seen`` is also set by a queued write (``write_now``) and by a beat that is stored or discarded.
The registered steps behind every event (the fill and accept updates, the busy count, the tag-state access and the second queued write) fall in the cycle that it keeps open.
``head_parked`` registers ``fill_wait``, so a beat that waits for its tag opens the gate for one cycle and then leaves it closed.
That is the normal state of an idle link once every tag is filled.
Only an event of the unit can end the wait, and ``event_seen`` holds the gate open in the cycle after it.
The stale and done events of the response path come only while ``rsp_active`` is high, so the stale comparison of stepping A1 stays off the enable.
The tag-state macros stay on ``clk_core``, so the macro clock tree is unchanged, and their chip enables come from gated registers that hold them low while the gate is closed.

In config_regs, an access is answered and written in the cycle after ``cfg_valid``, and a count pulse is counted in the cycle after it, both in the cycle that ``event_seen`` keeps open.
A subkey write sets ``schedule_running``, which holds the gate open until the key schedule reports done.
The schedule start falls, the powers are written and ``key_sched_done`` is taken in that time.

Each of the two units has an assertion (``gate_open_for_change``) that a register's next value differs from its current value only while the enable is high.
The four-state bench runs check it.
