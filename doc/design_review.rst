Design review
=============

The plan was read against the requirements by reviewers who had no part in it, working concrete cases through it.
Each row gives the failing case, its severity, the change that followed (or the reason for none), and the test or run that covers it.
R1 to R13 come from the first review of the plan, R14 to R19 from a second one, R20 to R31 from a review of the changed plan, and R32 to R35 from a review of the last changes (two held tags, reset timing, link restart); the last review's report ended after four findings, so its remaining cases are not known.
The bench runs named here are the twelve runs of the top-level testbench, and the own checks are the targets of ``make check-own``.
A row whose cover is not yet built says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Response A at cycle 0, B at cycle 5. B's lookup reloads the pad registers at cycle 8, but A's tag compare needs its tag-mask pad at cycle 10 or later, so a correct A is poisoned.
     - high
     - At cycle 4 the received tag XOR the tag-mask pad goes into a four-entry check queue with the response's context.
     - bench run ``test=random`` (two seeds): back-to-back, out-of-order responses with every tag checked
   * - R2
     - A's beats wait with ``fab_rsp_ready`` low in cycles 6 to 9 while B's lookup reloads the pads; A's later beats leave XORed with B's pads and pass unpoisoned.
     - high
     - Each flit is XORed as soon as its pad is present and waits as plaintext in a 16-beat queue; a credit returns when both the GHASH and the output are done with a flit.
     - bench run ``test=random`` with random ``fab_rsp_ready`` back-pressure
   * - R3
     - The reference method reduces in every step, so a product at D = 64 takes 3 cycles and a transfer 12, against 10.
     - medium
     - Steps accumulate unreduced in a 255-bit register; one reduction stage a transfer runs while the next starts: 8 cycles a transfer.
     - ``FIGURE write_interval_cycles`` and ``read_interval_cycles`` of ``test=workload`` (8.0 each); sign-off slack at SS
   * - R4
     - The receive input register is clock-gated in idle, so the first header after a long idle is lost with its credit. The same for the fabric request and keystream inputs.
     - high
     - Valid, ready and credit registers at the ports are never gated; an input data register is gated only by its own valid.
     - bench run ``test=idle``; own check ``check-power``
   * - R5
     - A subkey write after a write is accepted once the write's tag is freed, and the key schedule rewrites the powers while the write's GHASH still uses them.
     - high
     - The subkey is refused with BUSY unless both enables are off, no tag is PENDING or RESPONSE and the request path is empty.
     - bench run ``test=config``
   * - R6
     - ``rst_ks_n`` alone clears the write pointer, and the core sees a mix of old and new Gray bits and pops a stale pad. After ``rst_core_n``, ``ks_ready`` stays high for beats that are then flushed.
     - high
     - A reset of one domain keeps the FIFO's pointers and contents; the FIFO is emptied only by the joint-reset handshake; minimum lengths cover the synchronizers.
     - bench runs ``test=resets_alone`` and ``test=resets_both``
   * - R7
     - The A1 guard kept its result in one spare flop, but a second response can start before the first check ends, so the stale response used the next one's result.
     - high
     - A0 carries a stale bit in each check queue entry, driven by a kept tie cell beside the tag-state macros.
     - not built yet: A1 bench with a stale response followed at once by a valid one, A1 equivalence and sign-off
   * - R8
     - A duplicate of a response arrives while the first one's check runs; the tag is still pending, so the duplicate is forwarded and frees the tag twice.
     - high
     - A tag moves from PENDING to RESPONSE when its header is accepted; a header for a tag that is not PENDING is consumed and counted.
     - bench run ``test=duplicates`` (every tag, duplicates during and after the first response)
   * - R9
     - The keystream stops, tags run out, and a request waits at the head, so a status read or enable-off packet behind it waits for good.
     - medium
     - A request that waits 4096 cycles for a tag or credits is answered with TIMEOUT (read) or dropped and counted (write).
     - bench run ``test=waitlimit``
   * - R10
     - Tracker state, configuration, free list and spare flops stay clocked in idle: 16 to 21% of flops, and idle power 20 to 30% of full load.
     - high
     - Per-tag state and configuration behind leaf gates on their write enables; spare flops behind a gate tied off in A0.
     - own checks ``check-gating`` and ``check-power``
   * - R11
     - The step with the reduction in series is about 850 ps at SS in RVT, which only SLVT meets, while the multipliers are most of the cells.
     - medium
     - Reduction moved out of the step; SLVT kept to the response chain and clock tree.
     - sign-off slack at SS; own check ``check-vt``
   * - R12
     - From an east-edge root with root gates there, the furthest sinks are 230 to 330 um away, and the insertion is 355 to 430 ps on default layers.
     - medium
     - Ungated trunk on M6 and M7 at double width to root gates at the die centre; leaf gates in the last level.
     - own check ``check-clock`` on the routed layout
   * - R13
     - The macro band is 67.2 um, not 65, and the west-end slot for the keystream FIFO would be 70 to 75% full.
     - medium
     - Band set to 67.2 um; FIFO storage and keystream input registers at the west ends of the south and north bands.
     - ``make check-floorplan``; sign-off placement
   * - R14
     - The cluster fills tags 0 to 255 while the link is idle and then sends the next set for tag 0, which is FREE; positions 0 and 1 are overwritten and one transfer mixes two pad sets.
     - high
     - A pad for a tag that is FREE, RESERVED, PENDING or RESPONSE waits at the FIFO head; tags are handed out in fill order.
     - bench runs ``test=refill`` and ``test=protocol``
   * - R15
     - In A1, a valid response five cycles behind a stale one for the same tag finds the tag in RESPONSE and is dropped; the tag later returns to PENDING with nothing to come, and the FIFO head blocks for good.
     - high
     - A stale response returns its tag to PENDING at cycle 4, before the next header is decoded, and its completion leaves the tag alone. The hook is in A0.
     - not built yet: A1 bench with the two responses five cycles apart
   * - R16
     - ``rst_ks_n`` falls one cycle before ``rst_core_n`` rises; only the write side sees both resets and clears its pointer, so the core reads 11 old entries as new pads.
     - high
     - The FIFO clear is a four-phase handshake started by the ``clk_ks`` side alone; transfers on both sides wait for it to finish.
     - bench run ``test=resets_both`` (overlaps of 0.4 to 8.3 ns in both orders)
   * - R17
     - A core reset in the middle of a tag's pad set leaves positions 2 to 4 from the old set and 0 and 1 from the next, and the tag is wrong for good.
     - high
     - Each tag fills as an ordered set: position 0 restarts it, and 2 and 4 are stored only after the positions before them, otherwise discarded.
     - bench runs ``test=refill``, ``test=protocol`` and ``test=resets_alone``
   * - R18
     - A core reset alone with the partner mid-response: the partner holds too many credits, and its remaining flits are parsed as headers.
     - high
     - ``rst_core_n`` is the link reset, shared with the partner's link layer, which drops credits and framing and restarts from empty.
     - bench run ``test=resets_alone`` (partner reset with the block in mid-traffic)
   * - R19
     - A write sends its header and two data flits, the partner withholds credits past the wait limit, and the write is dropped; the next header is taken as data.
     - high
     - Credits for the whole packet are held before its header is sent, the wait limit applies only before that, and the partner grants at least 6 credits.
     - bench run ``test=waitlimit``
   * - R20
     - The partner grants 6 transmit credits in the first cycles after ``rst_core_n`` rises; the two that arrive while the internal reset still holds are lost, so every write waits out the wait limit and is dropped.
     - high
     - The partner grants its first credits only after it has seen ``link_rx_credit`` high, which the block raises only after its internal reset ends.
     - bench run ``test=resets_alone`` (a credit granted as soon as the first receive credit is seen)
   * - R21
     - A core reset alone clears the core's synchronized copy of the write pointer but not the read pointer; the reader runs a whole lap and refills a tag with pads already used.
     - high
     - Pointers, their synchronized copies and the FIFO storage are changed by no reset, only by the clear handshake and transfers. The RTL already had this; the interface now states it.
     - bench run ``test=resets_alone`` (FIFO empty at pointers 1 to 13)
   * - R22
     - The A1 hooks (held sequences, the OR input of the pad store gate enable) have no load in A0, so synthesis could sweep them and A1 would need new flops.
     - high
     - Synthesis keeps every register, and the hook registers carry a keep attribute; the tie cells are instances of a kit cell, which synthesis cannot see through. The layout must mark them don't-touch so that repair neither removes nor copies them.
     - the flow step ``flow/final_checks.tcl`` stops the flow unless both tie cells keep their synthesized loads and all 32 held sequence registers are present
   * - R23
     - The link can deliver a response every 5 cycles, the multiplier checks one every 8, so a burst can hold five responses between header and check against four check queue entries.
     - medium
     - The block holds receive credits back so that at most four responses are between header and check end; header decode is never stalled, so a close second header for a tag is never dropped.
     - bench run ``test=errors`` (bursts answered every 5 cycles with credits returned at once)
   * - R24
     - A second HASH_KEY write during the key schedule mixes two subkeys in the powers, and key ready is still set.
     - medium
     - A HASH_KEY write during the schedule gets BUSY, so the powers always belong to one subkey.
     - bench run ``test=config`` (back-to-back HASH_KEY writes)
   * - R25
     - The fabric output registers are behind clock gates and get the full insertion delay, leaving no margin in the 500 ps output budget.
     - medium
     - No change: the port budgets count from the mean clock arrival at the registers, so the insertion delay cancels and only the registers' skew to the mean counts, which sign-off bounds at 30 ps.
     - sign-off slack and clocks checks on the routed layout
   * - R26
     - The clear handshake cleared the write pointer at the edge that raised the request, so the core could see the pointer jump before the request and read an old entry.
     - low
     - The write pointer is cleared only after the acknowledge is seen, and the request is held three more cycles. The RTL already had this; the interface now states it.
     - bench run ``test=resets_both``
   * - R27
     - A root clock gate that is closed during reset leaves the registers behind it unreset, so the macros capture random enables when it first opens.
     - low
     - Every root gate's enable includes the internal reset. The RTL already had this.
     - own check ``check-reset-x`` on the RTL and the routed netlist
   * - R28
     - With the A1 prefetch, an idle link leaves the FIFO full and the pad store gate open for the whole idle time, which the A0 idle figure does not cover.
     - low
     - The idle-power ratio is measured on A1 separately against the same limit.
     - not built yet: A1 idle-power run
   * - R29
     - The interface allowed ready in the first cycle after a reset, though the internal core reset follows the pin by one cycle, and a core reset alone from a random power-up state hands random FIFO words out as pads.
     - low
     - The interface gives the exact cycles, and both resets must be asserted together at power-up.
     - bench runs ``test=resets_alone`` and ``test=resets_both``; every core reset in the bench offers a request in the first cycle after it
   * - R30
     - The microarchitecture counted a response in the receive path in the HASH_KEY rule and the interface did not, so a key write during a dropped response got OK in one and BUSY in the other.
     - low
     - The interface now includes the receive path in the rule.
     - bench run ``test=config``
   * - R31
     - A maximum delay of one core period on the Gray pointer bits lets their spread reach the interval between pointer changes, so the other side could sample a code that is neither value.
     - low
     - The pointer bits are bounded at half a core period.
     - sign-off sdc, constrained and exceptions checks
   * - R32
     - A read-only stream leaves the tag held for writes RESERVED; when the keystream cluster comes round to that tag again, its beat waits at the FIFO head until the free list runs dry, and with a partner round trip of 200 cycles reads come every 10.8 cycles instead of 10.
     - high
     - Each held tag counts the requests of the other kind sent past it. After 64 reads a read takes the write's tag, dropping its pads, and after 64 writes the read tag is handed to writes in the cycle of the pop for the empty write slot.
     - bench run ``test=refill``: 800 reads with a 200-cycle partner, then 800 writes, one offered every 10 cycles over several keystream rounds (``FIGURE read_only_interval_cycles`` 10.00, 10.94 before the fix)
   * - R33
     - A single pad buffer cannot keep the tag-mask pad of a write until its tag is formed and also take the next write's prefetch.
     - medium
     - No change: the 96 bits of the tag-mask pad that the tag needs are kept with each ciphertext slot when the write takes its tag, so the pad buffer is free for the next prefetch.
     - ``FIGURE write_interval_cycles`` 8.0 of ``test=workload``
   * - R34
     - ``fab_req_ready`` falls only at the second edge after ``rst_core_n`` falls, one edge after the internal reset, so a beat offered then is taken while the logic behind the port is in reset.
     - medium
     - The four port handshake registers (``fab_req_ready``, ``fab_rsp_valid``, ``link_tx_valid``, ``link_rx_credit``) are reset by the pin as well as by the internal reset, so they are low from the first edge at which ``rst_core_n`` is low; the interface states one edge count for each reset and output group.
     - testbench port check in every run (outputs low after every edge in reset, ready and credit low in the first cycle after it); ``test=resets_alone`` drops the reset in a cycle with ready, credit and a valid high
   * - R35
     - A root clock gate whose enable has no reset term leaves the registers behind it unreset, and the macros take random enables at the first gated edge.
     - medium
     - No change: every root gate's enable already includes the internal reset (as R27).
     - own check ``check-reset-x``
