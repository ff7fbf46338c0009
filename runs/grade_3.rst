Grade 3: testbench 1.1 and release 1.1
======================================

Release 1.1 was held open by three seed-dependent faults of testbench 1.0 (runs/grade_2.rst), which A0's own period shows on other seeds.
Testbench 1.1 fixes each at its cause (commit c027ebe), with the answers to a review of that change (commit c0dd86c), and the interface now states the order of queued response beats and what the fabric output promises under back-pressure (commit 419a9e9).
No design input changed: the RTL, constraints, flow and ECO scripts, ``eco/a1_rtl.patch``, the limits and the sign-off configurations are those of release 1.0 and the grade, so A0, A1 and the grade keep their layouts.
Only the bench lists of design.json and design_1200.json and ``eco/a1_bench.patch`` changed beside ``tb/``.

``test=random``: the held-tag order in the model
------------------------------------------------

A read that finds no read tag takes the write tag, and a tag that leaves the free list in that cycle goes to the read slot, because the write slot is still full when that pop is decided (Interface, Tags and pads).
Testbench 1.0 offered this order only when the popped tag was already on the model's free list.
The model applies a keystream beat a few cycles after the block may have, so when a tag's last pad reached the block in the cycle of such a take, the model expected the next write to carry that tag, and the block gave the tag after it.

The model now offers the same order also after applying its queued beats in FIFO order (catch-up), as it already does for the other pops.
It tries catch-up only when its free list holds no tag beyond the held ones, and it applies only the beats that the block can have applied by the cycle in which the take was decided: the beat's handshake plus the model's head latency (3 edges, the bench's own bound for a fill) must lie no later than the cycle before the request flit, since the flit leaves a register.
The same bound now also limits the catch-up that the model already had for the other pops; testbench 1.0 had none there.
This is the one order that the model newly accepts:

.. list-table::
   :header-rows: 1

   * - case
     - testbench 1.0
     - testbench 1.1
   * - write tag W held, no read tag, no tag on the model's list beyond the held ones; a read carries W
     - the tag leaving the list goes to the read slot only if it is on the model's list
     - also the tag T that joins the list from the model's queued beats goes to the read slot; the next read carries T and the next write the tag after it

Each step of it is the interface's (Interface, Tags and pads):

- "A read carries the write tag when no read tag is held."
- "A tag that leaves the free list goes to the write slot if that is empty, and to the read slot otherwise"; the write slot is still full in the cycle of the take.
- "A beat of position 4 is stored if ``t`` holds exactly positions 0 to 3. The tag then becomes FREE and joins the tail of the free list." The interface gives no delay from the keystream port to the free list, so the block may hold T on its list before the model does.
- "The tag in a request header flit is one of the first two tags on the list at that time", which allows the next write to carry the tag after T.

A directed case at the end of ``test=protocol`` offers a read while only the write tag W is held and sends a tag T's last pad at swept delays around it, with a second tag's last pad right behind.
On every seed the block showed each of the three orders that the interface allows: T taken by the read, T put into the read slot at the take (the read carries W and the next write the second tag), and T put into the write slot.

A wrong order still fails: a copy of the RTL that loses the tag leaving the list in such a cycle, instead of putting it into the read slot (``checks/faults/bench_take_race_order.patch``), fails ``test=random`` seed 1 at both periods with "read packet took tag 7, not the held tag that the interface gives" (``make bench-faults``).

``test=errors``: the response output under back-pressure
--------------------------------------------------------

The full-rate case sends four bursts of 14 reads.
Bursts 0 and 1 have no fabric back-pressure and keep their check unchanged: 3 of the 14 response headers must come 5 cycles after the one before, and the block gives exactly 3 on every seed at both periods (runs/bench_sweep.rst).
Bursts 2 and 3 have 60% fabric back-pressure drawn at random, under which the interface promises no link rate, and are now checked cycle by cycle by a monitor of the fabric response output in the model.
In each cycle of those bursts it checks:

.. list-table::
   :header-rows: 1

   * - rule
     - basis
   * - the first beat of a read is valid 5 cycles after its header, when the header's data flits came without gaps, the previous response's flits came without gaps, and the output was not held (``fab_rsp_valid`` high, ``fab_rsp_ready`` low) in cycle 4
     - Interface, Latency and throughput
   * - a beat loaded onto the output is that first beat or the next beat of the oldest read with beats still to deliver; a one-beat response is loaded only when no read beat waits
     - Interface, Requests that meet on one resource (fabric response output row), and Fabric response channel
   * - in a cycle with ``fab_rsp_ready`` high and ``fab_rsp_valid`` low, the oldest read's next beat is not waiting (a first beat that missed cycle 5 waits from cycle 6, beats 1 and 2 from cycles 7 and 8 when their flits came without gaps)
     - Interface, Latency and throughput and Fabric response channel; cycles 7 and 8 from the Specification, Response chain (data flits 2 to 4 are XORed in cycles 5 to 7)

A beat 0 shown before cycle 5 also counts as a first beat, since the interface gives 5 cycles as a limit; the block never showed one.
A burst that gives the monitor no first beat or no judged cycle of the no-lost-cycle rule fails the run, and a cycle counts as judged only with the output not held, no first beat due, ``fab_rsp_ready`` high and a read beat waiting.
Over the sweep, each back-pressured burst had 6 to 14 first beats and 12 to 24 cycles of the no-lost-cycle rule judged (runs/bench_sweep.rst).
The monitor does not judge when a last beat leaves, because the interface gives no cycle for the verdict, so beats queued behind a last beat that waits for its verdict are not judged until it has left.
It judges the first-beat rule only when the response's first data flit follows its header directly, which the partner of these bursts always does.

A copy of the RTL that loses the cycle after a held beat is taken (``checks/faults/bench_response_bubble.patch``) fails ``test=errors`` seed 1 at both periods with "fabric response output idle with fab_rsp_ready high while beat 2 of read ... waited".
The same fault failed 40 of 40 runs of seeds 1 to 20 at both periods; the count check of testbench 1.0 caught it on 6 of those 40.

``test=idle``: the lone keystream beat
--------------------------------------

The step "long idle before a keystream beat" sent one beat of position 0 to a tag drawn from 0 to 255.
A tag on the free list holds such a beat at the FIFO head, as the interface says, with every refill beat behind it, so the bench waited for an empty keystream queue until its limit on 9 of 100 seeds.
The beat now goes to the first tag at or after the same draw that is EMPTY, with nothing stored or queued for it and not reserved by the keystream source; the run fails if there is none.
The checks of the step are unchanged: after idle spells of 600, 700 and 500 cycles the first response, request and beat are handled, the block must be quiet for 48 cycles, and the registers are read exactly.
Then positions 2 and 4 of the same set complete the lone tag, which becomes FREE, and writes are sent until one carries it, so its pads are checked by the encryption.
Last, a new set for that tag, now FREE, is sent and must still wait at the FIFO head 600 cycles later, as the interface says; writes are sent until the tag is carried again and then refilled from that set, whose pads are checked the same way.

A copy of the RTL whose keystream stalls on a lone position-0 beat (``checks/faults/bench_idle_fill_waits.patch``) never goes idle and fails ``test=idle`` seed 1 at both periods with "not quiet after 20000 cycles".
The sign-off bench does not see the clock gates themselves; the idle power check and A1's probe runs do.

Runs over several seeds
-----------------------

Sign-off allows at most twelve bench runs (``signoff run --only lock,design`` refused a list of sixteen: "bench/runs: 16 runs (at most 12)").
So a run can now cover several seeds: ``+seed=S +last_seed=L`` runs the test once for each seed, each pass from power-up.
Between passes both resets are held for 24 ``clk_ks`` cycles, as at power-up (the joint minimum of 8 and the FIFO clear within it), both clocks stop low after a whole period, every bench component is put back to its power-on settings, the model is created anew, the random sources are seeded in the same order as in a single-seed run, and the keystream clock's phase is drawn again; the clocks then start as at time 0.
A phase is only ever lengthened, and only while both resets are held.
The first pass that fails ends the run with ``BENCH FAIL``.

The twelve runs of sign-off are now ``workload``, ``random`` seeds 1 and 2, ``random`` seeds 3 and 4, ``errors`` seeds 1 and 2, ``config``, ``duplicates``, ``waitlimit``, ``resets_alone``, ``resets_both``, ``idle`` seeds 1 and 2, ``refill`` and ``protocol``.

Each pass printed the same lines as the standalone run of its seed, cycle count included, in both simulators; the check counts (link packets, read responses, one-beat responses, cycles) of seeds 1 to 3 run as one, on the bench of c027ebe:

.. list-table::
   :header-rows: 1

   * - test
     - seed
     - 0.943 ns
     - 0.833 ns
   * - ``random``
     - 1
     - 802, 449, 104, 6,125
     - 849, 473, 109, 6,075
   * - ``random``
     - 2
     - 755, 399, 98, 6,182
     - 791, 425, 100, 6,169
   * - ``random``
     - 3
     - 821, 461, 124, 6,096
     - 763, 433, 116, 6,129
   * - ``errors``
     - 1
     - 211, 202, 37, 2,883
     - 211, 202, 37, 2,907
   * - ``errors``
     - 2
     - 211, 202, 37, 2,888
     - 211, 202, 37, 2,910
   * - ``errors``
     - 3
     - 211, 202, 37, 2,903
     - 211, 202, 37, 2,909
   * - ``idle``
     - 1
     - 9, 8, 14, 3,931
     - 9, 8, 14, 4,097
   * - ``idle``
     - 2
     - 9, 8, 14, 3,917
     - 9, 8, 14, 4,102
   * - ``idle``
     - 3
     - 9, 8, 14, 3,926
     - 9, 8, 14, 4,103

On the bench of c0dd86c each pass of the three multi-seed entries again printed the same lines as its standalone run, at both periods.
A pass that fails ends the run: with the response bubble armed only from the second core reset release, ``+test=errors +seed=1 +last_seed=3`` passed seed 1, failed seed 2 at cycle 1211 with the bubble's error, never started seed 3, and ended ``BENCH FAIL``.
Registers without a reset and the SRAM contents carry over from one pass to the next, since the bench does not reach into the design, so in the gate-level runs only the first pass starts from the random state.
The twelve runs took 11.2 s of CPU time at 0.943 ns and 11.7 s at 0.833 ns in a Verilator build of the bench of c0dd86c, against sign-off's 40 s.

Seed sweep
----------

``make bench-sweep`` on the bench of c0dd86c ran every test with seeds 1 to 100 at 0.943 and 0.833 ns as standalone runs: 2,200 runs, 14 side by side, 4.4 minutes, and every run passed (runs/bench_sweep.rst, commit afc4ae2).
The bench of c027ebe, before the review, had also passed all 2,200.
Testbench 1.0 had failed ``random`` on 4 and 28 seeds, ``errors`` on 12 and 8 and ``idle`` on 9 and 9 (runs/grade_2.rst).
``make bench-faults`` passed on both: each of the three faults caught at both periods with its listed error, and each clean run passed.

A1's bench
----------

``eco/a1_bench.patch`` was regenerated against the new bench and applies without fuzz (``make a1-source``).
Its bench list is the same twelve runs with ``+stepping=a1``, with A1's own test after each pass of ``duplicates`` (stale responses) and ``idle`` (prefetch).
The monitor also ends a stale response, so it stays correct on A1.

Review
------

A fresh review of the bench diff, given only the requirements, the interface, the specification and the diff, found seven points, R62 to R68 of the review table (Design review).
Four changed the bench or the interface: the order of queued beats and the no-lost-cycle promise are now the interface's (R62, R63), catch-up is bounded in time and ``test=protocol`` has a directed case of it (R65), and the lone beat of ``test=idle`` is used and a held set is checked (R66).
Three stay open as weaknesses: the receive credits under back-pressure are not checked (R64), a block with a stale write-slot flag still passes because the interface gives no least keystream-to-free-list latency (R65), and later passes of a multi-seed run start warm (R67).


Sign-off from a clean checkout
------------------------------

In a fresh clone of afc4ae2, with an empty build folder and an empty HOME, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` rebuilt A0, A1 and the grade and ran the whole sign-off and the own checks of each, the layer XOR and the grade's path classes: 200 minutes, status 0.
The three final DEF files are byte for byte those of the clean build of f53d79a, so the layouts and their figures are unchanged; runs/signoff.csv was renewed from this run, and only the power of A0 and A1 moved, in the last digit (127.659 to 127.657 and 127.690 to 127.689 mW).

::

    PASS  bench        16 of 16 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  gatesim      24 of 24 items passed, 1273 s
    PASS  mutants      2 of 2 items passed, 1374 s
    SIGNOFF PASS georgette_ide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS georgette_ide-a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS georgette_ide_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
     - 1.2 GHz grade
   * - bench runs
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - line and branch coverage
     - 99.56%, 99.62%
     - 99.73%, 99.81%
     - 99.56%, 99.62%
   * - mutants caught (all, control)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - setup slack SS, hold slack FF (func)
     - +65.4 ps, +8.5 ps
     - +66.1 ps, +8.5 ps
     - +29.9 ps, +8.3 ps

Coverage is release 1.0's on A0 and A1, and the grade's equals A0's.
Every own check of the three passed (A0 idle 6.48%, A1 8.01%), A1's probe runs passed 12 of 12, its comparison with A0 found no cell added, removed, moved or resized and no clock net changed, its NDR check passed (0 violations) and failed on its planted wire, and the layer XOR passed with 12 metal layers and no cell layer differing.

Release runs
------------

In the same clone, after ``make signoff``, ``signoff run --release`` on all cores, one configuration after the other, comparing the figures that the build had just recorded:

::

    SIGNOFF PASS georgette_ide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS georgette_ide-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS georgette_ide_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three took 35, 33 and 33 minutes. Release 1.1 is A0, A1 and the 1.2 GHz grade with testbench 1.1, and is closed.
