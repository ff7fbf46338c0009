Georgette-IDE tag protocol models
=================================

The tag lifecycle (pad fill, free list, allocation, pending, in response, free) is checked by two explicit-state Murphi models in ``model/``.
``tag_protocol.m`` describes the messages between the fabric, the block, the link partner and the keystream cluster.
``tag_pipeline.m`` describes the tag tracker and pad store cycle by cycle, with the tables and the stalls of the microarchitecture.
In both models a message that the current state does not expect is an assertion failure.

Running the models
------------------

You run every model with ``make model`` from the top folder.
It needs the Debian package ``rumur``, compiles each generated verifier with ``gcc -O2 -mcx16``, runs it with 4 threads and fails on a counterexample, a missing tool or a run past 300 s.
Logs are written to ``build/model/``.
``make model-faults`` runs the planted faults below and fails if any of them is not caught.
Neither target is part of CI.

Sizes
-----

Both models use the smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - design
   * - tag-IDs
     - 2
     - 256
   * - outstanding fabric reads
     - 2
     - limited by the tags
   * - keystream FIFO
     - 2 beats
     - 8 beats
   * - sequence numbers
     - 4, kept as the distance back from the next one
     - 2^16
   * - pad sets a tag can tell apart
     - 2 (this set and the one before)
     - unlimited
   * - check queue
     - 2 entries
     - 4 entries
   * - late, duplicate or unknown responses
     - 1 a run, from the last 2 sequence numbers
     - any
   * - core resets
     - 1 a run, at any point
     - any

A response for a sequence number that is still owed is never sent as a spurious one, and a sequence number is not issued while a response carrying it is still on the link.
Both rules stand in for the 16-bit sequence space, which cannot wrap within a response's lifetime.
Fields that hold no value (an empty FIFO slot, the sequence of an EMPTY tag, a consumed pad) are undefined, so that they do not multiply the states.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - a tag is held by at most one outstanding read, an outstanding read holds a PENDING or RESPONSE tag, and a completion frees only its own read's tag
   * - data
     - every pad carries the set it was filled from. A write, a prefetch and a response lookup must see five pads of one set that have not been consumed. A write consumes its pads, and so does the response that frees its tag. A stale response reads the pads without consuming them
   * - order
     - the free list holds exactly the FREE tags, and a tag is allocated only as the oldest of them. A read's packet leaves before the next request takes its tag
   * - deadlock freedom
     - from every reachable state, a state with no outstanding request and no PENDING or RESPONSE tag can be reached (a ``liveness`` property). The wait limit is a nondeterministic drop of the head request, enabled only while no tag can be had
   * - tag state writes
     - at most one state change of one tag in a cycle, no header decoded while the previous response is in cycles 2 to 4, and an allocation write delayed at most once (pipeline model)

The message model includes duplicate, unknown and late responses, a keystream set for a tag that is FREE, RESERVED, PENDING or RESPONSE (it waits at the FIFO head), a core reset in the middle of a pad set (the FIFO keeps its beats), and the stale rule of stepping A1.
The stale verdict returns the tag to PENDING after the header's data flits and before the next header is decoded, and the completion of a stale response leaves the tag alone.

The pipeline model adds the cycle-level detail: header decode and the PENDING test in cycle 1, the response lookup that always wins, the macro read in cycle 2, the stale verdict and check queue push in cycle 4, the tag state read that delays an allocation write by one cycle, the prefetch lookup with its two-cycle latency, fill arbitration by bank parity, and the free list push and pop in one cycle.
It is run with one tag per bank parity and again with both tags in one parity, which is where a fill and a lookup of different tags meet.

Results
-------

All four runs end with no error.
The times are for 4 threads on the project machine.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
   * - ``tag_protocol``
     - 870,750
     - 3,960,368
     - 9 s
   * - ``tag_protocol_keystream`` (beats lost on ``rst_ks_n``, no liveness)
     - 19,643,451
     - 120,744,733
     - 130 s
   * - ``tag_pipeline``
     - 613,064
     - 5,521,666
     - 106 s
   * - ``tag_pipeline_shared`` (both tags in one parity)
     - 569,224
     - 5,197,238
     - 99 s

The keystream variant checks safety only.
With lost beats the liveness proof, which runs on one thread, did not finish within 280 s, so it is left out of that run.

Counterexamples and the rules they led to
-----------------------------------------

Mixed pad set after keystream resets
   A ``rst_ks_n`` pulse just after a handshake clears the keystream input register, so the beat is lost although the cluster counts it as sent.
   With two such losses one tag collects a mixed set: it stores position 0 of set A, position 2 of A is lost, position 4 of A is discarded, position 0 of set B is lost, and positions 2 and 4 of B are stored.
   The tag becomes FREE with pads 0 and 1 of A and pads 2 to 4 of B, and the next write would encrypt with them (38,006 states to the first failure).
   Rule: the keystream cluster must be reset with ``rst_ks_n`` and start every tag's next set at position 0 after it.
   The block's fill rule then never stores a position 2 or 4 over pads of another set.

Fill write meets a lookup at the macros
   If a granted fill were written to the macros in its grant cycle, while a lookup reaches them one cycle after its grant, a fill for tag-ID 1 granted in the cycle after the prefetch lookup of tag-ID 0 (same parity) drives the same single-port macros in the same cycle (1,471 states).
   Rule: the fill write passes through the same registered address stage as a lookup, so the arbitration in cycle ``n`` decides every macro access of cycle ``n+1``.

Decisions
---------

These points are not fixed by the interface or the microarchitecture, and the models take them as follows.

- A request takes the prefetched tag only once its five pads are in the pad buffer, read or write, so a read never cancels a lookup.
- A write's tag goes to EMPTY in the cycle in which the write takes it. A read's tag goes to PENDING with its record write, in the same cycle or, after a response read, one cycle later, and its packet leaves with that write.
- When the check queue is full, the next response header waits in the receive buffer.
- The link partner drops every read it has not answered when ``rst_core_n`` is asserted, as the restart of the link from empty implies. A response from before the reset could otherwise match a new read's tag and sequence.
- A tag that is filled to FREE joins the free list at the end of the grant cycle, and can be allocated from the next cycle.

Planted faults
--------------

.. list-table::
   :header-rows: 1

   * - fault
     - model
     - caught by
   * - a keystream set is stored over a FREE tag (wait rule dropped)
     - both
     - "prefetch reads a used or mixed pad set"
   * - a stale response's completion frees its tag
     - pipeline
     - "response done for a tag not in RESPONSE"
   * - the fill is written in its grant cycle (both tags in one parity)
     - pipeline
     - "fill and lookup on one macro"

What is left out
----------------

- Configuration packets, the enables, the DISABLED and TIMEOUT answers other than the drop itself, and the hash subkey rule.
- Transmit and receive credits. A credit shortage only delays a request, which the nondeterministic wait limit covers.
- Data values, the GHASH check and the beat order on the fabric. A response passes its check exactly when it answers the read that holds the tag.
- Stepping A0. Its stale flag is tied low, so a late response for a reused tag is delivered with TAG_FAIL and frees the tag early.
- Keystream positions 1, 3, 5, 6 and 7, which are discarded, and the clock crossing of the FIFO.
- More than one spurious response or core reset a run, and responses later than two sequence numbers.
