Georgette-IDE interface
=======================

Georgette-IDE sits between the accelerator fabric and one die-to-die memory link.
Fabric writes leave on the link encrypted in counter mode with a truncated GCM tag.
Read responses return on the link out of order, and leave on the fabric decrypted and checked.
This document gives everything that is seen at the ports and in the configuration registers.
It is complete enough to build a reference model and a testbench from.

Bit 0 is the least significant bit of every field.
A 128-bit block (plaintext, ciphertext, pad, hash subkey, tag) is carried big-endian: byte 0 of the block, as written in the GCM documents, is in bits 127:120.

Ports
-----

Every output is driven straight from a register, and every input except the two resets, ``scan_en``, ``fab_rsp_ready`` and ``ks_valid`` is registered once before any logic.
``fab_rsp_ready`` and ``ks_valid`` complete their handshake in the cycle in which they are sampled, and ``scan_en`` drives the clock gates' test enables and the scan flops directly.
``rst_core_n`` also resets the four port handshake registers directly, and ``rst_ks_n`` is used unregistered by the keystream input side (see Resets).
A transfer takes place on a rising edge of its clock where valid and ready (or valid and a credit) are both high.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - east
     - core clock, 0.943 ns
   * - ``clk_ks``
     - in
     - 1
     -
     - east
     - keystream clock, 1.111 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - east
     - core reset, active low, synchronous
   * - ``rst_ks_n``
     - in
     - 1
     - clk_ks
     - east
     - keystream reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 32
     -
     - east
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     -
     - east
     - scan chain outputs
   * - ``fab_req_valid``
     - in
     - 1
     - clk_core
     - north
     - fabric request beat valid
   * - ``fab_req_ready``
     - out
     - 1
     - clk_core
     - north
     - fabric request beat accepted
   * - ``fab_req_header``
     - in
     - 64
     - clk_core
     - north
     - request header, read on the first beat of a request
   * - ``fab_req_data``
     - in
     - 128
     - clk_core
     - north
     - request data (write plaintext, configuration value)
   * - ``fab_rsp_valid``
     - out
     - 1
     - clk_core
     - north
     - fabric response beat valid
   * - ``fab_rsp_ready``
     - in
     - 1
     - clk_core
     - north
     - fabric response beat taken
   * - ``fab_rsp_header``
     - out
     - 64
     - clk_core
     - north
     - response beat header
   * - ``fab_rsp_data``
     - out
     - 128
     - clk_core
     - north
     - response beat data
   * - ``link_tx_valid``
     - out
     - 1
     - clk_core
     - south
     - link transmit flit valid
   * - ``link_tx_flit``
     - out
     - 128
     - clk_core
     - south
     - link transmit flit
   * - ``link_tx_credit``
     - in
     - 1
     - clk_core
     - south
     - one transmit credit returned by the partner in each cycle that it is high
   * - ``link_rx_valid``
     - in
     - 1
     - clk_core
     - south
     - link receive flit valid
   * - ``link_rx_flit``
     - in
     - 128
     - clk_core
     - south
     - link receive flit
   * - ``link_rx_credit``
     - out
     - 1
     - clk_core
     - south
     - one receive credit returned to the partner in each cycle that it is high
   * - ``ks_valid``
     - in
     - 1
     - clk_ks
     - west
     - keystream beat valid
   * - ``ks_ready``
     - out
     - 1
     - clk_ks
     - west
     - keystream beat accepted
   * - ``ks_data``
     - in
     - 256
     - clk_ks
     - west
     - two pads: position ``ks_pos`` in bits 127:0, position ``ks_pos + 1`` in bits 255:128
   * - ``ks_tag``
     - in
     - 8
     - clk_ks
     - west
     - tag-ID of both pads
   * - ``ks_pos``
     - in
     - 3
     - clk_ks
     - west
     - position of the pad in bits 127:0 (0, 2 or 4)

``scan_out`` is driven low in the RTL.
The chains are stitched after placement and are described under Scan.

Fabric request channel
----------------------

A request is one beat (read, configuration write, configuration read) or four beats (write).
The header of the first beat is used and the headers of the other beats of a write are ignored.
A beat is transferred when ``fab_req_valid`` and ``fab_req_ready`` are both high on a rising edge of ``clk_core``.
Requests are handled strictly in arrival order, configuration packets included.

.. list-table:: Request header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - opcode
     - 1 read, 2 write, 4 configuration write, 5 configuration read; any other value is a bad opcode
   * - 11:4
     - source
     - fabric source ID, returned in the response
   * - 19:12
     - transaction
     - transaction ID, returned in the response
   * - 55:20
     - address
     - line address in 64-byte units (read and write); bits 27:20 are the register address of a configuration packet
   * - 63:56
     - reserved
     - ignored

Write beat ``k`` (0 to 3) carries plaintext block ``P(k+1)``, bytes ``16k`` to ``16k+15`` of the line.
A configuration write carries its value in ``fab_req_data``; the data of every other one-beat request is ignored.
A bad opcode consumes exactly one beat and is answered with a one-beat response of status 6 and zero data.

Fabric response channel
-----------------------

A beat is taken when ``fab_rsp_valid`` and ``fab_rsp_ready`` are both high on a rising edge.
While ``fab_rsp_valid`` is high and ``fab_rsp_ready`` is low, the beat and its header do not change.

.. list-table:: Response header
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - opcode
     - the opcode of the request that this beat answers
   * - 11:4
     - source
     - source ID of that request
   * - 19:12
     - transaction
     - transaction ID of that request
   * - 21:20
     - beat
     - beat index, 0 to 3 for read data, 0 for a one-beat response
   * - 22
     - last
     - last beat of the response
   * - 23
     - poison
     - the response must not be used; only ever set on a last beat
   * - 27:24
     - status
     - status code (table below); 0 on every beat but the last
   * - 63:28
     - reserved
     - 0

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - OK
     - done
   * - 1
     - BUSY
     - hash subkey write refused while traffic is in flight; nothing changed
   * - 2
     - DISABLED
     - read refused while requests are disabled, or response delivered while responses are disabled (poisoned)
   * - 3
     - TIMEOUT
     - read refused after waiting past the wait limit for a tag or a transmit credit
   * - 4
     - BAD_REGISTER
     - configuration access to an address that does not exist or does not allow it; nothing changed
   * - 5
     - NO_KEY
     - enable bit written to 1 while no hash subkey is ready; nothing changed
   * - 6
     - BAD_OPCODE
     - unknown opcode; the beat was consumed
   * - 7
     - TAG_FAIL
     - read data whose GCM tag did not match (poisoned)
   * - 8
     - LINK_ERROR
     - read response with a nonzero status from the link (poisoned)
   * - 9
     - STALE
     - read response whose sequence does not match the tag's stored sequence (poisoned); stepping A1 only

A read returns four beats (beat 0 to 3, ``last`` on beat 3), or one error beat with ``last`` set, status 2 or 3, zero data and no poison.
A one-beat response never carries poison.
The verdict of a read (poison and status) stands on its last beat only.
Every beat of a read response carries its decrypted data, whether or not the response is poisoned.
If more than one fault applies, the status is the first of STALE, LINK_ERROR, DISABLED and TAG_FAIL.
A configuration write is answered with one beat whose data is zero.
A configuration read is answered with one beat whose data is the register value, zero-extended, or zero with a nonzero status.
Writes are posted and get no response.

Beats of one read leave in beat order.
Beats of different reads may interleave, and one-beat responses may fall between them.
The fabric tells them apart by the source, transaction and beat fields.

The first beat of a read goes straight to the output when the output can take it in that cycle (see Latency and throughput).
Every other read beat, and a first beat that finds a beat held on the output, waits in one queue, and the queued beats leave in the order in which they entered it.
A last beat leaves only with its verdict, and the beats behind it wait for it.

In stepping A1 a STALE verdict is known from cycle 5 after the header, because STALE outranks a failed tag check, so the last beat of a STALE response does not wait for its tag check.
From cycle 6 after the header of a STALE response until the cycle in which its last beat is on the output, the first beat of every response with the same tag, the STALE response's own included, joins the queue instead of going straight to the output.
Every beat of a STALE response therefore leaves before any beat of a later response to the same read, and responses with other tags are not held.
A one-beat response takes the output only when the output is empty and no queued read beat can leave.
One-beat responses leave in the order of their requests.

Link transmit
-------------

The block sends a flit only while it holds a transmit credit, and spends one credit on each flit.
The partner returns one credit in each cycle in which ``link_tx_credit`` is high.
A packet's flits leave in consecutive order with no other packet's flit between them, but not always in consecutive cycles.
The block sends a packet's header only when it holds credits for the whole packet (1 for a read, 6 for a write), so a packet is never cut short.
After ``rst_core_n`` the block holds no transmit credits.
The partner must grant at least 6 credits, and at most 63 may be outstanding.

.. list-table:: Request header flit
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - kind
     - 1 read request, 2 write request
   * - 11:4
     - tag
     - tag-ID
   * - 27:12
     - sequence
     - link sequence number
   * - 63:28
     - address
     - line address from the fabric header
   * - 127:64
     - reserved
     - 0

A write packet is six flits: the header, the ciphertext blocks ``C1`` to ``C4``, and the tag flit.
The tag flit carries the 96-bit tag ``T`` in bits 127:32 and zero in bits 31:0.
A read packet is the header flit alone.

The link sequence number starts at 0 after ``rst_core_n`` and increases by one (modulo 2^16) for each request packet, read or write, in the order in which requests are sent.
This is also the order in which the packets leave.

Link receive
------------

The partner may send a flit only with a receive credit in hand.
The block holds a receive buffer of 16 flits.
After ``rst_core_n`` it returns 16 credits, one a cycle, and then one credit for each flit that it has finished with.
A flit is finished with once its GHASH step has read it and its plaintext beat has left the decryptor (a header flit once it has been decoded).
The block also holds credits back so that no more than four responses are between their header and the end of their tag check, which is the depth of its check queue.
In stepping A1 the last beat of a STALE response can leave before its tag check ends.
``link_rx_credit`` then stays low from the cycle after that beat is first on the output until the cycle after the last such check ends, and the credits owed meanwhile go back after it.
At the required rate of one response every 10 cycles this never slows the link, since a check ends 13 cycles after its header when no earlier check is pending and takes the GHASH unit 8 cycles.

.. list-table:: Response header flit
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - kind
     - 3 read response
   * - 11:4
     - tag
     - tag-ID of the read
   * - 27:12
     - sequence
     - sequence number of the read
   * - 31:28
     - status
     - 0 OK, any other value an error at the memory side
   * - 127:32
     - tag
     - received 96-bit tag ``T``

A response is the header flit and four ciphertext flits ``C1`` to ``C4``, in that order, with no other flit between them.
A header flit whose kind is not 3 is consumed with its four following flits and counted as a dropped response.

The link reset is ``rst_core_n``.
The partner's link layer is reset together with the block: it drops its receive and transmit credits and its packet framing while ``rst_core_n`` is low, and sends no flit until it has a credit from the block again.
It grants its initial transmit credits only after it has seen ``link_rx_credit`` high for the first time after the reset, because the block's internal reset ends a cycle after ``rst_core_n`` rises and a credit given earlier would be lost.
A core reset therefore restarts the link from empty on both sides.
The partner also forgets every read that it has not answered, since a response from before the reset could otherwise match a new read's tag and sequence number.

Keystream port
--------------

A beat is transferred when ``ks_valid`` and ``ks_ready`` are both high on a rising edge of ``clk_ks``.
Each beat carries two pads of one tag-ID: position ``ks_pos`` in bits 127:0 and position ``ks_pos + 1`` in bits 255:128.
Positions 0 to 3 are the data pads of blocks 1 to 4, and position 4 is the tag-mask pad.
A beat with ``ks_pos`` = 4 carries only the tag-mask pad, and bits 255:128 are ignored.
A beat with ``ks_pos`` of 1, 3, 5, 6 or 7 is accepted, and discarded at the FIFO head by the rules in Tags and pads.
The keystream cluster sends each tag's pads as an ordered set of three beats (positions 0, 2, 4).
It sends the sets in tag order, from 0 to 255 and round again, whether or not a tag is EMPTY, so a set for a tag still in use waits at the FIFO head.
The block accepts sets in any order, but the age limit of the held tags (Tags and pads) is sized for this one.
The cluster's sender is reset by ``rst_ks_n`` with the block, and after the reset it starts the set that it was sending again at position 0.
A beat taken at the last edge before ``rst_ks_n`` falls is always lost, because the input register is cleared and the FIFO is not written at the first edge at which ``rst_ks_n`` is low.
Only the restart keeps that tag from completing with pads of two sets.

Encryption and the tag
----------------------

For a write with tag-ID ``t`` and pads ``Pad0`` to ``Pad4`` of ``t``:

- ``Ck = Pk xor Pad(k-1)``, for k = 1 to 4.
- ``S = GHASH_H(C1, C2, C3, C4)`` with no additional authenticated data, that is ``S = C1*H^5 xor C2*H^4 xor C3*H^3 xor C4*H^2 xor L*H``, where ``L`` is the length block (64-bit zero, then 64-bit 512) and ``*`` is the GCM field multiplication.
- ``T`` is the 96 most significant bits of ``S xor Pad4``.

A read response is checked the same way: the plaintext is ``Pk = Ck xor Pad(k-1)`` with the pads of the response's tag-ID, and the response passes when ``T`` equals the 96 most significant bits of ``GHASH_H(C1..C4) xor Pad4``.
Multiplication, bit order and ``GHASH`` are those of "The Galois/Counter Mode of Operation (GCM)" (McGrew and Viega), sections 2.3 to 2.5.

Tags and pads
-------------

Each of the 256 tag-IDs is in one of these states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - leaves by
   * - EMPTY
     - needs pads; holds the positions stored so far of the current set
     - its last pad (position 4) stored: FREE
   * - FREE
     - all five pads present; on the free list
     - taken by a request: RESERVED
   * - RESERVED
     - taken from the free list; pads being read for the next request
     - a read: PENDING; a write: EMPTY
   * - PENDING
     - read request sent, no response header yet
     - a response header for it: RESPONSE
   * - RESPONSE
     - response header accepted, response in progress
     - last beat taken on the fabric: EMPTY

The free list is first in, first out: tags leave it in the order in which their pad sets were completed.
The request path holds up to two tags taken off the list (RESERVED), each in a slot of its own.
The write tag has its pads read ahead for the next write, and the read tag is kept for the next read, which needs no pads.
A tag that leaves the free list goes to the write slot if that is empty, and to the read slot otherwise.
While the free list holds a tag, an emptied slot is refilled from it.
A tag leaves the list in the cycle after a request empties a slot, or a cycle later if a tag left in the request's own cycle, because at most one tag leaves in any two consecutive cycles.
The write slot is served first when both are empty, so both slots are filled at rest.
A tag counts as held from the cycle after it leaves the list.
A tag on its way to its slot is not held, so a read sent meanwhile finds no read tag and carries the write tag.
A write carries the write tag and a read carries the read tag, except in these cases:

- A read carries the write tag when no read tag is held.
- The read tag becomes the write tag when no write tag is held and the free list is empty.
- A read carries the write tag when the write tag has been passed over by 64 reads. A read passes over the write tag when it is sent with the read tag while the write tag is held, and the count starts at 0 whenever a tag becomes the write tag, also by a hand-over.
- The read tag becomes the write tag when it has been passed over by 64 writes, that is, when 64 writes have been sent since it became the read tag. This happens in the cycle in which the next tag leaves the free list, and that tag becomes the read tag.

No hand-over takes place in a cycle in which a read is sent, because that read takes the read tag.
A held tag can be passed over by 64 writes and one read (taking an aged write tag) while it is the read tag, and by 64 more reads once it is the write tag.
It is therefore carried by the 130th request after it left the free list at the latest, so a stream of one kind, or of runs of both, cannot keep it RESERVED until the free list runs dry.
If you count the held tags as the head of the free list, in the order in which they were taken, the tag in a request header flit is one of the first two tags on the list at that time, not always the first.
After ``rst_core_n`` every tag is EMPTY with no positions stored, and the free list is empty.

A keystream beat for tag ``t`` is handled at the head of the keystream FIFO:

- If ``t`` is FREE, RESERVED, PENDING or RESPONSE, the beat waits at the head, whatever its position, and holds back every beat behind it until ``t`` is EMPTY.
- If ``t`` is EMPTY, a beat of position 0 is stored and ``t`` holds positions 0 and 1 only, whatever it held before.
- A beat of position 2 is stored if ``t`` holds exactly positions 0 and 1, and then holds 0 to 3. Otherwise it is discarded.
- A beat of position 4 is stored if ``t`` holds exactly positions 0 to 3. The tag then becomes FREE and joins the tail of the free list. Otherwise it is discarded.
- Beats with other positions are discarded.

Each discarded beat is counted.
So each tag only ever uses five pads of one set, and a pad is stored over an old one only after the old one has been used.

Reads, writes and their errors
------------------------------

Requests are sent in arrival order, and their sequence numbers follow that order.
A read or write waits at the head of the request channel until a tag is held for it and the block holds the transmit credits for its packet.
A read can take either held tag, so it waits only while neither is held, and a write waits until the write tag is held and its pads have been read.
While it waits, every request behind it waits too.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read while requests are disabled
     - one-beat response, status DISABLED; no tag taken, nothing sent; counted (reads refused)
   * - write while requests are disabled
     - all four beats consumed and dropped; counted (writes dropped)
   * - read or write has waited 4096 cycles at the head for a tag or for credits
     - read: one-beat response, status TIMEOUT; write: all four beats consumed and dropped; counted as above
   * - read sent
     - tag PENDING; sequence, source, transaction and opcode stored in the tag state
   * - write sent
     - tag EMPTY once its pads are read; no response
   * - response header for a PENDING tag
     - tag RESPONSE; decrypted, checked, four beats on the fabric; tag EMPTY from the edge after its last beat is taken on the fabric
   * - response header for a tag that is not PENDING (unknown, duplicate of a response still in progress, late)
     - header and four flits consumed, credits returned, counted (responses dropped), nothing on the fabric, no tag state changed
   * - response with nonzero link status
     - delivered with poison and status LINK_ERROR on the last beat; tag freed as usual
   * - response while responses are disabled
     - delivered with poison and status DISABLED on the last beat; tag freed as usual

The wait limit counts cycles in which the request is at the head and cannot be sent, and it is cleared when a request is sent or dropped.
It is only reached when the keystream or the link partner has stopped.
A write is never dropped once its header flit has left.

A response whose tag check fails is delivered with poison and status TAG_FAIL on its last beat, and its tag is freed as usual.
In stepping A1, a response for a PENDING tag whose sequence differs from the tag's stored sequence is delivered with poison and status STALE, and the tag returns to PENDING four cycles after the header instead of being freed.
The later, matching response for the same tag is then accepted as usual, and every beat of the STALE response, its poisoned last beat included, leaves before any beat of the matching one.

Configuration
-------------

A configuration packet is a one-beat fabric request with opcode 4 (write) or 5 (read).
Its register address is in header bits 27:20.
Every configuration packet is answered with one beat.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x00
     - CONTROL
     - read, write
     - bit 0 request enable, bit 1 response enable; other bits read 0
   * - 0x01
     - HASH_KEY
     - write
     - hash subkey ``H``, 128 bits; reads give BAD_REGISTER
   * - 0x02
     - STATUS
     - read
     - bit 0 key ready, bit 1 request enable, bit 2 response enable, bits 16:8 tags on the free list (not counting the one or two tags held RESERVED for the next requests), bits 25:17 tags PENDING or RESPONSE, bits 31:26 transmit credits held
   * - 0x10
     - WRITES_SENT
     - read
     - write packets sent, counted when the header flit leaves on ``link_tx``
   * - 0x11
     - READS_SENT
     - read
     - read packets sent, counted when the header flit leaves on ``link_tx``
   * - 0x12
     - RESPONSES_OK
     - read
     - read responses delivered without poison
   * - 0x13
     - RESPONSES_POISONED
     - read
     - read responses delivered with poison
   * - 0x14
     - RESPONSES_DROPPED
     - read
     - response packets consumed and not delivered
   * - 0x15
     - WRITES_DROPPED
     - read
     - writes dropped (disabled or wait limit)
   * - 0x16
     - READS_REFUSED
     - read
     - reads answered with DISABLED or TIMEOUT
   * - 0x17
     - PADS_DISCARDED
     - read
     - keystream beats discarded

The counters are 32 bits wide, wrap, and are cleared by ``rst_core_n``.
A counter that two events would advance in one cycle advances by both.
A write to a read-only address, a read of HASH_KEY or an access to any other address gets BAD_REGISTER and changes nothing.

A read's tag counts in STATUS bits 25:17 from its tag-state write, just before its header flit leaves.
A configuration read close behind a request can therefore be answered before the request is counted in the counters or in STATUS.
Writing CONTROL with either bit set while key ready is 0 gets NO_KEY and changes nothing.
Writing CONTROL with both bits 0 is always accepted.

Writing HASH_KEY is accepted only when both enables are 0, no tag is PENDING or RESPONSE, the request path is empty (no write in the ciphertext buffer, the request multiplier or the transmit path), no response flit is in the receive path, and no key schedule is running.
Otherwise it gets BUSY and changes nothing.
An accepted write clears key ready, and the block then computes ``H^2`` to ``H^5`` and ``L*H``.
Key ready is set again 40 cycles after the response at the latest.
A HASH_KEY write that arrives while the powers are still being computed gets BUSY, so the powers always belong to one subkey.
The response beat of the HASH_KEY write is sent when the write has been accepted, before key ready is set.

Configuration packets are handled in arrival order with the other requests, so a configuration packet waits behind a read or write that waits for a tag or credits.
The wait limit makes that wait finite.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - resource and requests
     - outcome
   * - pad store: a response lookup, a request lookup and a keystream fill in one cycle
     - the response lookup goes first, then the request lookup, then the fill; a loser tries again in the next cycle. A response lookup is never delayed
   * - tag state memory: a response read and an allocation write in one cycle
     - the response read goes first; the allocation write is delayed by a cycle, and the read's packet leaves after it
   * - a keystream beat for a tag that is in use or on the free list
     - waits at the FIFO head until the tag is EMPTY
   * - two response headers for one tag, the second while the first is in progress
     - the second is dropped and counted
   * - a response header and the allocation of the same tag in one cycle
     - impossible: a tag is allocated only from FREE, and a response is only accepted for PENDING
   * - a configuration packet during traffic
     - handled in its turn in the request channel; a CONTROL write takes effect for the requests behind it. A response takes the response enable as it stands in the cycle after its header is on ``link_rx_flit``. A CONTROL write has taken effect before its response beat is sent, so a response whose header comes after that beat follows the new value, and one whose header comes while the write is in the request channel can end either way
   * - a HASH_KEY write during traffic
     - BUSY, as above
   * - fabric response output: a first beat, a queued beat and a one-beat response in one cycle
     - first beat of a read, then queued read beats oldest first, then one-beat responses
   * - a request waiting past the wait limit
     - dropped or answered as above; the requests behind it go on

Latency and throughput
----------------------

The first plaintext beat of a response leaves on ``fab_rsp_data`` at most 5 cycles after its header is on ``link_rx_flit`` (header in cycle 0, beat valid in cycle 5), whenever the fabric output was not held in cycle 4 (a beat on it with ``fab_rsp_ready`` low), the previous response's data flits arrived without gaps, and its own first data flit C1 was on ``link_rx_flit`` in cycle 1.
A later C1 delays the first beat by as many cycles.
In stepping A1 a first beat also misses cycle 5 while it waits behind a STALE response with the same tag (Fabric response channel).
With gapless data flits and ``fab_rsp_ready`` high, a STALE response's last beat is on the output in cycle 9, so a response whose header follows it in cycle 5 still has its first beat on the output in its own cycle 5.
With no back-pressure the block accepts a 64-byte write every 10 cycles and delivers a 64-byte read response every 10 cycles, sustained, both at once.

Under back-pressure the fabric output loses no cycle.
In a cycle with ``fab_rsp_ready`` high, ``fab_rsp_valid`` is low only when no read beat can leave.
A first beat that missed cycle 5 can leave from cycle 6, and beats 1 and 2 of a response whose data flits arrived without gaps from cycles 7 and 8 at the latest.
A last beat can leave once its verdict is known, and it can be on the output two cycles after the tag check ends.
The tag check of a response ends 13 cycles after its header when no earlier check is pending.
With the data flits of every response arriving without gaps, it ends 26 cycles after the header at the latest (29 in stepping A1, where a STALE response's last beat does not wait for its tag check).
The check queue holds four responses and each check takes the GHASH unit 8 cycles, so a check ends no later than 32 cycles after the check of the fourth response before it, or 22 cycles after its own header if that is later.
The header can only come once the last beat of that fourth response has left and its five credits have gone back, which is 6 cycles after its check ends at the soonest.
In stepping A1 the last beat of a STALE response can leave before its check ends, and the credit hold then lasts until the check ends, so the header can come 3 cycles after that check ends.
A one-beat response is on the output 4 cycles after its request beat for a bad opcode or a read refused while requests are disabled, and 7 cycles after it for a configuration packet, when no request waits ahead of it, the output is free and no read beat waits.

Resets
------

Both resets are synchronous to their own clocks and active low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_core_n`` alone
     - 8 ``clk_core`` cycles
     - clears the hash subkey and key ready, the enables, the counters, the free list and every tag's state and pads, the link sequence and both credit counts, and every request and response in flight. ``fab_req_ready`` is low, ``fab_rsp_valid``, ``link_tx_valid`` and ``link_rx_credit`` are low. The beat at the keystream FIFO head at the first edge at which ``rst_core_n`` is low may still be stored or discarded at that edge, and its pads are then lost with the tag state. Every later beat stays in the FIFO and refills tags after the reset
   * - ``rst_ks_n`` alone
     - 8 ``clk_ks`` cycles
     - ``ks_ready`` is low and the keystream input register is cleared. The FIFO keeps its pointers and contents, and the pads in it are still delivered
   * - both together
     - both low together for at least 8 ``clk_ks`` cycles
     - each clears what it clears alone, and the keystream FIFO is emptied by the clear handshake below. Beats that the core side takes from the FIFO head after its own reset has ended and before the clear request reaches it are stored or discarded as usual. Every beat still in the FIFO at the clear is lost

The keystream FIFO is emptied by a handshake that only the ``clk_ks`` side starts.
When the ``clk_ks`` side, while in reset, sees the core reset through its synchronizer, it stops writing and requests the clear.
The core side sees the request through its synchronizer, clears its read pointer and its head, stops reading and acknowledges.
Only when the ``clk_ks`` side sees the acknowledge does it clear its write pointer, and it holds the request for three more cycles after it has seen the acknowledge and stopped requesting the clear, so that the cleared pointer reaches the core side first.
The ``clk_ks`` side waits until it has seen the acknowledge fall before it writes again, and the core side reads again only after the request has fallen.
The pointers, their synchronized copies and the FIFO storage are changed by no reset, only by the handshake and by transfers.
Each side in reset also holds back its own port, so ``ks_ready`` stays low until the handshake has finished.

The ``clk_ks`` side sees the core reset from a ``clk_ks`` edge 2 to 4 ``clk_ks`` cycles after the second ``clk_core`` edge at which ``rst_core_n`` is low, until a ``clk_ks`` edge 1 to 3 cycles after the second ``clk_core`` edge at which it is high.
It requests the clear at every edge in that span at which ``rst_ks_n`` is low.
The resets count as together when ``rst_ks_n`` is low at a ``clk_ks`` edge from 4 cycles after the first of those two ``clk_core`` edges to 1 cycle after the second, which the joint minimum ensures, and the FIFO is then emptied.
They count as apart when ``rst_ks_n`` is high at every ``clk_ks`` edge from 2 cycles after the first to 3 cycles after the second, and each then acts as it does alone.
In between, you must allow either outcome.
Either way the FIFO is emptied or both pointers are left as they were, and one pointer is never cleared alone.

Edges are counted on the clock of the reset, and the first edge at which a reset is low is the first rising edge that samples it low.
An output that is low from an edge is low in the cycle that begins at that edge, and the n-th cycle after a reset rises is the cycle that begins at the n-th edge at which it is high.
No transfer takes place at an edge at which the respective reset is low (``rst_core_n`` for the fabric and link ports, ``rst_ks_n`` for the keystream port), whatever valid, ready and credit show at that edge.
The fabric's request and response ends must therefore be reset by ``rst_core_n`` together with the block, as the link partner is.
They count no beat at such an edge, the request end starts again with the first beat of a new request, and the response end forgets every read that has not been answered in full.

.. list-table:: Handshake outputs in reset
   :header-rows: 1

   * - reset
     - outputs
     - low from
     - can rise from
   * - ``rst_core_n``
     - ``fab_req_ready``, ``link_rx_credit``
     - the first edge at which ``rst_core_n`` is low
     - the second cycle after ``rst_core_n`` rises
   * - ``rst_core_n``
     - ``fab_rsp_valid``, ``link_tx_valid``
     - the first edge at which ``rst_core_n`` is low
     - the second cycle after ``rst_core_n`` rises, once there is a beat or flit to send
   * - ``rst_ks_n``
     - ``ks_ready``
     - the first edge at which ``rst_ks_n`` is low
     - the first cycle after ``rst_ks_n`` rises. After a FIFO clear, ``ks_ready`` is high by the 14th cycle after ``rst_ks_n`` rises if both resets were low together for the joint minimum, and by the 17th otherwise, whichever reset rises last

``rst_core_n`` is registered once at the port, and the block's internal core reset acts from the second edge at which the pin is low and ends one cycle after the pin rises.
The four core handshake outputs are reset by the pin as well, so they are low one edge ahead of the internal reset and leave reset with it.
The data outputs (``fab_rsp_header``, ``fab_rsp_data``, ``link_tx_flit``) are not reset and have meaning only while their valid is high.
A transfer offered in the first cycle after the reset ends waits for ready and is then accepted as usual.
The first read or write can only be sent once tags have pads and the partner has granted credits.

Both resets must be asserted together at power-up for at least the joint minimum, because the FIFO pointers are cleared only by the handshake.

Scan
----

In shift mode ``scan_en`` is 1, both clocks run at 10 ns and every clock gate is held open.
There are 32 chains: chains 0 to 27 hold up to 578 ``clk_core`` flops each, and chains 28 to 31 hold 607 ``clk_ks`` flops each.
No chain mixes the two clocks, and no chain ends on the first stage of a synchronizer.
The SRAM macros are not in the chains, and neither is the register that holds the stale flag low in A0 (``u_rsp.u_stale_guard.stale_stand_in``), which stepping A1 takes over for the response order, nor the spare flops that stepping A1 uses.
In functional mode ``scan_en`` must be 0.
