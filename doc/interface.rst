Congaree-ICE interface
======================

Congaree-ICE takes TCP segments of iSCSI connections from the TCP offload block, finds every iSCSI PDU header in the byte stream of each session, and sends one verdict per header to the buffer manager. Software sets up the connection, session and LUN mask tables over AHB-Lite and reads counters there. This document gives everything that is seen at the ports and registers, with enough detail to build a reference model and a testbench from it. The clocks, pipeline and floorplan are in the specification.

All multi-byte protocol fields are big-endian as carried in iSCSI, except the header digest, which is sent least significant byte first. Sequence numbers are 32-bit TCP sequence numbers and are compared modulo 2^32: a is before b when ``(b - a) mod 2^32`` lies in 1 to 2^31 - 1.

Ports
-----

Every port is synchronous to ``core_clk`` unless the table says otherwise. Inputs are sampled and outputs change on the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 120 MHz
   * - ``fabric_clk``
     - in
     - 1
     - AHB clock, 50 to 100 MHz, asynchronous to ``core_clk``
   * - ``test_clk``
     - in
     - 1
     - scan shift clock, 25 MHz, used only while ``test_mode`` is 1
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous assertion
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric domain reset, active low, asynchronous assertion (``fabric_clk`` domain)
   * - ``seg_valid``
     - in
     - 1
     - a beat of the segment stream is offered
   * - ``seg_ready``
     - out
     - 1
     - the block takes the beat on this edge; a registered output
   * - ``seg_data``
     - in
     - 64
     - payload, byte lane i in bits 8i+7 to 8i
   * - ``seg_last``
     - in
     - 1
     - last beat of the segment
   * - ``seg_src_ip``, ``seg_dst_ip``
     - in
     - 32 each
     - IPv4 addresses, read on the first beat only
   * - ``seg_src_port``, ``seg_dst_port``
     - in
     - 16 each
     - TCP ports, read on the first beat only
   * - ``seg_seq``
     - in
     - 32
     - TCP sequence number of payload byte 0, first beat only
   * - ``seg_len``
     - in
     - 16
     - payload bytes of the segment, first beat only
   * - ``vrd_valid``
     - out
     - 1
     - a verdict is offered
   * - ``vrd_ready``
     - in
     - 1
     - the buffer manager takes the verdict on this edge
   * - ``vrd_session``
     - out
     - 9
     - session index
   * - ``vrd_offset``
     - out
     - 32
     - TCP sequence number of the header's first byte (see Verdicts)
   * - ``vrd_opcode``
     - out
     - 6
     - opcode, byte 0 bits 5 to 0 of the header
   * - ``vrd_lun``
     - out
     - 16
     - header bytes 8 and 9
   * - ``vrd_itt``
     - out
     - 32
     - initiator task tag, header bytes 16 to 19
   * - ``vrd_length``
     - out
     - 24
     - DataSegmentLength, header bytes 5 to 7
   * - ``vrd_drop``
     - out
     - 1
     - 1 when the PDU is to be dropped
   * - ``vrd_reason``
     - out
     - 4
     - reason code, see Verdicts
   * - ``pt_in_data``, ``pt_in_check``
     - in
     - 128, 16
     - pass-through write bus from the west neighbour
   * - ``pt_in_valid``, ``pt_in_last``
     - in
     - 1 each
     - pass-through qualifiers
   * - ``pt_out_data``, ``pt_out_check``, ``pt_out_valid``, ``pt_out_last``
     - out
     - 128, 16, 1, 1
     - the same bus, one ``core_clk`` cycle later, to the east neighbour
   * - ``ahb_hsel``, ``ahb_haddr[19:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - AHB-Lite slave inputs, ``fabric_clk`` domain
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - AHB-Lite slave outputs, ``fabric_clk`` domain
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift: every flop on ``test_clk``, reset synchronizers bypassed, SRAMs disabled
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also forces every clock gate on
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chain ends; ``scan_out`` is 0 in the RTL and the chains are stitched in layout
   * - ``mbist_en``
     - in
     - 1
     - runs memory BIST while 1; a static mode pin
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1 each
     - BIST result, see Memory BIST

The top module has one parameter, ``OOO_RANGES`` (1 to 3, default 2), the number of out-of-order ranges per session.

Segment stream
--------------

A beat is transferred on a rising edge of ``core_clk`` where ``seg_valid`` and ``seg_ready`` are both 1. The first beat of a segment carries its descriptor (``seg_src_ip`` to ``seg_len``), which is ignored on later beats. Payload byte k of the segment is in beat k / 8, byte lane k mod 8, so a segment of ``seg_len`` bytes has ``ceil(seg_len / 8)`` beats and ``seg_last`` on the last of them. Lanes past the payload in the last beat are ignored. ``seg_valid`` may fall between beats of a segment.

``seg_ready`` is 0 from the assertion of a core reset until the third rising ``core_clk`` edge after its release, while the enable bit in ``CONTROL`` is 0, while ``mbist_en`` is 1, for exactly one cycle after the transfer of a one-beat segment, and while the verdict queue lacks room. A segment's first beat is never taken in the cycle right after a one-beat segment's beat.

Queue room. The block keeps a place in the 13-verdict queue (see Verdicts) for every verdict that the beats already taken can still give. Because ``seg_ready`` is registered, it also keeps two places for a beat in the next cycle. At every edge it adds up

* the verdicts formed before that edge and not transferred at or before it,
* a reserve for each beat transferred at that edge or at one of the five edges before it, and for a segment's first beat that has ``seg_last`` or detects a framing error also at the sixth. The reserve is none for the beats after a framing segment's detection beat, two for any other beat that has ``seg_last`` or detects a framing error (the detection beat itself among them), and one for the rest,
* two for the next beat,

and ``seg_ready`` is 1 in the next cycle only while the sum is at most 13. Under a ``vrd_ready`` stall the block therefore takes one-beat segments of one verdict each until 12 verdicts wait, and not a 13th, because a one-beat segment can give two.

A verdict counts as formed on the fifth edge after the transfer of the beat that causes it: the beat in which its header ends or is lost, a framing segment's detection beat for its segment-end verdicts, and otherwise the segment's last beat. A one-beat segment's lost-header verdict at a jump is formed on the sixth.

With ``vrd_ready`` held at 1 and no verdict waiting, a stream of two-beat segments adds up to at most 11, so a stream of segments of two beats or more is taken at one beat per cycle. Verdicts wait only after a cycle that forms two of them, and only one kind of segment of two beats or more gives more verdicts than it has beats. It is a two-beat segment whose first beat completes its session's open header and whose second beat has a framing error and reaches an out-of-order range that holds the next header's start. It gives three verdicts (the completed header, the lost header and the framing error), and each such segment in a stream leaves one more verdict waiting. Six of them in a row are taken at one beat per cycle. From the sixth on, ``seg_ready`` is 0 in the cycle after the last beat of each, so a longer run of them is taken at two beats in three cycles, and ``seg_ready`` stays 1 again once the waiting verdicts have drained. No verdict is lost at any rate.

Framing. A segment whose ``seg_len`` is 0, or whose ``seg_last`` comes on another beat than beat ``ceil(seg_len / 8) - 1``, has a framing error. It is found at the detection beat: the beat with ``seg_last`` when that comes early, or beat ``ceil(seg_len / 8) - 1`` when ``seg_last`` is missing there (``seg_len`` of 0 is found on the first beat). The bytes of beats before the detection beat are processed as usual. The detection beat and all later beats up to and including ``seg_last`` are taken from the port and discarded. The segment is then handled as a segment of the bytes of its earlier beats (up to ``seg_len``), so it can still be a duplicate, in order or out of order. It gets one verdict with reason framing, after any verdicts of its earlier beats, and its session (when the lookup hit) leaves sync. A framing segment that hits a connection and keeps no bytes is otherwise ignored and counted in ``CNT_IGNORED``. A header open at the detection beat gets no verdict of its own.

Connection lookup
-----------------

The 4-tuple of the first beat selects a bucket of the connection table:

.. code-block:: text

   h      = src_ip ^ dst_ip ^ {src_port, dst_port}          (32 bits)
   bucket = h[8:0] ^ h[17:9] ^ h[26:18] ^ {4'b0, h[31:27]}  (9 bits)

Each bucket has two ways. A way hits when its valid bit is 1 and all four tuple fields are equal. When both ways hit, way 0 is taken. A segment that hits neither way gets exactly one verdict: reason no connection, ``vrd_session`` 0, ``vrd_offset`` equal to ``seg_seq``, all other fields 0. Framing takes precedence over no connection: a segment that has both gets only the framing verdict, with ``vrd_session`` 0.

Connection entry, 128 bits (table words 0 to 3 hold bits 31:0 to 127:96):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``src_ip``
   * - 63:32
     - ``dst_ip``
   * - 79:64
     - ``src_port``
   * - 95:80
     - ``dst_port``
   * - 104:96
     - ``session`` index
   * - 112:105
     - ``initiator`` index (row of the LUN mask table)
   * - 113
     - ``header_digest``: headers end in a 4-byte CRC32C digest
   * - 114
     - ``data_digest``: data segments of nonzero length end in a 4-byte digest
   * - 115
     - ``markers``: fixed-interval markers are present in the stream
   * - 126:116
     - 0
   * - 127
     - ``valid``

Session state
-------------

Each of the 512 sessions has a 128-bit state entry, written by software to start a stream and updated by the block after every segment.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``expected``: sequence number of the next in-order byte
   * - 63:32
     - ``remaining``: iSCSI bytes from ``expected`` to the next header (bits 56:32; bits 63:57 are 0) while ``open`` is 0. While ``open`` is 1, the CRC32C register of the open header before the final XOR, over every header byte taken so far, digest bytes included
   * - 95:64
     - ``next_marker``: sequence number of the first byte of the next marker (the marker that contains ``expected``, if any)
   * - 111:96
     - ``interval``: marker interval in 4-byte words, 16 to 65535. A session with ``markers`` set and a smaller interval has no defined result
   * - 122:112
     - ``header_bytes``: bytes of the open header taken so far (0 when ``open`` is 0)
   * - 123
     - reserved, written 0
   * - 124
     - ``sync``: the position of the next header is known
   * - 125
     - ``open``: a header has started and not ended
   * - 126
     - ``lattice``: ``next_marker`` is valid
   * - 127
     - reserved, written 0

To start a session, software writes ``expected`` as the sequence number of the first byte of the first PDU, ``remaining`` 0, ``sync`` 1, ``open`` 0, ``header_bytes`` 0 and, for a stream with markers, ``interval``, ``next_marker`` and ``lattice`` 1. A session write also clears the session's out-of-order ranges and frees its straddle slot (see Races). The ranges are cleared by a flag per session beside the range macros, so the write never waits for them.

While ``sync`` is 0, ``remaining`` and ``header_bytes`` hold the tracker's marker search (a partly read marker and its flags) and read back with no defined value. No header is open while ``sync`` is 0. A session written with ``sync`` 0 and ``open`` 1 has ``open`` cleared by its next segment, and a marker that restores sync finds the next header from its own value alone. A session written with ``sync`` 1 and ``open`` 1 has its header lost like an evicted one (see Headers across segments).

The iSCSI stream
----------------

The tracker follows each session's TCP byte stream from ``expected``. The bytes that are not marker bytes form the iSCSI stream, which is a sequence of PDUs. A PDU is its header followed by its data:

.. code-block:: text

   header length = 48 + 4 * TotalAHSLength (byte 4) + (header_digest ? 4 : 0)
   data length   = pad4(DataSegmentLength) + (data_digest and DataSegmentLength > 0 ? 4 : 0)

The header digest is the CRC32C (Castagnoli polynomial 0x1EDC6F41, reflected, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) of the 48-byte basic header segment and the additional header segments, sent least significant byte first. For example, 32 zero bytes give 0x8A9136AA, sent as AA 36 91 8A. Data is not inspected, and the data digest is only skipped.

Markers. With ``markers`` set, an 8-byte marker starts every ``4 * interval + 8`` bytes of the TCP stream, at ``next_marker`` and every such period after it. A marker can fall anywhere, also inside a header, and can be cut by a segment end. Its bytes are removed from the iSCSI stream. A marker holds the same 32-bit big-endian value twice: the number of iSCSI bytes from the end of the marker to the start of the next header. Markers are read only by a session out of sync.

In-order processing. When a segment covers ``expected``, its bytes from ``expected`` on are processed in order. While ``sync`` is 1 and ``remaining`` is 0 a header starts at the next iSCSI byte. Once the header has ended, the tracker sets ``remaining`` to the PDU's data length and decrements it by every later iSCSI byte. Headers are found and reported in stream order.

Loss of sync. A session leaves sync on a header digest error, on a framing error and on a lost header. A lost-header verdict is given only by a session in sync, so a session already out of sync gives none and loses nothing more. Out of sync, nothing is parsed, but ``expected``, ``next_marker`` and the ranges follow the stream as usual. With ``markers`` and ``lattice`` set, the first marker whose two copies are equal sets ``remaining`` to its value and ``sync`` to 1. A marker is read only when all eight of its bytes are taken in order, in one segment or across in-order segments. A marker that a jump cuts is not read, and the search goes on at the next one. A marker that the session was taking when it lost sync may be read or not; which is free. Without markers, only a session write restores sync.

Segments against the stream
---------------------------

Each segment of a session with a connection is one of the following, decided by its sequence range ``[seq, seq + len)`` against ``expected``. No verdict is given for duplicates or for segments out of the window.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - action
   * - duplicate
     - ``seq + len`` is at or before ``expected``: ignored, counted in ``CNT_IGNORED``
   * - in order
     - ``seq`` at or before ``expected`` and ``seq + len`` after it: bytes from ``expected`` on are processed, then ranges are consumed as below
   * - out of order
     - ``seq`` after ``expected`` and ``seq + len - expected`` at most 2^20: recorded in the range table, not parsed
   * - out of window
     - ``seq + len - expected`` over 2^20: ignored, counted in ``CNT_IGNORED``

Out-of-order ranges. Each session has ``OOO_RANGES`` ranges ``[start, end)``. An out-of-order segment that overlaps or touches a range is merged into it, and two ranges that it joins become one. Otherwise it takes a free range. When none is free, the range nearest to the segment is widened over the gap between them, as if the gap had been received out of order too. The nearest range is the one with the fewest sequence numbers between it and the segment, and the one with the lower start on a tie. A widened range that now touches another is merged with it. The gap's bytes are then jumped over in order like any other range bytes, and a retransmission of them later is a duplicate. No verdict is given when the range is widened, so every lost header is reported in stream order at the jump.

When in-order processing of a segment leaves ``expected`` at or after the start of a range, the range is consumed. If the range ends after the new ``expected``, the tracker jumps: ``expected`` becomes the range's end, and the iSCSI bytes between the two (range bytes less marker bytes) are taken from ``remaining``. If the next header starts inside that stretch, or a header is open at the jump, the header could not be inspected: one lost-header verdict is given with ``vrd_offset`` equal to the sequence number where the stretch begins, and the session leaves sync. A range that ends at or before the new ``expected`` is freed with no jump. Ranges are consumed in order of their start, so a segment can consume more than one. A range never outlives the stream position that passes it.

Marker count at a jump. With ``markers`` and ``lattice`` set, a jump made by an in-order segment without a framing error whose last beat is transferred seven or more edges after its first (every segment of 57 bytes or more) counts the marker bytes of the stretch exactly, however many markers it holds. The stretch runs from the new ``expected`` to the range's end, at most 2^20 bytes, and a marker cut at either end counts with its bytes inside the stretch. After the jump ``next_marker`` is the marker that contains the range's end, or else the first one after it, and ``lattice`` stays 1. Lost-header verdicts follow the rule above with the counted stretch.

The count takes a fixed time from the segment's first beat. A segment whose last beat comes earlier, or one with a framing error, counts exactly only a stretch that holds at most one marker, as release 1.0 did. Its jump over a stretch with two or more markers clears ``lattice``, gives one lost-header verdict as above when the session is in sync, and leaves sync, and the session stays out of sync until software writes it. A retransmitted full-size segment (1,460 bytes) always gets the exact count.

The count assumes the marker lattice that the session holds, so software writes ``next_marker`` as the marker that contains ``expected`` or the first one after it, never more than one period away.

Verdicts
--------

A verdict is transferred on a rising edge where ``vrd_valid`` and ``vrd_ready`` are both 1. While ``vrd_valid`` is 1 and ``vrd_ready`` is 0 the outputs hold. Verdicts of one session leave in stream order, and verdicts of all sessions leave in the order of the beats that caused them.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - code
     - reason
     - given when
   * - 0
     - pass
     - a header was found and passed every check (``vrd_drop`` 0)
   * - 1
     - digest error
     - ``header_digest`` is set and the digest does not match; the session leaves sync
   * - 2
     - LUN masked
     - the LUN is well formed and its bit in the initiator's mask row is 0
   * - 3
     - LUN format
     - the LUN field has further levels or is 64 or above
   * - 4
     - no connection
     - the segment hit no way (one verdict per segment)
   * - 5
     - lost header
     - a header that the tracker knows of could not be inspected
   * - 6
     - framing
     - the segment's beats disagree with its length (one verdict per segment)
   * - 7
     - opcode
     - the opcode is not one that an initiator sends

Every reason but pass has ``vrd_drop`` 1. For a found header the checks are made in this order and the first that fails gives the reason: digest, opcode, LUN format, LUN masked. ``vrd_opcode``, ``vrd_lun``, ``vrd_itt`` and ``vrd_length`` carry the header's fields for reasons 0, 1, 2, 3 and 7, and are 0 for reasons 4, 5 and 6.

Opcodes that an initiator sends: 0x00 (NOP-Out), 0x01 (SCSI Command), 0x02 (Task Management), 0x03 (Login), 0x04 (Text), 0x05 (Data-Out), 0x06 (Logout) and 0x10 (SNACK). The vendor-specific 0x1c to 0x1e are not among them (reason 7). Bit 6 of byte 0 (immediate) is not part of the opcode.

LUN checks apply to opcodes 0x01, 0x02 and 0x05. Header bytes 8 to 15 hold the LUN. Bits 7:6 of byte 8 give the addressing method: with 00 the LUN is byte 9 and bits 5:0 of byte 8 must be 0, with 01 the LUN is bits 5:0 of byte 8 and byte 9. Any other method, a nonzero byte in 10 to 15, a nonzero bus field under method 00, or a LUN of 64 or above is a LUN format error. A well-formed LUN n is masked when bit n of the initiator's 64-bit mask row is 0.

``vrd_offset`` is the sequence number of the header's first byte for reasons 0 to 3 and 7. For no connection and framing it is ``seg_seq``. For a lost header it is the sequence number given in the rule that caused it.

Latency. A verdict for a header that ends in beat j of a segment is offered at most 6 cycles after the edge that transferred beat j, with ``vrd_ready`` at 1 and an empty queue. Framing, no-connection and lost-header verdicts at a jump follow the segment's last beat with the same bound. A one-beat segment's lost-header verdict at a jump is offered at most 7 cycles after its beat. The verdict queue holds 13 verdicts (a holding register and 12 entries) and is bypassed when empty, so a verdict is offered on the port in the cycle it is formed.

Headers across segments
-----------------------

A header that a segment end cuts is completed by the next in-order segment of its session and reported then, with the fields that it had in the stream. The block keeps up to 64 open headers at a time. When a 65th is cut, the header that was opened earliest among the 64 is evicted: its session's next segment that reaches it gives one lost-header verdict, with ``vrd_offset`` equal to that segment's ``seg_seq``, and leaves sync. Sessions may interleave freely, and a session's segments may follow each other back to back.

Races
-----

Requests that meet on one resource resolve as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - back-to-back segments of one session
     - each segment sees the state left by the one before, including its open header, whatever the spacing
   * - connection table write and a lookup of the same bucket
     - the lookup sees the whole old entry or the whole new entry, never a mix; which one depends on the edge at which the write lands and is free
   * - session write and a segment of that session in flight
     - the session write is ordered at the edge where it lands. A segment of that session whose first beat was transferred four or fewer core edges before that edge, or later, receives the written state (with the ranges cleared), proceeds from it and keeps its own update. An earlier segment whose write-back had not landed has no effect on the session's state, ranges or straddle slot; its verdicts are still given
   * - session write and the session's open header
     - the straddle slot is freed, so the old header is never resumed
   * - out-of-order range write-back and the next segment's range read
     - the next segment sees the ranges left by the segment before, whatever the spacing
   * - straddle eviction and a segment of the evicted session in flight
     - the segment reports the evicted header lost, once; the new owner's header is not affected
   * - LUN mask write and a segment
     - the segment sees the old or the new entry; which one is free
   * - counter read and a counted event on the same edge
     - the read returns the value before or after the event; which one is free
   * - ``CONTROL`` clear and a counted event on the same edge
     - the event is counted before or after the clear; which one is free
   * - connection write that changes ``header_digest`` or ``data_digest`` while a header of its session is open
     - that header's length, digest check and data length each follow the old or the new flags; which is free

AHB-Lite slave
--------------

The slave takes 32-bit transfers (``ahb_hsize`` 2) with ``ahb_haddr`` word-aligned. Every access crosses into the core domain, so ``ahb_hreadyout`` is 0 for a few cycles per access (at most 16 ``fabric_clk`` cycles while no session write is waiting, see below). An access is answered with the two-cycle ERROR response when its size is not 32 bits, its address is not word-aligned or lies in no region below, it writes a read-only location, or the core domain is in reset. An ERROR write changes nothing, apart from a write that a core reset cuts (see Resets). IDLE and BUSY transfers get a zero-wait OKAY. Every transfer is decoded from its own address, so SEQ and NONSEQ are served alike and ``ahb_htrans[0]`` is not used.

Register and table map (byte addresses):

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - address
     - name
     - access
     - contents
   * - 0x00000
     - ``ID``
     - RO
     - 0xC1CE0001
   * - 0x00004
     - ``CONTROL``
     - RW
     - bit 0 ``enable`` (reset 0): segments are taken only while 1. A write of it reaches ``seg_ready`` between its address phase and the second ``core_clk`` edge after its response. Bit 1 ``clear`` (write 1): clears every counter, reads 0
   * - 0x00008
     - ``STATUS``
     - RO
     - bit 0 ``mbist_done``, bit 1 ``mbist_fail``, bits 13:8 verdict queue level, bits 22:16 open straddle slots
   * - 0x0000C
     - ``MBIST_FAIL``
     - RO
     - bits 11:0, one fail bit per macro in the order conn_w0_lo, conn_w0_hi, conn_w1_lo, conn_w1_hi, sess_0, sess_1, sess_2, sess_3, ooo_0, ooo_1, strad, lun
   * - 0x00100
     - ``CNT_SEGMENTS``
     - RO
     - segments taken
   * - 0x00104
     - ``CNT_BEATS``
     - RO
     - beats taken
   * - 0x00108
     - ``CNT_IGNORED``
     - RO
     - duplicate and out-of-window segments
   * - 0x0010C
     - ``CNT_OOO``
     - RO
     - out-of-order segments recorded
   * - 0x00120 + 4r
     - ``CNT_REASON[r]``
     - RO
     - verdicts transferred with reason r, r from 0 to 7
   * - 0x10000 + 0x2000 w + 0x10 b + 4k
     - connection table
     - RW
     - way w (0, 1), bucket b (0 to 511), word k (0 to 3)
   * - 0x20000 + 0x10 s + 4k
     - session table
     - RW
     - session s (0 to 511), word k (0 to 3)
   * - 0x40000 + 0x8 i + 4k
     - LUN mask table
     - RW
     - initiator i (0 to 255), word 0 mask bits 31:0 (LUN 0 to 31), word 1 bits 63:32

The out-of-order ranges are not mapped: the range macros have no free cycle under a stream of one-beat segments, so software could not be given a bounded wait. A session write clears them. Counters are 32 bits and wrap. They count in the core domain and are reset by the core reset.

Wide entries. A write to any word of a table entry but its last goes to a 96-bit staging register, at the position of that word, whatever the entry. A write to the last word (word 3, or word 1 in the LUN mask table) writes the whole entry at once from the staging register and the last word, so the table never holds half an entry. Software writes an entry's words in ascending order. Neither reset clears the staging register. A read returns the word from the table as it is at the read; a read of several words is not atomic against the block's own updates.

Session writes wait for the next cycle in which the session table's write port is free, which comes within 4 core cycles. The write is forwarded to segments in flight as in Races.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released through two-flop synchronizers in their own domains. Each must be held low for at least 100 ns, which covers the synchronizers, the pipeline and the handshake between the domains in both clocks. They can be asserted alone or together, at any time. The connection table takes its address from the segment pins without a register, so the west neighbour must change ``seg_valid`` and the 4-tuple only just after ``core_clk`` edges, also while ``core_rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - core
     - clears the pipeline, verdict queue, pass-through valid, counters, ``CONTROL``, the straddle directory and MBIST. ``seg_ready``, ``vrd_valid`` and ``pt_out_valid`` are 0 from the assertion until the third rising ``core_clk`` edge after the release. The AHB slave sees the core reset through a synchronizer: an access whose address phase lies between the assertion and the release is answered with ERROR (except that an access the core had already taken before the assertion may end with OKAY), and one within 8 ``fabric_clk`` cycles after the release is answered with ERROR or served. Later accesses are served as usual. SRAM contents are kept: the registers that drive SRAM pins are cleared on a clock edge, not at the assertion itself, so a reset never cuts an SRAM access. A write the slave had sent into the core before the reset is either done in full or not at all, whatever its response. A header left open in a session entry when the reset clears the straddle directory is lost like an evicted one (see Headers across segments)
   * - fabric
     - clears the AHB slave. While in reset and for two ``fabric_clk`` cycles after, ``ahb_hreadyout`` is 1, ``ahb_hresp`` OKAY and ``ahb_hrdata`` 0, and transfers are ignored. An access the core had already taken is finished there and its response dropped. The core domain runs on undisturbed
   * - both
     - both of the above

Pass-through
------------

``pt_out_valid`` is ``pt_in_valid`` one ``core_clk`` cycle later, and is 0 from the assertion of a core reset until the third rising edge after its release. ``pt_out_data``, ``pt_out_check`` and ``pt_out_last`` take the input values on every edge where ``pt_in_valid`` is 1 and hold them otherwise.

Memory BIST
-----------

While ``mbist_en`` is 1 the block runs a March test on all twelve macros through their BIST ports at ``core_clk``, with solid and checkerboard backgrounds and a bit-mask pass. ``mbist_done`` rises when the test has ended and ``mbist_fail`` is then 1 if any macro failed. Both stay until ``mbist_en`` falls, which returns them to 0 and leaves the SRAM contents undefined, so software writes the tables again after a test. The per-macro fail bits stay readable in ``MBIST_FAIL`` until the next test or core reset. The test takes under 40,000 cycles. Table accesses over AHB while ``mbist_en`` is 1 have no defined result.

Scan
----

With ``test_mode`` at 1, every flop is clocked by ``test_clk`` through a clock mux for its domain, the reset synchronizers are bypassed, and the SRAMs are disabled. With ``scan_en`` at 1 the chains shift from ``scan_in[i]`` to ``scan_out[i]``, 15 chains in the core domain (0 to 14) and one in the fabric domain (15).
