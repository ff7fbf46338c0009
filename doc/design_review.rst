Design review
=============

The plan was read against the requirements by reviewers who had no part in it, working concrete cases through it.
Each row gives the failing case, its severity, the change that followed (or the reason for none), and the test or run that covers it.
R1 to R13 come from the first review of the plan, R14 to R19 from a second one, R20 to R31 from a review of the changed plan, and R32 to R35 from a review of the changes that followed (two held tags, reset timing, link restart), whose report ended after four findings, so its remaining cases are not known.
R36 to R49 come from a review of the held-tag age limit and the reset timing, and R50 to R61 from a review of the root gates of the tag tracker and the configuration registers and of the stale flag's stand-in register.
R62 to R68 come from a review of the change to testbench 1.1, given the requirements, the interface, the specification and the bench diff only.
R69 to R80 come from a review of stepping A1's response order (a stale response's beats ahead of the matching response's), given the requirements and the specification only.
The bench runs named here are the twelve runs of the top-level testbench (since testbench 1.1 some cover several seeds), and the own checks are the targets of ``make check-own``.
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
     - A0 carries a stale bit in each check queue entry, driven by a register that holds the flag low (first a kept tie cell), and A1 drives it from spare gates.
     - A1 bench run ``test=duplicates +stepping=a1 +then=stale`` (a stale response with the matching one five cycles behind, for each of the 16 sequence bits and every tag), ``make a1-equivalence`` and A1's sign-off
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
     - A1 bench run ``test=duplicates +stepping=a1 +then=stale`` and the probe runs of ``make a1-probe`` (the tag reads PENDING from the edge after cycle 4). A mutant of the stale compare in ``pending_hit`` (``rtl/tag_tracker.sv`` line 186) survives every A0 bench run, because its input is held low in A0, and the A1 bench catches it (A1 mutants 30 of 30)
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
     - The idle-power ratio is measured with every tag filled and the FIFO holding pads, on A0 and on A1. It read 14.29% on the first A1 layout, which led to root gates for the tag tracker and the configuration registers (RTL change after the freeze).
     - own check ``check-power`` on A0 and A1 (``make a1-check-own``): 6.48% and 8.01% on the layouts of commit 005b092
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
   * - R36
     - A read is sent in the cycle in which the read tag is handed to writes, so the read and the next write carry the same tag. The interface put the aged hand-over right after the 64th write, and the microarchitecture in the cycle of the next pop.
     - high
     - The RTL already blocks the hand-over in any cycle in which a read is sent. That read takes the read tag, and a tag popped in the same cycle goes to the write slot. After the 64th write the two cannot even meet, since that write's last three beats hold the head past the pop. The interface now gives the cycle of the pop, and both documents state the rule.
     - bench run ``test=protocol``: a read sent right after the aged hand-over and in the cycle of the ordinary one, with the tag of each request checked
   * - R37
     - The age restarts when the read tag is handed to writes, so with alternating runs of 64 writes and 64 reads a tag is held for about twice the 64 requests from which the limit was argued.
     - medium
     - The restart is the interface's rule and stays. A held tag is passed over by at most 64 writes and one read as the read tag and 64 reads as the write tag, so it is carried by the 130th request after it left the free list at the latest, about half of the tags that are not in flight. The interface states the bound.
     - bench run ``test=refill``: alternating runs of 64 writes and 64 reads against a 200-cycle partner over three keystream rounds (``FIGURE alternating_interval_cycles`` 10.00, ``alternating_free_tags_lowest`` 128)
   * - R38
     - After an aged take of the write tag, the lookups of the taken tag and of the next write tag could both be in flight, and returned pads carry no tag, so the number of pad sets to drop was not fixed.
     - medium
     - The RTL already raises a request lookup only after the pads of the previous one have arrived, so at most one is outstanding and its single drop flag is enough. The microarchitecture now says so under ``req_lookup_valid``.
     - bench runs ``test=random`` (two seeds), in which reads take write tags whose pads are still to come and every write's ciphertext and tag are checked, and ``test=protocol``, in which the 65th read takes the aged write tag and the 67th finds no read tag held and takes the next write tag while a response header of the same parity holds back its pad lookup. That run sweeps the header over eight cycles for two spacings of the 67th read and checks the write behind it. A fault that kept the pads of a lookup taken before its grant failed ``test=protocol`` (wrong ciphertext in that write) and passed both ``test=random`` runs. A take of the aged write tag while its own lookup waits cannot occur, because that lookup is granted within a few cycles of the tag entering the write slot and 64 reads take at least 64 cycles. An aged hand-over follows a write, whose pads were read before it was sent, so no lookup is outstanding then either
   * - R39
     - A 6-bit age count cannot reach 64, and a flag computed a cycle ahead leaves open whether the 64th or the 65th read takes the write tag.
     - low
     - The microarchitecture now sizes the counter from ``HELD_AGE_LIMIT`` and says that the 64th event sets the flag as the count wraps to 0, so the 65th read takes the write tag, as in the interface.
     - the reference model in every bench run, which now predicts the held tag of each request header from the slots and ages of the interface (Tags and pads) and allows either tag only where the order of a refill and a take is left open, and ``test=protocol``, which expects the 65th read on the write tag. An age limit of 65 failed ``test=refill`` in the model check at the first aged take and had passed it before. An aged take that ignored the limit failed ``test=refill`` and ``test=protocol`` in the model check
   * - R40
     - Three interface sentences no longer held with the age rules, which had the write tag as the one taken first, no request waiting while a tag is held, and requests waiting for a tag on the free list.
     - low
     - The interface now names the held tags by their slot, and says that a read waits only while neither tag is held and a write until the write tag is held with its pads read.
     - the reference model in every bench run, which checks that each request header carries one of the two oldest tags taken, and ``test=refill`` (one-sided streams at the required rate)
   * - R41
     - The interface did not give the order in which the cluster sends sets, so a keystream model of another order never strands a held tag and the free-list figures cannot be reproduced.
     - low
     - The interface now gives tag order, 0 to 255 and round again, as the cluster's order that the age limit is sized for, while the block accepts any order. The microarchitecture names ``test=refill`` as the run of the one-sided streams.
     - bench run ``test=refill`` (cluster in tag order, ``FIGURE read_only_interval_cycles`` and ``write_only_interval_cycles``), though no run prints the free-list minimum
   * - R42
     - The specification lowered the clear request a fixed number of edges after the overlap, whether or not the acknowledge had come, so with metastable synchronizers the request could fall as the write pointer was cleared, and the core side could read old FIFO words as new pads.
     - high
     - The RTL already clears the write pointer at the first ``clk_ks`` edge that acts on the acknowledge, and lowers the request only at the fourth edge at which the acknowledge is seen and the clear is no longer requested. The specification now states this rule and derives the ``ks_ready`` bounds from it.
     - bench run ``test=resets_both``, whose short overlaps bring the acknowledge after the overlap has ended. Metastability is not simulated
   * - R43
     - The reset pins are not registered once like the other inputs, and no budget covered their paths to the port handshake registers and the keystream input side.
     - medium
     - The interface now lists both resets as the exceptions to the port rule, and the specification's budgets give their paths the period less the 500 ps input delay of the functional SDC and the uncertainty (415 ps and 583 ps) for up to about 350 um of wire.
     - sign-off slack in the functional mode, which times both pins from that input delay
   * - R44
     - Nothing was said to stop the fill path from popping the keystream FIFO during a core reset, so the beats that refill tags after the reset could differ from those that a reference model expects.
     - medium
     - The RTL already holds the FIFO head valid and the pop low while the internal reset is asserted, so nothing is stored, discarded or popped from the second edge. The microarchitecture now says so, and the interface that only the beat at the head at the first edge may still be used.
     - bench run ``test=resets_alone``: core resets at each cycle of a keystream transfer, and core resets with five or six beats waiting behind a FREE tag at the FIFO head, so that none may be applied. The model lets a core reset apply only the beats that can have reached the FIFO head by its first edge, at least three ``clk_core`` edges after their handshake, and keeps every later beat for the refill. A fault that discarded beats at the FIFO head while the internal reset was asserted lost two beats there (``PADS_DISCARDED`` 0, expected 2) and had passed the run before
   * - R45
     - A fabric that is not reset with the block counts a beat at the first edge of a core reset, and every later request is misframed. Its response side waits for the rest of a read that the reset cleared.
     - medium
     - The interface now requires the fabric's request and response ends to be reset by ``rst_core_n`` with the block, as the link partner is, and says how each starts again.
     - bench run ``test=resets_alone`` (core reset in mid-traffic with ``fab_req_ready`` and a valid output high, fabric reset with the block), and the port check in every run
   * - R46
     - After a joint reset ``ks_ready`` could stay low for a time that was not bounded, so a testbench could not tell a late rise from a hang.
     - low
     - The interface now bounds it with both synchronizers metastable. After a FIFO clear ``ks_ready`` is high by the 14th cycle after ``rst_ks_n`` rises when both resets were low together for the joint minimum, and by the 17th otherwise, whichever reset rises last. The specification derives both.
     - testbench port check in every run: after each keystream reset that can empty the FIFO (``rst_core_n`` low at a ``clk_ks`` edge during it or up to six edges before), ``ks_ready`` must be high by the 14th cycle after ``rst_ks_n`` rises when both resets were low at more than eight ``clk_ks`` edges, and by the 17th otherwise, unless the model holds four or more beats in the FIFO. Each run prints the latest rise it saw: cycle 8 or 9 after the power-up reset, and cycle 11 after the shorter meetings of ``test=resets_both``. A clear request held seven cycles longer failed ``test=resets_alone`` and ``test=workload`` (still low in cycle 14 after the power-up reset), while ``test=resets_alone`` and ``test=resets_both`` had passed it before
   * - R47
     - Resets that do not overlap can still empty the FIFO, because the ``clk_ks`` side sees the core reset late, while the interface promised that a reset alone keeps it.
     - low
     - The interface now gives the span in which the ``clk_ks`` side sees the core reset, calls the resets together or apart by it, and allows either outcome in between.
     - bench run ``test=resets_both`` (resets that meet briefly or miss by a cycle, with either outcome allowed by the model)
   * - R48
     - The interface said that a beat taken at the last edge before ``rst_ks_n`` falls may be lost, so a reference model had to track both outcomes.
     - low
     - The interface now says that the beat is always lost, because the input register is cleared and the FIFO is not written at the first edge at which ``rst_ks_n`` is low. The RTL already did this.
     - bench run ``test=resets_alone`` (keystream reset at each cycle of a transfer), whose model accepts the beat as lost or kept
   * - R49
     - The microarchitecture's list of the pad store's root gate enable left out the internal reset, so a pad store built from it alone would keep its pipeline registers through a reset that starts with the gate closed.
     - low
     - The Pad store section now lists the internal reset. The RTL already had it (as R27).
     - own check ``check-reset-x``
   * - R50
     - The stand-in register has a constant D input and no keep attribute, so synthesis could make it a constant and fold the stale logic away, leaving nothing for A1 to rewire.
     - high
     - Synthesis keeps every register (its register policy), and the netlist holds ``u_rsp.u_stale_guard.stale_stand_in`` (18,649 registers). The layout keeps its output net ``dont_touch``.
     - ``flow/final_checks.tcl`` (the stand-in must drive the flag from QN, with no buffer or inverter), and ``make equivalence`` of the synthesized netlist (passed)
   * - R51
     - The net and polarity that A1 rewires are left to synthesis, which could move the inversion into the loads, so an inequality comparator on that net would make every A1 response stale.
     - medium
     - The stand-in loads 1 and the flag is its inverted output, which is QN of the ASAP7 flop, so the flag net is QN itself. The final checks stop the flow if that changes.
     - ``flow/a1_checks.tcl`` evaluates the A1 flag through the spare gates on 296 words against ``stored_hold != received_hold`` (seen to fail with one XOR miswired), and ``make a1-equivalence``
   * - R52
     - If the layout's arrival for the flag counted from the ideal clock edge, it would leave out the sequence registers' clock latency, and the A1 path could miss again.
     - medium
     - The arrival is set with ``-reference_pin`` at the clock pin of a sequence register, 300 ps after it.
     - the A1 metal change times the new paths at SS and FF and fails on any miss (``make a1-eco``)
   * - R53
     - The A1 stale event had not been simulated with the new gates, and the late completion of a stale response on a quiet link was not covered.
     - medium
     - None needed in the RTL.
     - A1 bench runs ``test=duplicates +then=stale`` and the probe runs of ``make a1-probe`` on the RTL with both root gates, with ``gate_open_for_change`` in both units
   * - R54
     - The change had not been taken through layout, so its gain on idle power and its cost in insertion delay were not measured.
     - medium
     - A0 and A1 were laid out again and measured (see the run records).
     - own checks ``check-power`` and ``check-clock`` on A0 and A1
   * - R55
     - The enable slack at the new root gates came from synthesis with ideal clocks, while each root gate sees the clock earlier than the leaf flops.
     - low
     - None needed in the RTL.
     - sign-off slack at SS and FF, which times every clock gate enable with propagated clocks
   * - R56
     - The new gate flags load the fill-rule tag select, the worst path in synthesis.
     - low
     - No change: the routed layout meets setup at SS with margin, and the synthesis figure is an estimate.
     - sign-off slack
   * - R57
     - Two mutants of the tag tracker's enable survive: dropping ``write_now`` from ``event_seen`` (which ``rsp_active`` covers, so the mutant looks equivalent) and writing the head term as valid and not parked (which fails only if a beat parks between the end of a core reset and a late FIFO clear).
     - low
     - No change.
     - the first cannot be reached, and no test can cover it. It was proved unreachable on the RTL (``make prove-r57``): the equivalence check gave no answer on the whole design within 10 minutes, nor in a later search that ended after 116 minutes or in one with the keystream ingress cut at its pins (40 minutes), each finding no relation between the registers, so a model checker stood in and proved by induction that every write sent with the tag tracker's gate open is covered by another term of ``event_seen``, and then that from any such state the faulted and clean designs give the same outputs and macro pins. The same target reports the observable control fault (``event_any`` dropped from the gate enable) as not equivalent. The proof compares RTL with RTL, takes each clock gate as its registers' enable, holds ``scan_en`` at 0 and treats the SRAMs and keystream ingress as free, and the cycle before the first reset is not covered. The second is covered by bench run ``test=resets_alone``, whose late FIFO clear case (``late_fifo_clear``) lets a beat park at the FIFO head in the first cycles after a core reset and then empties the FIFO by a keystream reset. ``gate_open_for_change`` was seen to fire there with the planted fault, and the run passes on the RTL. The fault reaches no output, because the next allocation opens the gate a cycle later, so only the assertion shows it, and sign-off's mutant runs could not.
   * - R58
     - The tag-state macros stay on the ungated clock while their access registers moved behind the root gate, so skew and hold at the macro pins change.
     - low
     - None needed: the tree builder balances the macro pins with the registers as before.
     - sign-off slack at SS and FF on the macro pins (estimates: the macro has a typical view only)
   * - R59
     - The specification and the microarchitecture still described the tie cell beside the tag-state macros.
     - medium
     - Both now describe the stand-in register, its placement beside the flag's loads and the A1 step that replaces it.
     - none needed, a document change
   * - R60
     - The stand-in has no reset and is outside the scan chains, but the documents did not say so.
     - low
     - The microarchitecture (Tag tracker) and the interface (Scan) now state both.
     - own check ``check-scan`` counts scan flops only, so the stand-in is not counted; the four-state reset check ``check-reset-x``
   * - R61
     - The specification gave neither the comparator's arrival budget nor the A1 idle power figure.
     - low
     - Both are in the specification's budget table.
     - none needed, a document change
   * - R62
     - The fabric output monitor of testbench 1.1 fails a block that lets a later read's beat pass a last beat waiting for its verdict, or that shows a first beat before cycle 5, and the interface said neither whether a waiting last beat holds the beats behind it nor how a first beat that missed cycle 5 is ordered.
     - medium
     - The interface (Fabric response channel) now states that queued beats leave in the order in which they entered the one queue, that a last beat waiting for its verdict holds the beats behind it, and that a first beat finding a beat held on the output joins the queue. The monitor takes a beat 0 shown before cycle 5 as a first beat.
     - bench runs ``test=errors`` (seeds 1 and 2), bursts 2 and 3, and the seed sweep (200 runs, every one passed). The block never showed a first beat before cycle 5, so that path of the monitor is not covered by a committed test
   * - R63
     - The monitor's rule that no cycle with ``fab_rsp_ready`` high is lost while a read beat waits rested on the specification's response chain, not on a promise of the interface.
     - medium
     - The interface (Latency and throughput) now promises it, with the cycles from which beats 0 to 2 can leave at the latest; the block meets it on every seed.
     - bench runs ``test=errors``; ``make bench-faults`` (a copy of the RTL that loses the cycle after a held beat is taken fails with the monitor's error at both periods)
   * - R64
     - With the link-rate count gone from the back-pressured bursts, a block that returns a receive credit only when the fabric takes a beat passes, and the monitor's guard against a burst with nothing to judge counted cycles on which its rule was not judged.
     - low
     - The guard counts only judged cycles (12 to 24 a burst over the sweep). The receive credits under back-pressure are not checked, because the interface returns a credit for each flit that the block "has finished with" without giving a cycle.
     - not covered by a test
   * - R65
     - The model's catch-up applied keystream beats with no bound on when the block could have applied them, so it accepted the read slot for a tag whose last pad arrived after the take, which the interface sends to the write slot; a block with a stale "write slot full" flag would pass.
     - medium
     - Catch-up, in the new take order and in the existing pop options, applies only beats whose handshake plus the model's head latency (3 edges) lies before the cycle ahead of the request flit. ``test=protocol`` gains a directed case of that timing. The bound is still loose against this block, which takes about 6 cycles from handshake to free list: a copy of the RTL with a stale write-slot flag passed 80 of 80 runs of ``test=protocol`` and ``test=random``, and catching it needs a least keystream-to-free-list latency that the interface does not give.
     - bench runs ``test=random`` and ``test=protocol`` (the three orders seen on every seed); the stale-flag fault is not caught
   * - R66
     - The lone keystream beat of ``test=idle`` went to an empty tag that was never completed or used, so a block that lost a fill arriving with the pad store gate closed would pass, and no beat was held at the FIFO head after a long idle.
     - low
     - The lone tag's set is completed and the tag used by a write, and a new set for the tag, while it is FREE, must wait at the FIFO head for 600 cycles and is then used the same way.
     - bench runs ``test=idle`` (seeds 1 and 2)
   * - R67
     - A pass after the first in a run over several seeds starts with the design's unreset registers and SRAM contents from the pass before, and the resets were held only about 7 ``clk_ks`` cycles before the clocks stopped.
     - low
     - Both resets are held 24 ``clk_ks`` cycles between passes. Later passes still start warm, which the bench says; in the gate-level runs only the first pass starts from the random state.
     - the four-state reset check ``check-reset-x`` starts from X; power-up of the later passes' seeds is covered by the seed sweep, whose runs each start from power-up
   * - R68
     - The first-beat rule is judged only when the response's first data flit follows its header directly, and "held in cycle 4" was not defined.
     - low
     - The interface defines held as a beat on the output with ``fab_rsp_ready`` low. The partner of the back-pressured bursts always sends a response's flits without gaps, so the narrower judgement loses no case there.
     - bench runs ``test=errors``, bursts 2 and 3
   * - R69
     - Two stale responses of one read leave before the first one's GHASH result, and a single register that discards the next result hands the second stale result to the matching response as its verdict.
     - high
     - No result is discarded: results still come in order, each to its own check queue slot, also for an entry that has left. The register only notes that the check pointer is behind the head pointer and clears when the last result due to a slot that has left has come, so any number of stale entries may leave early. The specification (Stepping A1) now says so.
     - assertions of the patched check queue in every A1 bench run: the register equals ``results_due > count`` and no push meets a slot whose result is due, and ``test=stale_order``'s 48 cases with two stale responses and the matching one of one read at several spacings, flit patterns and fabric stalls
   * - R70
     - The plan asserted that holding the receive credits keeps a new response out of a freed slot without saying what the credits count or when they return, and a gate in front of the credit return could drop the held credits.
     - high
     - The specification now gives the 16 flit credits, the allowance of four responses (20 flits) up to the leaving of their last beat, and why a fifth response needs a credit returned after the hold; held credits stay owed and go back afterwards. The interface (Link receive) states when ``link_rx_credit`` stays low.
     - assertion that no push meets a slot whose result is due, in every A1 bench run; ``test=stale_order`` checks after every stale response that ``link_rx_credit`` stays low from the cycle after its poisoned last beat is on the output to 13 cycles after its header, and in 9 cases with the link kept busy shows the credits against the same traffic without the stale response; a hold that lasts beyond cycle 13, when the result comes later, is not judged at the port
   * - R71
     - Holding every first beat while any stale entry is queued takes the 5-cycle first beat from unrelated responses, and the matching response misses cycle 5 when the stale response's beats wait behind an earlier response's last beat.
     - high
     - The hold was narrowed to first beats with the stale response's tag (the same read while the tag is PENDING), with four spare compare flags. The matching response's exception is written in the interface (Fabric response channel, Latency and throughput); with gapless flits and a ready fabric it still meets cycle 5 when no earlier last beat waits.
     - ``test=stale_order`` (the full-rate cases time the stale last beat by cycle 9 and the matching first beat in its cycle 5; the cases with a read ahead show the exception; 24 cases with a stale response on another tag hold the first beat due in cycle 5)
   * - R72
     - The plan did not say whether the hold ends at the last beat's handshake or earlier, whether later beats of a held response also queue, or what a stale response after the matching one does.
     - medium
     - The hold ends when the stale response's last beat is loaded into the one-beat output register, so the matching first beat can only follow it; every beat but an unheld first beat goes through the queue. A response for a tag that is not PENDING is dropped (interface, Reads, writes and their errors), and a late stale response for a tag reassigned to a new read is the ordinary stale case.
     - ``test=stale_order``; dropped responses by ``test=duplicates``
   * - R73
     - The credit hold could deadlock if a held GHASH result needs a later flit, waits on the fabric, or never comes for some response.
     - high
     - A last beat leaves only after its response's fourth data flit is in the receive buffer, the result is taken unconditionally, and every accepted response's flits go through the GHASH unit, so the hold always ends; the specification says so.
     - every A1 bench run ends with all credits returned (the runs wait for 16 credits before each case); assertion that the register tracks the counts
   * - R74
     - A stale one-beat response would be both first and last beat and might give no GHASH result.
     - low
     - None needed: every link response carries a header and four data flits (interface, Link receive).
     - none needed
   * - R75
     - The plan gave no reset for the new flags and the repurposed register, and a register left set would hold the credits for ever.
     - medium
     - All reset synchronously with ``rst_core_n`` through their next-state gates; the specification says so.
     - ``check-reset-x`` on A1 (four-state run from X, no control output unknown after reset); gate-level runs of sign-off
   * - R76
     - The stand-in register and the spare flops that A1 uses are outside the scan chains, against full scan; an OR of valid and stale from A0's scanned bits would need no new flop.
     - medium
     - The OR of A0's bits was the first version and missed setup by 325 ps, because the window logic sits in front of the first beat select (runs/a1_order.rst). The nine flops stay outside the chains; stitching spare scan flops into a chain in metal was not done.
     - open: the nine flops are not shifted by ``check-scan``, and scan capture leaves them unknown until the next functional reset
   * - R77
     - Under a clock gate that closes after its last event, the repurposed register would miss an orphan result.
     - medium
     - The stand-in register is on the decryptor's gated clock, whose enable is high while a GHASH result is pending, and the eight spare flops take ``clk_core`` through their cluster's clock gate, held open.
     - assertion that the register equals ``results_due > count`` in every A1 bench run; sign-off equiv and rtl (clocks item)
   * - R78
     - The gate count is several times the requirement's 20 gates, and the three A0 nets that get a gate in front had no timing budget for it.
     - medium
     - 116 spare gates and 8 spare flops in clusters 0, 7, 8, 13 and 27; each inserted gate and every new path timed in the metal change and by sign-off. Nine metal runs were needed to close the head verdict and the first beat select (runs/a1_order.rst).
     - A1 sign-off slack (setup +47.3 ps at SS, hold +8.4 ps at FF on the final layout), sign-off electrical
   * - R79
     - Stale traffic costs link flits, GHASH steps and held credits, and the plan gives no stale rate that the throughput targets allow.
     - low
     - None: the throughput targets are for traffic without stale responses, which the guard does not slow; the cost of a stale response is not promised.
     - not covered
   * - R80
     - The interface should state the fabric order of the two responses and what a poisoned response's data beats carry.
     - low
     - The interface (Fabric response channel, Reads, writes and their errors) states the order, and every beat of a read response carries its decrypted data, poisoned or not.
     - none needed, a document change
