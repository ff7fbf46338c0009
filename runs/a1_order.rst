A1 order: a stale response's beats ahead of the matching response's
=====================================================================

In the previous A1 a response for a PENDING tag with the wrong sequence (STALE) and the later matching response for the same read could interleave their beats on the fabric.
The stale response's last beat waited in the beat queue for its GHASH result, while the matching response's first beat went straight to the output.
The fix is in A1's RTL patch and its metal change only; A0 and its layout are unchanged.
Every A1 layout below was made with ``make a1-eco`` (8 threads) on A0's final layout of the same session, and the slacks are the ECO stage's own timing with its own extraction, setup at SS and hold at FF.

Design
------

A stale verdict needs no tag check, because STALE outranks a failed one, so the stale entry's verdict is ready at once and its last beat leaves on it.
In the gapless case the matching response whose header follows directly then still has its first beat on the output in its cycle 5.
Letting an entry leave before its GHASH result frees its check queue slot before that result arrives.
Without a guard a fifth response could be pushed into the slot and be marked checked by the old result: with a partner that answers a credit in the next cycle, the fifth push and the old result meet in the same cycle in the worst case.
A register therefore notes that the check pointer is behind the head pointer, and the credit unit returns no credit while it is set, so the fifth response cannot arrive first.
It clears when the last such result comes, so any number of stale entries may leave early.

A first beat is held in the beat queue while a stale entry of its own tag is in the check queue.
The first version held every first beat while any stale entry was queued.
A design review of the plan found that this takes the cycle-5 promise from unrelated responses, so the hold was narrowed to the same tag, which is the same read while the tag is PENDING.

Assertions in the patched check queue compare the flags with the entries found from the pointers and the count, the early-leave register with ``results_due > count``, and check that no push meets a slot whose result is still due.
All twelve A1 bench runs passed on each RTL version below (``make a1-probe``).
The exact match of the early-leave register failed once, on an RTL version that set an entry's check bit at its push when stale and found early leaves by comparing the pointers: with four checked entries the pointers are equal too, so the register was set by a normal pop.
That version was dropped, and the head verdict became ``checked || stale`` of the head entry instead.

Metal change
------------

The first-beat select, the head entry's check and the credit return are A0 nets that the change puts one spare gate in front of.
The first two lie on paths with 136 and 134 ps of setup slack in A0.

.. list-table::
   :header-rows: 1

   * - run
     - change from the run before
     - worst new path, setup at SS
     - whole layout setup
   * - 1
     - held every first beat while a stale entry was in the queue, found from the pointers with 24 gates
     - -325.2 ps, head pointer through A0's stale multiplexer of the head slot (520 ps to its output) and the window logic to the first beat select
     - -325.2 ps
   * - 2
     - stale flags kept in four spare flops beside the first beat's loads; head verdict OR2 with A0's stale multiplexer
     - -55.5 ps, the head pointer through the OR2 and the check queue pop to the flags; the stale flag's net reached cluster 13 (66 um) and cost the comparator path 8.5 ps
     - -55.5 ps
   * - 3
     - the flag AND2 moved beside the comparator; pops reach the flags through a local AND2 instead of an inverter in cluster 8 (147 ps)
     - -43.3 ps, head verdict: the head pointer's QN carried 4 new loads, 156 ps against 109 ps in A0
     - -43.3 ps
   * - 4
     - the stale bit of the head slot read again from the registers through two private inverters, the head check's second load moved beside it
     - -7.4 ps, head verdict
     - -7.4 ps
   * - 5
     - the pointer compare of the early-leave register takes its own inverters of the head pointer
     - +14.7 ps
     - +14.7 ps
   * - 6
     - the OAI22 multiplexer takes the head pointer's QN directly
     - -16.3 ps, the head check path again (QN 147 ps with four loads)
     - -16.3 ps
   * - 7
     - back to run 5's multiplexer; the early-leave register compares the check pointer with A0's head decodes, so the head pointer's QN feeds one inverter alone
     - +20.8 ps, head verdict
     - +20.8 ps
   * - 8
     - hold narrowed to the same tag: four spare flops more, and four 8-bit compares of each slot's tag with ``context_tag``
     - +13.8 ps into the tag match flops; ``context_tag`` carried the compares' long wires and the tag state paths fell to -126.9 ps
     - -126.9 ps
   * - 9
     - each ``context_tag`` bit feeds the compares through a spare buffer beside its register
     - +12.6 ps, head verdict
     - +12.6 ps, hold +9.0 ps at FF

   * - 10
     - sign-off's pairing: the new registers' output nets named as the patched RTL's registers, and the flags clocked by ``clk_core`` in the RTL, as the spare flops are
     - as run 9
     - +12.6 ps; sign-off setup +24.9 ps, hold +8.4 ps, electrical failed: 0.42 ns of slew on the internal reset (an x1 inverter whose net now reached clusters 0 and 13) and 0.33 ns on slot 3's push, against 0.32 ns
   * - 11
     - the reset and slot 3's push through spare buffers beside their drivers (slot 3's push from its x3 copy instead lost 23 ps on a 290 um net)
     - +12.2 ps, head verdict
     - +12.2 ps, hold +9.0 ps; sign-off setup +47.2 ps, hold +8.5 ps, electrical passed

   * - 12
     - as run 11; the first whole A1 sign-off passed, but ``make a1-ndr`` failed: the first beat select net on M6 0.032 um from two clock root nets whose rule asks for 0.064 um, since the router keeps only the LEF spacing to the held clock wires
     - as run 11
     - as run 11
   * - 13
     - the held copies of the clock nets with a non-default rule widened by the rule's extra spacing: from M3 up 50 violations on M2 remained where the router moved neighbouring A0 nets, from M2 up 3 at vias, and with the vias' metal widened too none
     - +11.7 ps
     - +11.7 ps, hold +8.9 ps; ``make a1-ndr`` passed (nearest at the rule's spacing); the whole A1 sign-off with ``--record`` gave SIGNOFF PASS (29 passed): setup +47.3 ps at SS, hold +8.4 ps at FF, 1,100 nets rerouted, coverage 99.74% of lines and 99.82% of branches, mutants 30 of 30 and 20 of 20; ``make a1-check-own`` passed every own check, the A1 probe runs, the comparison with A0 and the NDR check

The final spare map uses 157 spare cells in clusters 0, 7, 8, 13 and 27: 126 of them for this change, 118 gates and 8 scan flops, besides the stand-in register.
Running the metal change again gives a byte-identical DEF.

Equivalence
-----------

With the earlier net names sign-off's equiv and rtl checks found no partner for the spare flops and the stand-in register, and with the flags on the decryptor's gated clock in the RTL, rtl found 4 of 18,658 registers' next states different (the tag match flags, which the layout recomputes in every cycle).
Both were fixed as in run 10; on the final layout both checks pass, rtl with the same 7 multiplier points resting on random cycles as A0.
``make a1-equivalence`` (the project's own check with the equivalence checker of tools/README.rst) gave no answer on the run 7 and the final layout: after about 15 minutes of a 90-minute budget it found no relation between the registers.

Bench cases for other tags, two stale responses and the receive credits
------------------------------------------------------------------------

The A1 bench patch (commit 03f0302) adds to ``test=stale_order``, which sign-off runs after ``test=errors`` with seeds 1 and 2:

- 24 cases with a stale response on another tag: a first beat due in its cycle 5 is judged so unless a stale response of its own tag waits, from that stale response's cycle 6 until its last beat has left;
- 48 cases with two stale responses and the matching one of one read (S1, S2, M) at several spacings, flit patterns and fabric stalls, a stall over beats 1 to 3 among them;
- 9 cases with the link kept busy, which show the receive credits against the same traffic without the stale response, and after every stale response a check that ``link_rx_credit`` stays low from the cycle after its poisoned last beat is on the output to 13 cycles after its header.

In the probe runs of the A1 bench (``make a1-probe``) all 12 runs passed on the A1 RTL. Planted faults in a copy of the RTL failed them: the same-tag compare taken as true for every tag (33 errors), the stale flags cleared on any pop (14), the credit hold dropped (154).
The whole A1 sign-off of the build of commit 03f0302 (A0 rebuilt from the committed files, A1's synthesis and metal change, ``signoff run signoff/georgette_ide_a1.toml --record``, 10 threads, 54 minutes) gave SIGNOFF PASS (29 passed).
In each of the two passes of ``test=errors`` (seeds 1 and 2) the bench printed the same figures: 134 order cases with 0 out of order, 24 other-tag cases with the first beat due in cycle 5 in 22 (13 of them ahead of queued stale beats), 48 two-stale cases with the second stale first beat held behind the first in 24, 9 credit cases (6 with credits in the same cycles as without the stale response), 187 credit windows with 534 cycles without a credit checked, and 409 first beats due in cycle 5 checked.
Coverage stayed at 99.74% of lines and 99.82% of branches, mutants at 30 of 30 and 20 of 20, and every recorded figure equalled the earlier record (runs/signoff.csv unchanged); ``make a1-check-own`` and the layer XOR passed on the same build.
A credit hold that lasts beyond cycle 13 after the stale header, because the tag check comes later, is not judged at the port; the assertions inside the check queue cover it.
On the same build ``signoff run signoff/georgette_ide_a1.toml --release`` (6 threads, 67 minutes) gave SIGNOFF PASS (30 passed, frozen and record included; runs/signoff_a1_release.txt holds its verdict lines), and ``make views VIEWS_VARIANT=a1`` wrote A1's views, whose views check and both stand-alone SDC checks passed.

Latest end of a tag check
-------------------------

The interface gave 26 cycles after the header as the latest end of a tag check with gapless data flits, in both steppings.
That figure rests on the credit allowance: a header can only come once the last beat of the fourth kept response before it has left and its five credits have gone back, 6 cycles after that response's check ends at the soonest, and the checks of the three responses between and of its own take the GHASH unit 32 cycles after that check.
In A1 a STALE response's last beat does not wait for its check, so its credits can go back earlier.
From the RTL of A1 the header can come 5 cycles after that check ends when the last beat is loaded in the cycle of the result, 4 cycles when it is loaded a cycle before, and 3 cycles when it is loaded earlier, because the credit hold (``left_unchecked``) keeps ``link_rx_credit`` low until the cycle after the check ends.
The latest end in A1 is therefore 32 less 3, 29 cycles after the header, and the interface (Latency and throughput) now gives 26 for A0 and 29 for A1 with this derivation.
No RTL, layout or bench changed.

The figure was compared with scratch runs of the bench at 0.943 ns, with a probe added to a copy of the decryptor (not kept) that notes each kept header, each check result and each last beat loaded into the output register.
A tag check counts as gapless below when its own response and the three before it arrived without gaps.

.. list-table::
   :header-rows: 1

   * - runs
     - checks
     - latest end, any flits
     - latest end, gapless
     - least header lead over the fourth check before it
   * - A0, ``test=random`` seeds 1 to 64
     - 28,945
     - 26
     - 26 (914 checks)
     - not probed
   * - A1, the 12 runs of design.json
     - 8,272
     - 28 (``test=random`` seeds 3 and 4)
     - 27 (``test=random`` seeds 1 and 2)
     - not probed
   * - A1, ``test=random`` seeds 1 to 64
     - 29,480
     - 28 (5 seeds)
     - 28 once, 27 three times, 26 in 960 checks
     - 6 after a checked response, and after a STALE one 5 (loaded in the cycle of its result), 4 (a cycle before) and 4 (two or more before)

Every run passed.
The least lead of 3 cycles was not seen, so whether 29 itself can be reached was not shown, and the bound was not proved by a formal tool.
