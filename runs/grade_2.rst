Grade 2: the released testbench over many seeds
===============================================

Release 1.1 is held open by two runs of the released testbench at 0.833 ns (runs/grade_1.rst, Sign-off).
This record asks whether those misses belong to the grade or to the bench, by running the bench over 100 seeds at both ``clk_core`` periods.
The RTL is the same for both grades and the gate-level runs fail alike, so the cycle-level outcome of a bench run depends only on the clock periods and the seed, never on the layout.

The sweep
---------

``make bench-sweep`` at commit f2a2d2d ran every test that design.json lists, with seeds 1 to 100, at 0.943 and 0.833 ns, once on ``tb/`` as released and once on a copy with ``checks/bench/model_take_race.patch`` applied: 4,400 runs, 6 side by side, 14.6 minutes, status 0.
Every log ended in a verdict.
The full table was runs/bench_sweep.rst at that commit, written by the same target (the file now holds the sweep of testbench 1.1, runs/grade_3.rst); the rows with failures are:

.. list-table::
   :header-rows: 1

   * - test
     - bench
     - failing seeds at 0.943 ns
     - failing seeds at 0.833 ns
     - error
   * - ``random``
     - released
     - 4 (9, 44, 82, 95)
     - 28 (seed 1 among them)
     - write packet took a tag other than the held tag that the interface gives
   * - ``random``
     - corrected model
     - 0
     - 0
     -
   * - ``errors``
     - either
     - 12 (seed 1 not among them)
     - 8 (seed 1 among them)
     - responses did not reach the full link rate
   * - ``idle``
     - either
     - 9 (4, 22, 30, 33, 38, 62, 68, 94, 98)
     - the same 9
     - not quiet after 20000 cycles

The other eight tests passed on every seed at both periods with either bench.
Sign-off runs ``random`` with seeds 1 and 2 and every other test with seed 1; with the corrected model all of those passed at 0.833 ns except ``errors``.
A Verilator build of the same bench gave the same verdict on the 1,300 runs that were made in both, and with the corrected model it passed ``random`` on all of seeds 1 to 200 at both periods.

``test=random``: the bench model
--------------------------------

A read that finds no read tag takes the write tag, and a tag that leaves the free list in that cycle goes to the read slot, because the write slot is still full when the pop is decided (Interface, Tags and pads).
The model offers that order only when the popped tag is already on its own free list.
The model applies a keystream beat to its tags a few cycles after the block does, so when the last beat of a tag's set reaches the block in the cycle of such a take, the model still has that tag in its queue, puts it into the empty write slot later, and expects the next write to carry it.
At 0.833 ns with seed 1 that is tag 107 at cycle 636: the block put 107 into the read slot and 108 into the write slot, the next write carried 108, and the model expected 107.
The correction (checks/bench/model_take_race.patch, one place in the model, removed when testbench 1.1 took a bounded form of it into the model) lets the model offer the same order also after applying the beats that the block may already have applied, as the model already does for the other pops.
With it the miss came on none of 200 runs of seeds 1 to 100, against 4 at 0.943 ns and 28 at 0.833 ns without it, and no other run changed its verdict.
A0's own period hits the same miss on other seeds, so this is a fault of the bench model that the grade's period makes more frequent, not a behaviour of the grade.

The correction under sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a scratch clone of commit fb5a14d with the patch applied to ``tb/`` (not committed; sign-off's lock check, which such a tree fails, was not run), ``signoff run`` with ``--only``:

- A0's configuration, ``--only bench,coverage,mutants``: bench 16 of 16 items passed, line coverage 99.557% and branch coverage 99.621%, mutants 30 of 30 and 20 of 20 caught, the same figures as the released bench gave in A0's release run of the same day. The correction lost no mutant that sign-off drew.
- The grade's configuration, ``--only bench``: 11 of the 12 runs passed at 0.833 ns, ``test=random,seed=1`` among them; ``test=errors`` failed as before.

The correction adds, for the window in which the model has not yet applied a beat that the block may have, the order that the model already accepts once the tag is on its list; it accepts no order that the released model refuses outside that window.

``test=errors``: a threshold against random back-pressure
---------------------------------------------------------

The full-rate case sends four bursts of 14 reads and counts the responses whose header comes 5 cycles after the one before; each burst must have 3.
Bursts 0 and 1, with no fabric back-pressure, gave exactly 3 on all 100 seeds at both periods.
Bursts 2 and 3 run with 60% fabric back-pressure, drawn at random, and gave 2 to 8: a count of 2 came in 5 and 7 runs of 100 at 0.943 ns and in 4 and 4 runs at 0.833 ns.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` (ns)
     - burst 2
     - burst 3
   * - 0.943
     - 2: 5, 3: 41, 4: 33, 5: 15, 6: 5, 7: 1
     - 2: 7, 3: 47, 4: 33, 5: 9, 6: 2, 7: 2
   * - 0.833
     - 2: 4, 3: 50, 4: 27, 5: 13, 6: 5, 7: 1
     - 2: 4, 3: 50, 4: 29, 5: 13, 6: 3, 8: 1

(count of responses 5 cycles apart: number of runs)

So the bench asks the back-pressured bursts for what the block gives without back-pressure, and about one seed in ten falls below it at either period; the grade's period fails on fewer seeds than A0's (8 against 12).
Seed 1 falls below it at 0.833 ns and not at 0.943 ns.
The requirements ask for one read response every 10 cycles sustained, and the bench's own throughput figures at 0.833 ns equal A0's (runs/grade_1.rst).

``test=idle``: a stimulus that can stall the keystream
------------------------------------------------------

Found by the sweep; not a sign-off miss, since sign-off runs ``idle`` with seed 1, which passes at both periods.
The step "long idle before a keystream beat" pushes one beat of position 0 for a tag drawn at random from 0 to 255.
When that tag is on the free list (seed 4 at 0.943 ns: tag 16, filled earlier and not yet taken), the beat waits at the head of the keystream FIFO as the interface says, and holds back the refill beats behind it; the six reads that follow take other tags, so the tag never empties, and the bench waits for an empty keystream queue until its limit.
The same nine seeds fail at both periods with either model, so this is a weakness of the bench's stimulus, listed here.

What keeps release 1.1 open
---------------------------

Every miss is a property of the bench and a seed, and occurs at A0's period too.
Nothing that the grade decides (layout, constraints, sizing) changes the cycle-level outcome of a run, and the RTL and ``tb/`` are frozen for the grade, so no attempt inside the grade can pass ``test=random,seed=1`` or ``test=errors`` at 0.833 ns.
Release 1.1 closes with a new release of the testbench: the model correction for ``test=random``, and for ``test=errors`` a bound for the back-pressured bursts, or a back-pressure draw, that the block meets; ``test=idle``'s choice of a tag for the lone beat should skip tags in use.
Those two are decisions about what the bench demands, so no patch for them is offered here.

Release 1.0 runs repeated
-------------------------

In the clean clone of f53d79a, updated to commit 4d0b679 (documents and records only), on its build from ``make signoff``, ``signoff run --release`` with 8 cores, one after the other (47 and 42 minutes):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS georgette_ide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       10 of 10 items passed, 356 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS georgette_ide-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal runs/signoff.csv: A0 setup +65.4 ps, hold +8.5 ps, 77,787 cells, 127.66 mW; A1 setup +66.1 ps, hold +8.5 ps, 77,889 cells.
