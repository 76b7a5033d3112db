Protocol models
===============

The tracker's ordering and replay rules are checked with two Murphi models before its RTL is written. ``model/segments.m`` follows one session's byte stream message by message, with segments that arrive in order, out of order, duplicated and retransmitted. ``model/pipeline.m`` follows the session pipeline edge by edge, from the lookup read at A2 to the write-back at A(3+n), with the session, range and straddle tables, their forwarding and the AHB session writes. Both are run by ``make model`` (or ``make -C model``), which needs the Debian package ``rumur``. Each model is translated by rumur, compiled with ``cc -O2 -mcx16`` and run with 4 threads and a 300 s time-out under ``build/model/``. A run passes only if the checker ends with its ``No error found`` line.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
   * - ``segments.m``
     - 176,493
     - 9,560,646
     - 44 s
   * - ``pipeline.m``
     - 7,060,825
     - 31,153,762
     - 89 s

The times are from the 15-core build machine with 4 threads. We also took each rule below out of a copy of its model once, and the failures that followed are the counterexamples listed at the end.

Message model
-------------

The model abstracts bytes into units. A header is two units, so a segment end can cut it, a marker is one unit, and a PDU carries 0 to 2 units of data. The stream is 10 units long with markers at units 3 and 7, and the start state picks every combination of data lengths for the first four PDUs (81 streams). A segment is any piece of 1 to 3 units, delivered at any time, so in-order, out-of-order, duplicate and retransmitted segments are all the same rule. Each segment also picks whether it is long enough for the marker count of release 1.1 (specification, section Marker count). A counted jump keeps ``lattice`` over any number of markers, and an uncounted one clears it over two or more, as release 1.0 did, so the model covers both releases. Another session's cut can evict the session's open header whenever it holds a slot. The session has two ranges (``OOO_RANGES`` of 2).

The tracker state follows the interface specification, section The iSCSI stream: ``expected``, ``remaining`` in iSCSI units, ``sync``, ``open`` with the header units taken, ``lattice`` and the range table. Fields that have no meaning in the current state (``remaining`` while a header is open or out of sync, a free range) are undefined, so they do not split states.

The model checks that:

* a header is found only where the stream has one, and ``remaining`` always points at the next header while the session is in sync and no header is open,
* no header gets two verdicts, found or lost,
* once the stream has been taken to its end, every header that lies wholly in it has a verdict or was passed while the session was out of sync,
* a range always lies ahead of ``expected``, and two ranges never overlap or touch, so a range never outlives the position that passes it,
* an open header implies sync, and sync implies ``lattice``,
* from every state the stream can still be taken to its end (a liveness property, with retransmission of every byte not yet taken in order).

It leaves out markers cut by a segment end, digest and framing errors, session writes, segments out of the window, sequence wrap, header lengths other than one size, and ``OOO_RANGES`` of 1 and 3. A marker is one unit, so the marker that a stretch cuts at one end is not covered.

Pipeline model
--------------

The model has three sessions and two straddle slots, the smallest size at which a cut can evict. Segments have 1 to 3 beats. A segment starts on any edge allowed by ``seg_ready``: two edges after a one-beat segment and n edges after an n-beat one. Up to three segments are in flight. Every segment reads and writes back its session entry and its ranges. Its content decides whether it ends inside a new header and how many beats (1 or 2) that header still needs. The AHB side can request a session write for any session, at least 4 cycles after the previous one lands, because the four words of an entry cross one at a time.

The tables are modelled as follows:

.. list-table::
   :header-rows: 1

   * - table
     - model
   * - session store
     - open bit and a ranges-cleared bit per session, written on port B at A(3+n) or by a session write, read on port A at A2. A read of the word that port B writes on the same edge gives undefined data
   * - range macro
     - one port. A lookup read takes the edge, a waiting write drains next, and a write-back writes directly when the port is free and otherwise waits in the holding register, which has one entry in the model and two in the RTL
   * - straddle directory
     - valid, owner and bytes still needed per slot, in flops. It is looked up in the cycle before A2 and changed at write-backs and session writes. A cut takes a free slot, or evicts the oldest open header when both are open
   * - straddle store
     - one word per slot on a one-port macro with the same holding register as the range macro. Only a segment that can complete the header reads it at A2

Data is abstracted to freshness. Every stored copy is fresh until a later write to its entry lands, and the model checks that:

* the session entry and ranges that a segment uses at A3 are fresh, and still fresh at its write-back unless the write-back is cancelled,
* a header is completed only from fresh fields, from a slot that still names the session, and only if it was not evicted,
* a lost verdict is given only for a header that was cut and evicted (or whose slot a session write freed), and never twice,
* a cut is made only after the session's earlier header has had its verdict,
* no slot is held by two sessions, and no owned slot holds an evicted header,
* neither holding register is written while full, write-backs leave in order, and a session write waits fewer than 4 edges for its port-B cycle.

A rule is always enabled (an edge with no new segment), so the only possible deadlock is a session write that never lands, and the bound above covers it.

It leaves out the contents of the entries, the verdict queue and its back-pressure on ``seg_ready``, the connection lookup and LUN masks, straddle word merging by bit mask, AHB writes of the range table, core reset, and segments of more than 3 beats. Longer segments only move the write-back later, after the next segment's A3 it cannot reach.

Rules decided in the models
---------------------------

These rules were needed to make the models pass, and the interface specification has taken them over.

* A full range table widens the range nearest the new segment over the gap between them, with no verdict at that point. The session stays in sync and the normal jump rule later gives at most one lost verdict, in stream order. The first draft of the interface specification freed all ranges and gave a lost verdict at ``seg_seq`` instead (see counterexample 1). Note that wider ranges hold two markers more often, which clears ``lattice``.
* A jump loses a header that is open at the jump, also over a stretch that holds no iSCSI bytes (part of one marker), as the header assembler does. The first version kept such a header open, which the RTL never did.
* A lost-header verdict stands for the open header, or else for the header that ``remaining`` points at, so one loss of sync gives one lost verdict.
* A write-back to a one-port macro (ranges and straddle word) writes the macro on its own edge when no lookup read takes that edge. Only then does it wait in the holding register, and it drains on the next edge, which has no read. Sending every write-back through the holding register overruns it (counterexample 3).
* A session write clears the session's ranges through a flag and does not write the range macro. The design keeps the flag per session in flops beside the way compare, not beside the range macros. The tracker ignores the ranges while the flag is set and clears it with its next range write-back. Writing the macro as well overruns the holding register (counterexample 4), and waiting for a free range port starves the session write (counterexample 5).
* A segment takes forwarded state from every write of its session that lands on its A2 or A3 edge, and from the holding registers at A2. No write of an older segment of the same session lands after A3, which the model confirms for 1 to 3 beats.
* The result that the tracker forwards to the next segment of the same session carries the open bit, the slot, the bytes still needed and the fields. A forwarded session write clears the slot the segment looked up.
* An eviction notice that reaches a segment on or before the edge at which its completing beat enters the tracker turns the header into a lost one. A later notice is ignored, because the header has already been found.
* A segment that continues a header and receives an eviction notice gives the lost verdict at its write-back and writes neither the directory nor the slot word.

Two points remain open. A range-table write from AHB also needs a cycle on the range macro, and under a stream of one-beat segments that macro is busy on every edge (reads on one edge, holding-register drains on the next). Such a write needs a one-cycle drop of ``seg_ready`` or a second holding entry. The widened-range rule also depends on the TCP offload block passing out-of-order data that it has acknowledged. If that data can be acknowledged selectively, the specification's rule can stall a session for good, because the bytes of the dropped segment never come again in order.

Second-review cases
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - stale straddle directory between back-to-back segments of one session
     - handled by forwarding the open header in the tracker's result. Without it the model fails (counterexample 6)
   * - straddle write buffer overflow with sessions in phase
     - one slot word per header, so a segment makes at most one slot read and one slot write. With direct writes the one-entry holding register never overruns
   * - a segment that received the session write keeps its write-back
     - modelled as stated. Only segments past A3 are cancelled, and without the cancel the model fails (counterexample 7). The model has no check that fails if a forwarded segment is cancelled too, because its lost update does not make any copy stale
   * - jumping a range must count its markers
     - handled by taking range bytes less marker bytes from ``remaining``. Counting all bytes fails (counterexample 2)
   * - session write frees the slot, a cancelled write-back allocates and writes nothing
     - modelled as stated and checked by the ownership checks above
   * - registers that drive SRAM pins reset synchronously
     - not modelled, because it has no ordering content

Counterexamples for the testbench
---------------------------------

Each case is given with the edges at which first beats are transferred, counted from the first segment's A0. Every session has sync and no open header at the start unless stated. The expected verdicts follow the rules above.

1. Full range table, with the specification's rule. One session with markers: header H0 at sequence 1000 (48-byte header, 8 data bytes), a marker at 1056, H1 at 1064 (48-byte header, 8 data bytes), H2 at 1120. Segments: [1000, 1056) in order, then [1070, 1080), [1100, 1110) and [1130, 1140) out of order, then [1056, 1200) in order. With the specification's rule the third out-of-order segment gives a lost verdict at 1130 and the session leaves sync. The marker at 1056 then brings it back, and H1 and H2 get pass verdicts after the lost one, which stood for no header and broke stream order. With the widened-range rule we expect pass verdicts for H0, H1 and H2 and no lost verdict, because the last segment carries every byte of the widened range.
2. Jump over a marker. Header H0 at 1000 with 48 data bytes, ``next_marker`` 1072 and a large interval, so H1 is at 1104. Segments: [1060, 1100) out of order, [1000, 1060) in order, [1100, 1200) in order. Expected: pass for H0 and pass for H1 at 1104, with no lost verdict.
3. Holding register with every write-back queued. Session A: one-beat segment at edge 0, two-beat segment at edge 2 that ends inside a header needing two more beats, one-beat segment at edge 4 that continues the header but does not complete it. Any one-beat segment at edge 6. The write-backs land at edges 7 and 8 and the lookup read of the last segment is at 8. Expected: the header is completed by A's next segment with its fields, and every later segment sees the ranges left before it.
4. Session write through the range macro. Session A: three-beat segment at edge 0. Session B: one-beat segment at edge 3, and a session write to B that lands at edge 5. Session A: one-beat segment at edge 5. Session B: one-beat segment at edge 7. The write lands on the lookup read of B's segment at edge 3. Expected: that segment proceeds from the written entry with no ranges and keeps its write-back, and A's segments keep their ranges.
5. Session write starved. A stream of one-beat segments every two cycles, over any sessions, and a session write. Expected: the write lands within 4 core cycles.
6. Open header between back-to-back segments. Session A: one-beat segment at edge 0 that ends inside a header, one-beat segment at edge 2 that completes it. Expected: a pass verdict with the header's fields and no lost verdict.
7. Session write between A3 and the write-back. Session A: two-beat segment at edge 0, one-beat segment at edge 2, session write to A landing at edge 4. Expected: the first segment's write-back (edge 5) is dropped, the second segment starts from the written entry and keeps its own write-back, and the entry ends as software wrote it updated by the second segment only.
8. Session write on the read edge. Session A: one-beat segment at edge 0 and a session write to A landing at edge 2. Expected: the segment starts from the written entry and keeps its write-back.
9. Eviction and a late clear. All 64 slots open with session A's header the oldest. Session C cuts a header in a one-beat segment at edge 4 (its write-back at 8 evicts A). Session A's next one-beat segment at edge 6, session C's next one-beat segment at edge 8 completing C's header. Expected: one lost verdict for A at its segment's ``seg_seq``, a pass verdict for C's header, and the slot still held by C until C completes.
10. Eviction in flight. As case 9, but A's segment at edge 6 would complete A's header in beat 0. Expected: one lost verdict for A and no pass verdict for that header.
