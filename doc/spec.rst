Congaree-ICE specification
==========================

Congaree-ICE is the iSCSI PDU classification engine of the four-port 1GbE storage-array front end. It sits between the TCP offload block on its west side and the buffer manager on its east side. For up to 512 sessions it follows the TCP byte stream, finds every iSCSI PDU header in it, and gives the buffer manager one verdict per header with where the header starts, what it carries, and whether to pass or drop the PDU. It takes one 64-bit beat per cycle at 120 MHz (7.7 Gb/s) and starts a new segment lookup every two cycles. Software fills the connection, session and LUN mask tables over a 32-bit AHB-Lite slave on the fabric clock. The block also carries the buffer manager's 146-bit write bus from west to east through one register stage.

The block is hardened in IHP SG13G2 as one flat level, ``congaree_ice``, with about 83,000 standard cells after synthesis and 12 SRAM macros. Everything that is seen at the ports and registers is defined in the interface specification, and this document does not repeat it. Here we describe how the block is built and why.

Clocks and modes
----------------

============== ============ ======================= ==========================================
clock          period       setup uncertainty (3%)  drives
============== ============ ======================= ==========================================
``core_clk``   8.333 ns     0.25 ns                 pipeline, tables, counters and MBIST
``fabric_clk`` 10.0 ns      0.30 ns                 AHB-Lite slave, asynchronous to core
``test_clk``   40.0 ns      1.2 ns                  every flop in scan shift, through a clock mux per domain
============== ============ ======================= ==========================================

Hold uncertainty is 50 ps for every clock, and timing uses the kit's corners with 5% OCV. Setup is closed at slow (1.08 V, 125 C). Hold is closed at both slow and fast (1.32 V) in every mode, because the SRAM input hold binds at slow (see Timing budgets). Power is estimated at typical.

Sign-off times three modes. Each is fixed by case analysis on the three test pins, and ``scan_shift`` also holds both resets at 1, since the tester keeps them released while it shifts.

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - mode
     - what runs
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
   * - ``func``
     - core and fabric clocks
     - 0
     - 0
     - 0
   * - ``scan_shift``
     - ``test_clk`` on every flop, clock gates forced on, SRAMs disabled
     - 1
     - 1
     - 0
   * - ``mbist``
     - core clock at 120 MHz, all macros on their BIST ports
     - 0
     - 0
     - 1

The only paths between the core and fabric domains are the AHB request and acknowledge handshake, with its held address and data, and the copy of the core reset that the slave uses. The request, the acknowledge and the reset copy each enter the other domain through a two-flop synchronizer, and the held fields are sampled only after the request (or, for read data, the acknowledge) has been synchronized. A field may be loaded on the same edge that raises that level, and never while the slave is in reset, so a fabric reset cannot change a write that the core is still taking. A synchronizer reads 0 for two edges after its own domain's reset whatever the far side is doing, so the slave launches no request until its copies of the acknowledge and the core reset have each sampled twice, and the crossing waits for two samples of the request before it leaves its wait for the request to fall. Every path between the domains is bounded to one core period, so the field has settled well before the far side takes it, which is at least two of the far side's clock periods later.

Resets
------

The reset rules, including the 100 ns minimum length, are in the interface specification, section Resets. In outline, ``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released through a two-flop synchronizer in their own domain, which ``test_mode`` bypasses. Most flops clear at the assertion. Registers that drive SRAM pins clear on the next core edge instead (see Hazards and forwarding).

The 100 ns minimum is 12 core cycles, and 10 fabric cycles at 100 MHz or 5 at the slowest fabric clock of 50 MHz. It must cover the longest chain of events that has to finish before the reset is released, so that no stale request or acknowledge is seen afterwards.

.. list-table::
   :header-rows: 1
   :widths: 62 20 18

   * - chain before release
     - cycles
     - time
   * - Core pipeline. Flops clear at assertion and the SRAM pin registers on the next core edge.
     - 1 core
     - 8.3 ns
   * - Core reset alone. The slave sees the synchronized core reset after two fabric edges and drops its request on the third, so the core synchronizer finds the request low at release.
     - 3 fabric
     - 30.0 ns
   * - Fabric reset alone, with a session write just taken by the core. The core waits for port B (at most 4 cycles), writes (1), raises the acknowledge (1) and lowers it once the synchronized request is low (1).
     - 7 core
     - 58.3 ns
   * - The low acknowledge is set up at the fabric synchronizer before release.
     - 1 fabric
     - 10.0 ns

The longest chain is the last two rows together, 68.3 ns, so 100 ns leaves about 30 ns. At 50 MHz the two fabric rows take 60 ns and 20 ns, the longest chain is 78.3 ns, and about 20 ns are left. The release synchronizers add two more cycles in each domain after the pin rises, which only adds margin.

Pipeline
--------

The pipeline takes one beat per cycle and never stalls after the input register. Back-pressure is applied only at the registered ``seg_ready``. The verdict queue (a holding register and 12 entries, bypassed when empty) absorbs a stalled ``vrd_ready``, and ``seg_ready`` falls when the queue has fewer free places than the pipeline can still fill (see Verdict queue). Edges are counted from the edge that transfers a segment's first beat, A0. A segment has n beats, and we write m for max(n, 2), because a one-beat segment ends a cycle late (see Segment end).

Stage timing
~~~~~~~~~~~~

The table gives what is registered at each edge. A stage works on its beat in the cycle after the edge that registers it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - registered
   * - A0
     - beat 0 and its descriptor in the input register, and the bucket address, hashed from the pins, in the four connection SRAMs
   * - A1
     - connection read data, in registers next to the macros
   * - A2
     - way compare done. The session index is at the session, OOO and straddle SRAMs, the initiator index at the LUN SRAM, and the straddle slot is found in the directory
   * - A3
     - session state, OOO ranges, LUN mask row and the straddle slot word, each next to its macro, and the slot's directory fields. Beat 0 reaches the tracker stage, after the input register and three delay stages
   * - A3+k
     - beat k at the position stage (sequence, markers, ranges), one beat per cycle
   * - A4+k
     - beat k at the header assembler (alignment, CRC32C, fields, checks)
   * - A5+j
     - verdict of a header that completes in beat j, in the tracking core's verdict buffer and offered on the port
   * - A6+j
     - that verdict transferred, with ``vrd_ready`` high
   * - A(m+3)
     - the position stage has ended the segment. Its range write-back is in the range write queue, which writes the macros on the next edge that no lookup read takes
   * - A(m+4)
     - the header assembler has ended the segment (the write-back edge). The segment-end verdicts are in the verdict buffer, the session write-back is in the session store's queue stage, and the straddle slot change is picked
   * - A(m+5)
     - the session write in the port B registers. The straddle directory takes the slot change, and the slot word enters its write queue
   * - A(m+6)
     - the session write lands on port B. The slot word is written on this edge or, behind a lookup read, on the next

For example, in a two-beat segment whose header ends in beat 1, beat 1 is transferred at A1, its verdict is formed at A6 and transferred at A7, and the session is written back at A8.

Latency. A verdict leaves six cycles after the beat that completes its header, which is the bound with nothing spare. The key hash is computed from the input pins, before any register, so the connection table captures its address at A0 itself. If the 4-tuple were registered first, every later step would move one edge and a verdict would leave at A(7+j), over the bound.

The plan had one tracker stage and five cycles. Beat 0 and its session state arrive together at A3, so the parse was split into a position stage and an assembler stage to fit the cycle, which cost one edge. Each of the two stages handles one beat per cycle.

A header that resumes from a straddle slot and completes in beat 0 also leaves at A6, because its slot word is read at A2 with the session state.

A segment end gives its verdicts at A(m+4). For n of 2 or more that is the edge of the last beat's own verdict. A one-beat segment with a framing error or without a connection ends at A5 instead, together with its beat.

Position stage
~~~~~~~~~~~~~~

The position stage makes the sequence checks, removes markers and finds the range jumps. It fits its cycle by keeping the late signals away from wide arithmetic, in the following ways.

Two sources. A first beat is measured against both sources of its session state, the stage's own result for the segment before and the stores. The choice between the two results is made only at the registers.

Carry. The choice is the carry, which is 1 when the segment follows its own session with no table write since. It is registered a cycle ahead, from the session on its way into the lookup register and from a table write that lands with it, so its 250 or so selects wait for no session compare. Four kept copies share the load, and an assertion checks the carry against its definition.

Taken and near. Whether the first beat is taken at all, and whether a marker lies near it, come from the upper bits of ``expected`` and of the next marker without a carry chain.

Signs. Whether the first beat reaches the marker, whether the segment starts at or before ``expected`` and whether it starts inside the window take the sign of each difference from its borrow alone, and test its upper bits without a carry chain as well.

Packing. The bytes kept in a beat always form one run of lanes, because a marker covers the beat either from its start or up to its end. The packing is therefore a shift.

Ranges at the first beat. At the first beat each range is set against the segment start. The stage also forms the sum of the distances of a range after the start and a range before it, which decides the nearer of the two when the table is full.

Late sums. The stored state and ranges reach the stage late, over the wires from the stores. Their sums with the segment start (the range ends, the window and the gap sum) are therefore made as one carry-save row and a parallel-prefix carry rather than a ripple. The gap sum's constant part, minus twice the start less 8, is registered beside the start, and an assertion checks it.

Moving values. The range ends, the window and the gap sum move down by 8 with every beat. At the segment end the merge, the widening of the nearest range and the jump then compare registers only with the last beat's byte count, and only in the few low bits that the count can reach.

One-beat end. A one-beat segment ends a cycle after its beat, in the gap that ``seg_ready`` leaves behind it, with its byte count held in a register. The compares that decide the jump are made with both counts, the beat's and the held one, and picked after.

Next marker. The next marker after the end is formed both for a jump that passes a marker and for one that does not, and the jump picks between them last.

Header assembler
~~~~~~~~~~~~~~~~

The assembler aligns bytes, takes the 64-bit CRC32C step, extracts fields and forms the verdicts. Its cycle is set by a header that ends in a beat and the next one that starts behind it. The position stage therefore registers two other forms of each beat's byte count beside the packed bytes, the gap and the fill flags.

Gap. The gap below the window is 8 less the count. The assembler shifts the beat by the gap so that the beat ends at lane 7, and every CRC window works on that aligned beat, the running one and the three from which a new header can start. An inverted copy of the gap, which synthesis keeps apart, serves the picks below.

Window sums. A window that starts at lane f picks its sum, with the start value's constant for its length already folded in, by the gap plus f. A new header starts below the beat's count, so the gap plus f is at most 8, which an assertion checks. For example, a beat of 5 bytes has a gap of 3, and a header that starts in its lane 4 picks its sum at 7.

Fill flags. For each n from 1 to 8 a flag says whether the beat holds at least n bytes. Whether the open header ends in the beat, whether a new one fits and whether another starts behind the end are read from the flags at the low bits of the other operand, with no subtract of the count before them.

Marker value. After a regain the marker's value can only fit in the beat when its upper 21 bits are zero. The position stage registers that flag beside the value, so no wide compare stands in front of the fields, and an assertion checks the flag against the value.

Offsets. A header's offset adds the start lane to the beat's sequence number in the low three bits. The carry picks the upper part or the upper part plus one, which the position stage registers beside the sequence number, and an assertion checks that pair. A resumed header's offset takes its distance off in the low eleven bits in the same way.

Header need. A new header needs 48 bytes (52 with a header digest) and four for each unit of its TotalAHSLength, less the bytes it has in the beat. For a start in lane 0 to 3 that is 40 plus the gap (and the digest), plus the TotalAHSLength byte and the lane side by side in one word, so each lane's need is one add of registers. For example, a header with a TotalAHSLength of 1 and no digest that starts in lane 2 of a full beat needs 40 + 0 + (4 x 1 + 2) = 46 more bytes.

Data length. The data length is formed on the edge after the one that takes header byte 7, from the registered DataSegmentLength. A header ends at least 40 bytes after its byte 7, which is five beats or more, so the length is never read before it is formed, and an assertion checks this.

Remaining counts. A remaining count less the beat's bytes takes its upper part by the borrow of the low four bits. At a jump a count less the stretch and less the bytes taken is one three-operand subtract, which synthesis builds as a carry-save row and one adder.

Segment end
~~~~~~~~~~~

The assembler applies the range jump, forms the segment-end verdicts and writes the session back. Its late decisions are kept off the wide selects in the following ways.

Count after a jump. After a jump the remaining count is picked without waiting for the lost-header decision, because a lost header leaves the session out of sync, where the count is never read. An assertion checks that the session stays out of sync for as long as such a count stands.

Digest. The digest check forms each lane's share of the residue from the data alone, so the header's end lane only clears whole shares near the compare.

Jump loss. Whether a jump loses the header compares the length or the remaining count with the stretch plus the bytes the beat takes. The compare is made from its own borrow, a carry-free test of bits 24 to 4 and a four-bit difference, so the beat's count and end lane meet it only at the end.

Header opened in the beat. A header that opens in the beat is lost at the jump whatever the count. The compare is therefore picked without waiting for the window start, and an assertion checks that the pick agrees whenever no header is open at the end.

Slot register. The slot register takes the directory's pick at every write-back that can save, because one that closes the header clears the slot's valid bit. Its enable waits for neither the digest nor the jump. An assertion checks that a write-back that takes the pick without saving leaves the valid bit low, since the slot value it then holds is never read.

Parse fields. The digest check comes last and changes only the parse fields of the write-back. The session store picks those fields (the open header's CRC and byte count, the remaining count, or the marker search) from registered pieces in its queue stage, on the way to the port B registers, so the check never reaches a wide mux.

Marker count
~~~~~~~~~~~~

Release 1.1 counts the markers of a jump's stretch by a division in the position stage, which runs beside the segment's beats. We count from a lattice point B one period before the next marker, so both operands are positive. For the range end R and the segment's declared end E = ``seg_seq`` + ``seg_len``, with P = 4 x interval + 8:

.. code-block:: text

   B             = next_marker - P          (next_marker after beat 0)
   q_R, r_R      = (R - B) div P, (R - B) mod P
   q_E, r_E      = (E - B) div P, (E - B) mod P
   marker bytes  = 8 (q_R - q_E) + min(r_R, 8) - min(r_E, 8)
   stretch       = (R - E) - marker bytes   (iSCSI bytes, as in release 1.0)
   next marker   = R - r_R                  when r_R < 8
                   R - r_R + P              otherwise

Out-of-order data lies within 2^20 bytes of ``expected``, and the next marker lies less than 8 bytes before ``expected`` and at most one period after it, so R - B is below 2^20 + P + 8 and fits in 21 bits. E - B is below 65,535 + P + 8. At the smallest period of 72 the quotient q_R is at most 14,564, so 14 bits hold it. Every difference is taken modulo 2^32 first, which gives the same result across the sequence wrap. The lattice phase of R does not depend on which lattice point serves as B, so a next marker that moved by whole periods during the segment changes nothing.

Because P is 4 x (interval + 2), the two low bits of each dividend are set aside and the stage divides by interval + 2, at most 17 bits. R - B is divided at four quotient bits a cycle (radix 16), and E - B at three (radix 8, 12 bits, since q_E is at most 911). Each cycle compares the partial remainder with the fifteen, or seven, multiples of the divisor at once and takes the largest that fits. The odd multiples are formed from the interval and registered at every edge, because the interval changes only with a first beat, which restarts the count. The operands come from the registers that the first beat loads (the range ends and the next marker against the segment start), so R - B and E - B are 21-bit sums. Sign-off holds the synthesized netlist to 93,000 cells, buffers and ties aside, and the count takes it from 83,973 to 90,658, which is why the smaller division is radix 8.

Timing. Beat k is at the position stage in the cycle after A3+k, and the state registers hold the segment's own state (its ranges, the next marker after beat 0, the interval) from A4 on. The count therefore works as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - registered
   * - A2, A3
     - ``seg_len`` beside the sequence number
   * - A4
     - ``seg_len`` less 8 (the declared end against ``seg_seq`` + 8) with the segment's first-beat registers
   * - A5
     - the range whose start is at or before E and whose end is after it, if a live one does, R - B and E - B, R - E, and the divisor's multiples
   * - A6 to A9
     - one quotient digit of each division per edge
   * - A10
     - the stretch, the next marker, and the count's valid flag

The segment end reads the count only as registers, in its last beat's cycle. A segment whose last beat reaches the position stage at A3+7 or later, that is one whose last beat is transferred seven or more edges after its first, gets the count. Every segment of 8 or more beats (57 bytes or more) does, and a shorter one does when ``seg_valid`` gaps spread its beats. The end then takes the count's stretch and next marker in place of the one-marker forms, and keeps ``lattice``. The count applies when the segment is a hit, in order with its declared end after ``expected``, has ``markers`` and ``lattice`` at its first beat, has no framing error, and a live range holds its declared end. A count whose next marker lies 2^19 or more from the segment's second beat, whose E - B is 2^19 or more or has (E - B)/2^14 not below interval + 2, whose R - E is 3 x 2^19 or more, or whose interval is below 16, which only a session written outside the interface's rules can give, is not used, and the end keeps release 1.0's forms. Such a segment always jumps over exactly that range, since no range starts at or before ``expected``. In every other case the end uses release 1.0's forms, which are exact for a stretch with at most one marker and otherwise clear ``lattice`` with one lost-header verdict.

One cycle for the operands, four digits and one cycle for the result is the shortest chain at 120 MHz that keeps each step to one wide compare and one pick. The operands cannot be formed at A3, since the stored state and ranges reach the stage late over the wires from the stores, and the result sums (a three-operand add and a 32-bit add after the last digit) do not fit behind the digit's pick.

Nothing waits for the count. No beat is held at ``seg_ready``, because the jump is first known from the A3 registers and the beats behind it are already in the pipeline, and no verdict waits, because a segment that reads the count has it by its own end. Throughput stays one beat a cycle and every verdict keeps its latency bound.

Forwarding. The count's next marker and ``lattice`` enter the position stage's end state, the same registers that feed the session write-back and the carry to the next segment of the session. A next segment of the same session that follows directly takes them through the carry like any other end state, and one that reads the stores later gets them from the write-back and its forwarding. The count adds no bypass to the session pipeline, so the pipeline model is unchanged.

A new segment's first beat restarts the count, so a count always belongs to the segment in the position stage, and no segment reads a count that another started. A session write that the segment receives (one that lands at its A2, A3 or A4, see AHB session writes) is in the position stage's registers by A4, so the count's operands come from the written state. Its range clear leaves no live range, so that segment makes no jump and the count is not read. A session write that lands at A5 or later cancels the segment's write-back, as it does for every segment in flight, and breaks the carry, so the count's result is dropped with the rest of the segment's state. A core reset clears the count's valid flag with the rest of the position stage. A fabric reset alone does not reach the count.

Verdict queue
~~~~~~~~~~~~~

The header assembler forms at most two verdicts in a cycle. A beat gives one for a header that ends or is lost in it, and the segment end adds a lost header at a range jump, a framing or no-connection verdict, or both. A beat that detects a framing error carries no bytes, so no cycle forms three.

Order. The tracking core registers both verdicts in its verdict buffer, which fills its first place first, and the queue takes them on the next edge. The first is offered on the port in that cycle when nothing older waits. A verdict that the buffer manager does not take goes to the holding register and any later one to the 12 entries, so verdicts leave in the order they were formed.

Two verdicts a cycle. The buffer used to be three entries deep and fed the queue one verdict per cycle. That cannot keep up with two-beat segments of three verdicts, where the first beat completes the session's open header and the second is a framing error that reaches an out-of-order range holding the next header's start. The port takes only one verdict per cycle, so no queue takes a stream of them at one beat per cycle, and two of them back to back overflowed the buffer (review row B9). Now the extra verdicts wait in the queue like those of a stalled ``vrd_ready``, and the room count below holds ``seg_ready`` low for as long as they need. The interface specification gives what a sender sees.

Entry writes. Each queue entry takes its word from the first or the second verdict by the write pointer alone, so ``vrd_ready`` reaches the entry clock gates but no entry data. When the second verdict is queued without the first, because the first left on the port or went to the holding register, the queue is empty. We then write it one entry on and move the read pointer past the unused entry.

Room. ``seg_ready`` is registered, so the count must also cover a beat in the next cycle. At each edge the queue adds up the terms below, and ``seg_ready`` is 1 in the next cycle only while the sum is at most 13.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - term
     - counts
   * - verdicts waiting
     - every verdict formed and not transferred (verdict buffer, holding register and entries)
   * - beats in flight
     - a reserve for every beat from its transfer up to the edge that forms its verdicts, that is, for each beat transferred on this edge or on one of the five edges before it, and on the sixth for a segment's first beat that has ``seg_last`` or detects a framing error. The reserve is none for the beats after a framing segment's detection beat, two for any other beat that has ``seg_last`` or detects a framing error (the detection beat itself among them), and one for the rest
   * - next beat
     - two

The beat delay line counts the reserves of the beats in flight. The compares against the registered part are made ahead, and only the weight of the beat on the pins and this edge's drain select among them.

Depth. With ``vrd_ready`` high, a stream of two-beat segments holds a reserve for six beats, 9 verdicts for three segment ends and three other beats. Two more for the next beat make 11, the least that takes the stream at one beat per cycle. The holding register and 12 entries give 13, which leaves two places for verdicts that wait behind another formed in the same cycle. The plan's 8 entries cut the rate of two-beat segments once the verdict stage moved a cycle later.

Long stall. Under a long stall the queue fills until its verdicts and the two places for the next beat reach 13. It therefore takes 12 one-beat segments of one verdict each and not a 13th (review row B7). A 13th could be taken only if the block knew that the next segment gives one verdict, and a one-beat segment can give two.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - ingress and key hash
     - input register, hash of the 4-tuple to a 9-bit bucket, beat delay line, ``seg_ready``
   * - connection lookup
     - two ways per bucket of 128-bit entries, way compare, session and initiator index
   * - session store
     - 128-bit session state, read on port A and written on port B, with forwarding
   * - PDU boundary tracker
     - expected sequence, next-PDU offset, fixed-interval markers, out-of-order ranges and sync state. It is the control-heavy unit
   * - header assembler
     - marker removal, byte alignment, BHS field extraction, CRC32C header digest at 64 bits per cycle, straddle save and resume
   * - LUN masking
     - first-level LUN decode and the 64-bit mask row of the initiator
   * - verdict queue
     - holding register and 12-entry queue with bypass, taking up to two verdicts a cycle, reason codes and the room count for ``seg_ready``
   * - pass-through
     - the 146-bit register stage on scan flops. ``pt_out_valid`` is clocked every cycle and reset low, and the other 145 bits sit behind a clock gate enabled by ``pt_in_valid``
   * - AHB slave and crossing
     - fabric-domain slave, four-phase request and acknowledge into the core domain with held address and data, staging register for wide entries
   * - registers and counters
     - control, status, per-reason counters, MBIST result per macro
   * - MBIST
     - March controller on the macros' BIST ports, with comparators at each macro's read register

Memories
--------

Every macro sits behind a wrapper with its ``*_DLY`` pins tied to 1 and its BIST clock pins on the same net as the functional clock. Read data is registered within a few rows of the pins.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 14 28

   * - function
     - macro
     - count
     - words x bits
     - contents
   * - connection table
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 512 x 64
     - one macro per way and half. Word b holds bits 63:0 (low macro) or 127:64 (high macro) of the entry of bucket b
   * - session state
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4
     - 512 x 32
     - macro k holds bits 32k+31 to 32k of the 128-bit entry of each session
   * - out-of-order ranges
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``OOO_RANGES`` (2)
     - 512 x 64
     - one range per macro. Word s holds ``start`` in bits 31:0 and ``end`` in bits 63:32 for session s
   * - straddling headers
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1
     - 64 of 512 x 64
     - word i holds the fields of straddle slot i (below)
   * - LUN masks
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - 256 x 64
     - word i is the mask row of initiator i, bit n for LUN n

Straddle slots
~~~~~~~~~~~~~~

A header that a segment end cuts parks in one of 64 slots. The running CRC and the count of header bytes taken stay in the session entry, in place of the next-PDU offset, which is implied while a header is open. The fields go into one 64-bit word of the straddle macro, and the rest of the slot is held in directory flops.

============================= ====== ==========================================================
field                         bits   held in
============================= ====== ==========================================================
initiator task tag            32     slot word, bits 31:0
DataSegmentLength             24     slot word, bits 55:32
opcode                        6      slot word, bits 61:56
LUN tail flag                 1      slot word, bit 62, set by a nonzero byte in header bytes 10 to 15
spare                         1      slot word, bit 63, written 0
valid                         1      directory flop
owner session                 9      directory flops
LUN (header bytes 8 and 9)    16     directory flops
TotalAHSLength                8      directory flops
distance to the header start  11     directory flops, for ``vrd_offset`` of a resumed header
age rank                      6      directory flops, for eviction of the earliest opened
============================= ====== ==========================================================

The fields of a slot take 98 bits and the word holds 64, so the LUN, TotalAHSLength and distance stay in flops. A second word per slot would need a second access per segment, which the macro does not have (review row S2).

Access. Every lookup reads the word of the slot it finds, at A2. Every save writes the whole word through a two-entry write queue that drains on edges without a lookup read. A segment therefore makes at most one slot read and one slot write.

Owner match. Owners are matched against both ways' session fields during the way compare, so the slot is known at A2.

Allocation. A cut takes any free slot, in practice the lowest (see Directory timing), and evicts the header opened earliest only when all 64 are open.

The slot side of a segment runs on these edges, with m = max(n, 2) as in Stage timing.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - slot and directory
   * - A2
     - the slot word is read, and the owner match gives the slot. A slot that the pending change gives the session is taken from the change
   * - A3
     - the slot's directory fields and the newest queued word for the slot are registered beside the read word
   * - A4
     - an eviction of the loaded slot, picked on this edge, is flagged to the header assembler with the load
   * - A(m+4)
     - the write-back edge. The segment end picks its slot, and the change is held in the pending change register
   * - A(m+5)
     - the directory flops, the ranks and the write queue take the pending change
   * - A(m+6)
     - the slot word is written, or on the next edge behind a lookup read

Directory timing
^^^^^^^^^^^^^^^^

Pick. A segment end picks its slot on its write-back edge. The pick takes the slot that the tracker still holds for the segment, else the first free slot, else the slot of rank 0. It reads only the directory flops and the segment's slot and session, so it runs beside the header assembler's last beat, and only the register enables wait for the save itself.

First free slot. The first free slot is found from a prefix tree over the owned bits rather than a chain through the 64 slots. An assertion checks that it is the lowest free one.

Pending change. The flops, the ranks and the write queue take the change one edge later, from the pending change register. The lookup, the read side and the next pick each look at the pending change as well, so to them the change lands on the write-back edge.

Save spacing. The header assembler ends a segment on edge A(m + 4), and the next segment starts at least m edges after it. Only a one-beat segment with a framing error or without a connection ends an edge earlier, and neither saves. Saves are therefore at least two edges apart, so no change is pending when a save is picked, which an assertion checks.

Age
^^^

Rank. Each open slot has a rank, the number of open slots whose header was opened earlier. A cut into a full directory evicts the slot of rank 0.

Leaving. A slot leaves its rank when it is freed, cleared, evicted, or given a header that the saving segment opened, and every younger rank drops by one.

Renewal. A slot given a new header takes the highest rank. So a segment that completes its session's open header and cuts the next one moves its slot to the youngest rank, and eviction follows the time each header was opened (review row B8).

Clear. The cleared slot's rank is only known on the clear's own edge, so the ranks drop for a clear one edge later. A directory with that drop still pending has a free slot, so no eviction reads a rank before it drops.

Registered rank. The rank of the pending change's slot is registered with the change, and the drops it causes compare every rank with that register instead of picking the rank through the 64 slot flags. Only a slot that the segment already holds can leave with younger slots behind it, because an evicted slot has rank 0. The registered rank is therefore read from the segment's slot register, a register itself, with the drops landing on the same edge applied. An assertion checks it against the slot flags whenever a slot leaves.

For example, with slots 5, 9 and 12 open at ranks 0, 1 and 2, a segment that completes the header of slot 9 and opens a new one there gives slot 9 rank 2, and slot 12 drops to rank 1. Slot 5 keeps rank 0 and is still the first to be evicted.

Read side
^^^^^^^^^

Fields. In the cycle after A2 the slot found at A2, or the one that the pending change gives the session, selects the slot's fields from the directory. They are registered at A3 with the newest queued word for the slot.

First tracker cycle. In the tracker's first cycle only a change picked at A3 is left, and it can only take the slot away, by an eviction or a free.

Late eviction. An eviction picked at A4 is flagged to the header assembler with the load.

Hazards and forwarding
----------------------

The rules seen at the ports are in the interface specification, section Races. This section lists what the pipeline does to meet them. The table gives each hazard and its remedy, and the paragraphs after it give the rules in detail.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - hazard
     - case
     - remedy
   * - session state
     - writes of earlier segments and of software land on or after a segment's read edge A2, and the two-port macro returns undefined data for a word read and written on the same edge
     - the session store forwards the newest write that lands on or after the read's address edge, and the next segment of the same session takes the state from the tracker
   * - open header between back-to-back segments
     - the next segment of a session looks up the straddle directory at A2, before the segment ahead has updated it
     - the tracker forwards the open header of the segment it has just finished
   * - out-of-order ranges
     - the single-port range macros are read by every lookup at A2, and write-backs come at any edge
     - write-backs wait in a two-entry queue that yields to the lookup read, and a lookup forwards from the queue
   * - AHB session write
     - software rewrites a session while segments of it are in flight
     - the write is ordered where it lands, forwarded like a write-back, and cancels the updates of segments that did not receive it
   * - eviction
     - a cut evicts an open header whose session has segments in flight
     - the eviction is forwarded by slot, and the segments report the header lost once
   * - SRAM pins at reset
     - an asynchronous clear changes an SRAM input inside its hold window and corrupts the word being written
     - every register that drives an SRAM pin is reset on a clock edge

Session state
~~~~~~~~~~~~~

Writes in flight. A segment reads its session at A2, and the segments before it write back at A(m+6) of their own timing. Several writes can therefore be in flight across the read edge, and one can land on it.

Forwarding. The next segment of the same session takes the state straight from the tracker, without waiting for the write-back. The session store compares the session index with every write that lands on or after the read's address edge, write-backs and AHB writes alike, and selects the newest.

Select timing. The select is registered one-hot beside the read data, in eight kept copies that each drive 16 bits, and the and-or pick sits after the read register, in the tracker's cycle. The match with the write on the read edge is registered for the sessions of both ways and picked on A2 by the registered way, so the way compare reaches no select. The tracker's copy of the select is registered in the same way, and an assertion checks every copy.

Lookup spacing. The select is formed on A2 and registered on A3, which needs lookups at least two edges apart. They are, because a first beat never follows a one-beat segment's beat directly, and an assertion checks it.

Range clear flag. The range store reads its clear flag for both ways and picks by the way compare last.

Open header between back-to-back segments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The next segment of the same session looks up the straddle directory at A2, before the segment ahead of it has updated the directory or written its slot word. The tracker therefore forwards the open header of the segment it has just finished (slot, bytes still needed, LUN and fields) to the next segment when the sessions match.

Any earlier segment of the session has written back by A2 of a segment that does not follow it, and the read side takes that change from the pending change. An assertion checks that no change of the session's own is picked at A3 for a segment that loads its slot.

Out-of-order ranges
~~~~~~~~~~~~~~~~~~~

Port. The OOO macros have one port each, and the lookup read at A2 always takes it.

Write queue. Every range write-back goes into a two-entry write queue, and the head of the queue writes both macros on each edge that no lookup read takes. Lookups are at least two edges apart, so the head waits at most one edge. The second entry was added for the case of review row B2, a segment of two or more beats followed directly by a one-beat segment, which overran a single holding register in the pipeline model. As built, a one-beat segment ends a cycle late, so range write-backs enter the queue at least two edges apart and the head has always drained when the next one arrives.

Forwarding. A lookup takes the newer queued entry of its session, else the older, else a head that was written on the edge after its read, else the read data. That choice is registered one-hot a cycle ahead from the queue's next state, so the write-back, which comes late from the tracker, reaches no select.

Straddle word. The straddle word goes through its own two-entry write queue, and a read takes the newest queued word for its slot.

AHB session writes
~~~~~~~~~~~~~~~~~~

Landing. A session write from software takes the next free port-B cycle, at most 4 core cycles away, and is ordered at the edge where it lands. It is forwarded like a write-back.

Cancel. The write cancels the write-back of every segment of that session that read the session before that edge and did not receive the write by forwarding, together with that segment's range writes, slot allocation and slot field writes. A segment that did receive the write keeps its own update.

Ranges. The write also clears the session's ranges without touching the macros. It drops the session's entries from the range write queue and sets the session's stale flag. A stale session reads its ranges as zero until its next range write-back reaches the macros, which clears the flag on the following edge. A session write on that edge keeps the flag set, since it is the newer. The flags have no reset: a core reset keeps them with the macros' contents, so a range that a session write cleared stays cleared, and at power-up they are as undefined as the macros until the session's first write. The 512 stale flags stay in band N beside the way compare (see Floorplan).

Slot. Finally the write frees the session's straddle slot, so an old header is never resumed.

For example, take a session write that lands on edge W. A segment of that session whose A4 lies before W and whose write-back has not landed gives its verdicts as usual, but its session, range and slot updates are dropped. A segment whose A2, A3 or A4 is W receives the write by forwarding, and one whose A2 comes after W reads it from the macros. Both keep their updates.

Eviction
~~~~~~~~

Forwarding. When a cut evicts an open header, the eviction is forwarded by slot to every segment of the evicted session already in flight. Such a segment reports that header lost once and does not resume from the slot.

Reach. A segment of the evicted session that started before the evicting one has written back already. One that started after it meets the eviction at its lookup, its read side or, at the latest, its load at A4.

Ownership. A session write cancels the write-back of its session's segments in flight. A slot that the tracker still holds at a write-back therefore names the segment's session, so a late write-back of the evicted session cannot free the new owner's slot. The pick takes the tracker's slot without reading the owner bits, and an assertion checks it against them. A session write clears only the slot that names its own session.

SRAM pins
~~~~~~~~~

Every register that drives an SRAM pin (address, data, mask, enables and the BIST pattern) is reset synchronously from the synchronized core reset. An asynchronous clear would change an SRAM input at an arbitrary time, possibly inside its hold window after an SRAM clock edge, and corrupt the word being written. No logic stands between an SRAM output and its register.

Timing budgets
--------------

SRAM read paths. The access time at slow is taken with the 5% OCV derate and set against the period less setup uncertainty, 8.333 - 0.25 = 8.083 ns.

============================= ============== ============= ================
macro                         access, slow   with 5% OCV   left of 8.083 ns
============================= ============== ============= ================
1P 512x64                     6.73 ns        7.07 ns       1.02 ns
2P 512x32                     6.86 ns        7.20 ns       0.88 ns
1P 256x64                     5.30 ns        5.57 ns       2.52 ns
============================= ============== ============= ================

The register's setup time, the route from the pins and the clock skew take a few tenths of a nanosecond more, so the two-port path keeps about 0.5 ns. This is why the read register sits within a few rows of the pins and no logic, forwarding mux included, stands before it. These figures come from the Liberty tables and an estimate of the route, and placed timing replaces them.

Clock schedule. The clock tree schedules the SRAM clock pins about 0.3 ns ahead of the registers around them. This adds 0.3 ns to each read path above and helps hold at the SRAM inputs at slow. It costs 0.3 ns of input setup, which most input paths can spare. The lookup paths below count it.

============================================ ================= ==========
SRAM input hold                              slow              fast
============================================ ================= ==========
hold time at the pin                         0.92 to 1.01 ns   0.38 ns
plus hold uncertainty                        0.97 to 1.06 ns   0.43 ns
less the early SRAM clock                    0.67 to 0.76 ns   0.13 ns
============================================ ================= ==========

The last row is the delay that the launching register and its route must provide. A register that drives ``B_ADDR`` directly gives about 0.45 ns at slow, so it is still about 0.3 ns short and gets delay cells, where it would be about 0.6 ns short without the early clock. Hold repair is needed on many register-to-SRAM paths, the BIST pattern nets of ``mbist`` included, and the cell estimate allows for it. Hold at the read registers loses 0.3 ns to the early clock, which the access time covers many times over.

Lookup paths. The paths from the connection read registers at A1, through the way compare, to the address pins of the session, OOO and straddle macros and to the straddle directory's owner match must each finish in one cycle. In the floorplan they cross from band N to rows C and D, over up to about 2.7 mm. A register stage on them would move A2 and every later edge by one, and the verdict already leaves on its 6-cycle bound, so these paths take no stage and are held to the budget below. The path figures are at slow and come from the placed database of the frozen RTL in the first plan's rows (run freeze_placement, ideal clocks). There the worst of them runs 3.6 mm to the session 2 address in 7.25 ns with OCV, and its slack of +1.31 ns includes the SRAM setup credit that the budget leaves out.

================================================================ ==========
item, slow                                                       ns
================================================================ ==========
period less setup uncertainty                                    8.083
early SRAM clock                                                 -0.300
SRAM address setup, taken as zero                                0
time for the path, with OCV                                      7.783
A1 register clock to output and its fan-out buffer               1.50
way compare, 7 levels to the way hit                             2.22
session index select, 4 levels                                   0.98
crossing and fan-out to the address pins, 2.7 mm at 0.6 ns/mm    1.62
path                                                             6.32
5% OCV                                                           0.32
path with OCV                                                    6.64
left                                                             1.15
================================================================ ==========

The kit's Liberty gives the SRAM address a negative setup time at slow across its whole slew table (-0.07 ns at worst, and -0.44 to -0.50 ns on the placed paths), and we take no credit for it. The crossing rate of 0.6 ns per mm is what the placed path spends between the way hit and the session 2 pin once its select gates are taken off, 2.20 ns over 3.58 mm with its repeaters and fan-out buffers. It is a placement estimate, so the 1.15 ns left must also cover the difference to the routed wires (see Placement repair). The owner match ends on the directory's slot registers rather than on a macro pin. Their setup of about 0.38 ns at slow replaces the clock lead and the SRAM setup and costs 0.08 ns more.

Crossings that have a cycle to spare are registered at both ends. They are the LUN row, the straddle read word, the range and session write-backs, MBIST and AHB. If one of them still fails at placement, it may get a register stage in the RTL, with the placement report as the reason.

Clock trees. The core clock enters at the top of the east corridor, and its trunk runs down that corridor to rows B and C. There it branches into one tree for band N and one for band S, so that no branch crosses a macro row, where the SRAMs block the upright layers and a route would detour to a corridor. The clock gates and the SRAMs hang on these trees through buffers of their own. A gate taps its band's tree early enough for its registers to arrive at the mean of the others. The verdict queue's gates need a tap about 1.1 ns ahead of that mean, because their entries spread over 500 um behind a gate of drive strength 1, so they are fed from the end of the trunk, with a buffer of delay where that is too early. The fabric tree has 96 registers behind its own mux. In ``scan_shift`` a buffer chain ahead of the fabric mux's test input brings the fabric registers to the core registers' mean ``test_clk`` arrival, and no other balancing buffers are used.

On run outline_pass the tree (2,776 clock buffers in the final database) put the core registers at a mean latency of 3.36 ns at slow and 1.62 ns at fast, with a spread of 0.45 ns at slow, and the fabric registers at 0.97 ns at slow. The test clock's chain ahead of the fabric mux has 20 buffers. These figures are from the clock tree stage on placement parasitics.

Port registers. The port budgets count from each clock's mean arrival at its registers, so sign-off holds every register on a port path within 0.5 ns of that mean at every corner. The tree keeps them within 0.15 ns at slow on the placement estimate, which leaves the rest for routing. A port register outside that band moves to a buffer of its own, on the tree net that brings it to the mean.

Placement repair. Placement and its repair take their wire resistance and capacitance from the routed extraction of each layer as the router uses it, not from the platform's averages, so that the worst paths agree between placement, global route and the routed database. On the platform's figures the frozen RTL read -0.88 ns after the hold stage and -4.09 ns at global route before repair (run freeze_route).

A gate of drive strength 1 whose net spans more than 200 um (half the perimeter of its pins' bounding box) costs up to a nanosecond at slow, so it is resized before timing repair, or gets a ``sg13g2_buf_4`` beside it where the library has only the one size. The timing repair's buffering strings small buffers along long nets, one for each pass, so every run of three or more of them is removed and a second pass repairs without new buffers. One more sizing pass follows legalization.

I/O budgets. The budgets outside the block are the interface's. What is left inside is the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 10 44

   * - interface
     - clock
     - outside
     - inside
     - path inside
   * - segment stream, in and out
     - ``core_clk``
     - 3.3 ns
     - 4.78 ns
     - hash from the pins into the connection SRAM addresses, less 0.3 ns for the early SRAM clock, and ``seg_ready`` from its register
   * - verdict stream, in and out
     - ``core_clk``
     - 4.2 ns
     - 3.88 ns
     - east output register to the pins, and ``vrd_ready`` into the queue
   * - pass-through, each half
     - ``core_clk``
     - 3.75 ns
     - 4.33 ns
     - buffered route between the edge and the register, about 1,600 um each in the plan
   * - AHB-Lite, in and out
     - ``fabric_clk``
     - 5.0 ns
     - 4.70 ns
     - slave decode and response registers
   * - test and BIST control
     - own clock
     - 25%
     - 75% less uncertainty
     - static in their modes

In ``scan_shift`` every port is timed against ``test_clk`` with a quarter of its period outside.

Floorplan
---------

The die is a 3:2 rectangle with its long side east-west. Its size was fixed at RTL freeze so that the macros and the routed logic cells fill 52% of the core, and it never grows. Logic cells here are the routed standard cells without fill, decap, antenna diodes and spares. The first plan sized the core from an estimate of 570,000 um2 of standard cells, which gave about 2,590 x 1,725 um. The frozen RTL synthesizes to 83,417 cells and 1,180,909 um2, and placement, the clock tree, hold repair and routing add about half as much again, so the outline is set from routed figures.

============================================================ ==========================
item                                                         size
============================================================ ==========================
7 x 1P 512x64 at 784.48 x 191.34 um                          1,050,717 um2
4 x 2P 512x32 at 685.49 x 219.77 um                          602,601 um2
1 x 1P 256x64 at 784.48 x 118.78 um                          93,181 um2
macros                                                       1,746,498 um2
routed logic cells (run second_pass)                         1,732,407 um2
core at 52%, (1,746,498 + 1,732,407) / 0.52                  6,690,202 um2
core at 3:2                                                  3,168 x 2,112 um
core on the site and row grid, 559 rows                      3,168.00 x 2,113.02 um
die, with margins of 24 um in x and 22.68 um in y            3,216.00 x 2,158.38 um
die area                                                     6,941,350 um2
============================================================ ==========================

The site is 0.48 um wide and a row 3.78 um high. The 3,168 um width is a whole number of sites, and 2,112 um rounds to 559 rows, or 2,113.02 um. The 24 um margin is 50 sites in x and rounds to six rows in y, so the core's corner stays on both grids. The die of 3,216.00 x 2,158.38 um lies within the locked limits of 3,216 x 2,160 um and 6,946,560 um2, and the macros and logic cells fill 51.97% of the core. The logic cell figure came from second_pass, which routed the RTL of 387b1ec at a synthesized area 3.5% below that of the frozen RTL. Routed in the frozen outline (run outline_pass), the frozen RTL has 1,753,614 um2 of logic cells, so the macros and logic cells fill 52.29% of the core, and the bands take the difference in density.

Macro rows
~~~~~~~~~~

The macros stand in four east-west rows, in R0 or MX and never rotated. Their pins are all on one long edge, so each row faces a logic band. Rows A and B face band N, which carries the lookup, and rows C and D face band S, which carries the tracking. Each macro faces the band of the unit that reads and writes it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - row, north to south
     - orientation
     - macros, west to east
   * - A, on the north edge
     - R0, pins south
     - conn way 0 low, conn way 0 high, LUN
   * - B
     - MX, pins north
     - conn way 1 low, conn way 1 high, open slot
   * - C, back to back with B, one row height (3.78 um) below it
     - R0, pins south
     - session 0, session 1, OOO 0
   * - D, on the south edge
     - MX, pins north
     - session 2, session 3, OOO 1, straddle

The first plan had the two OOO macros at the east end of rows A and B, facing band N, although the tracker in band S is their only user. Placement then pulled the tracker's segment-end registers next to the range store, about 2 mm from its first-beat logic (run freeze_placement), and the range write-back crossed the bands with deep logic in front of it. The reworked rows put every macro that band S uses in rows C and D, and the LUN macro, which the way compare addresses, in row A. The session slices stay stacked two by two as before, so slices 0 and 2 and slices 1 and 3 stand one above the other in front of the position stage (review row F1). Row D stands on the south edge, where only supply taps pass, so it can take four macros with gaps of about 40 um (review row F2).

Row D sets the minimum width. Its macros take 2 x 685.49 + 2 x 784.48 = 2,940 um, and with three gaps of 40 um and a 20 um halo at each core edge the row needs 3,100 um of the 3,168 um core. Rows A to C keep three slots as wide as a 512x64 macro, with a corridor of about 80 um between neighbouring slots.

The SRAM layouts draw NWell and their Metal4 supply columns up to the cell edge. Abutted, rows B and C would short VDD to VSS and break the NWell spacing rule (NW.b1, 1.8 um), so C stands one row height below B.

Bands
~~~~~

Band N lies between rows A and B, and band S between rows C and D. The macro rows take 191.34 + 191.34 + 3.78 + 219.77 + 219.77 = 826.0 um of the core height, which leaves 1,287 um for the two bands.

Band S holds most of the logic. Its height is set by the density it needs, not by its share of the area, so that rows C and D stay close. At the placement density of 0.62, the 80 to 85% of the 1.73 mm2 of logic cells that it holds need 2.24 to 2.37 mm2, or 706 to 750 um across the 3,168 um core. We take about 750 um, and on the row grid band S is 751.2 um high. Band N takes the rest, 534.4 um. Its floor is set by its west pins. At the 0.96 um minimum pin spacing the 244 pins need 234 um of the edge, or 274 um with the 20 um halos. The pin placer puts them on every third Metal3 track, 1.26 um apart, where they take 306 um (run outline_pass), so band N still clears them with room to spare. Heights in proportion to the area would push rows C and D apart and leave band N too low for its pins (review row F5).

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - band
     - height
     - logic
   * - N
     - 534.4 um
     - ingress, hash, way compare, LUN row read, pass-through, AHB slave, MBIST control, the range store's stale flags
   * - S
     - 751.2 um
     - delay line, tracker, range store, session store, straddle store, header assembler, LUN masking, verdict queue

In each band the data flows west to east. The heights are measured between the macro edges, and the 20 um halos lie inside them.

Two units reach across the bands, and in both only registers cross. The initiator from the way compare is registered at A2, and the LUN row is read at A3 into a register beside its macro, where it stays until the header assembler takes it, since no table access is granted in the read cycle. The 64-bit row then crosses to band S, where the header assembler keeps it with the segment, because the header's LUN is known only there. The range store's 512 per-session stale flags stay in band N beside the way compare. The lookup reads the flags of both ways' sessions and the way compare picks one, so only that one registered flag crosses to the range macros.

Choice of rows
~~~~~~~~~~~~~~

The rows are chosen on a placement of the frozen netlist in the frozen outline, against the first plan's rows on the same outline. The count of nets that cross between the bands cannot decide it alone, because after the rework the tracker's first-beat to segment-end paths lie wholly in band S (review row F4). The comparison therefore takes the placed worst slack and total negative slack of three path groups together with that count.

Both arrangements were placed from the frozen netlist in run row_comparison, and the reworked rows were kept.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure, slow, ``func``, placement parasitics
     - first plan's rows
     - reworked rows
   * - tracker first beat to segment end, WNS / TNS (ns)
     - -0.133 / -0.133
     - +0.034 / 0
   * - session read registers to the tracker stage, WNS / TNS (ns)
     - +0.051 / 0
     - +0.037 / 0
   * - A1 to A2 paths, WNS / TNS (ns)
     - +0.398 / 0
     - +0.481 / 0
   * - nets crossing between the bands
     - 1,487
     - 592
   * - band N / band S height (um) and placed density
     - 640 / 645, 0.354 / 0.441
     - 534 / 751, 0.399 / 0.374

Band S holds about 53% of the placed cell area, less than the 80 to 85% its height was sized for, so it is placed well below the placement density.

Corridors and pins
~~~~~~~~~~~~~~~~~~

The gaps between the macros of rows A, B and C line up as corridors from the north edge through band N into band S. They carry the north pins down to the bands and every signal between the bands, mainly the session index and the slot lookup going south and the registered words that cross in either direction. The open east slot of row B widens the eastern corridor through that row. Row D needs no corridor, because only supply taps pass the south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 18 60 12

   * - edge
     - band
     - pins
     - count
   * - west
     - N
     - ``seg_valid``, ``seg_ready``, the 4-tuple, ``pt_in_*``
     - 244
   * - west
     - S
     - ``seg_data``, ``seg_last``, ``seg_seq``, ``seg_len``
     - 113
   * - east
     - N
     - ``pt_out_*``
     - 146
   * - east
     - S
     - ``vrd_*``
     - 126
   * - north
     - west corridor
     - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``
     - 96
   * - north
     - east corridor
     - ``core_clk``, ``test_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
     - 40

The 4-tuple enters in band N because the hash is taken from the pins and feeds rows A and B. Data, sequence and length enter in band S, where the delay line and tracker are. The north edge is covered by row A, so its pins sit at the top of the two corridors. The 96 AHB, fabric clock and reset pins do not fit the 76 um between the corridor's pin insets on one layer at the 0.96 um minimum spacing, so 79 of them are on Metal2 and 17 on Metal4, and they take 75 um (run outline_pass).

Pass-through. The 146-bit bus crosses in band N. The SRAM rows block Metal1 to Metal4, and band N also carries the lookup. The plan put the register near the middle of the core, about 1,600 um from either edge, so that each half gets a route of about 1,600 um inside the 4.33 ns that its 3.75 ns budget leaves, about 1 ns at the 0.6 ns per mm of the lookup budget. On run outline_pass the placer put the register near the east edge instead (x from 2,484 to 3,168 um). The input half then carries about 3 mm of route, about 1.8 ns at that rate, which still fits, and neither half is among the run's failing paths.

Power grid
----------

Signals route on Metal2 to Metal5, and Metal1 carries the cells' own pins. The grid has four layers:

* Metal1 followpins on the standard-cell rows,
* TopMetal1 vertical stripes over the whole core, 10 um wide at a 60 um pitch,
* TopMetal2 horizontal straps, 10 um wide at a 60 um pitch,
* Metal5 horizontal stripes over each macro row, 4 um wide at a 20 um pitch, crossing the SRAMs' upright Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins.

The supply arrives at five taps per rail on TopMetal2, each 40 x 10 um, which are the block's only supply pins. They are spread evenly and alternate along each edge.

====== ============ ============
rail   north edge   south edge
====== ============ ============
VDD    3            2
VSS    2            3
====== ============ ============

Static IR drop must stay within 2% per rail at 1.25 times the peak workload. Drop is linear in current, so sign-off holds it to 2% / 1.25 = 1.6% at the workload itself, with the activity of the workload run.

Decap and spare cells
---------------------

Decap fills at least 70% of the row area left free by logic and spare cells, and it is inserted before detailed routing. In the frozen outline the core outside the macros is 6.694 - 1.746 = 4.95 mm2, the macro halos take about 0.3 mm2, and logic and spares take about 1.75 mm2. That leaves about 2.9 mm2 free, so at least about 2.0 mm2 of decap. On run outline_pass the rows hold 4.62 mm2, the cells other than decap 1.77 mm2, and 256,909 decap cells take 2.75 mm2, or 96.9% of the free row area.

Spare groups total 1% of the logic cell area, and no cell may be more than 150 um from one. They are for metal-only fixes after tapeout, and each holds a scan flop, four tied-off gates (NAND2, NOR2, inverter and buffer) and the two tie cells, about 125 um2 in all. The groups used to be fitted to the cells of the placement, before the clock tree and the repairs, and cells that those stages added fell outside their reach, up to 244 um from a group on second_pass. The groups therefore stand on a fixed lattice over the core rows, wherever the cells are.

The lattice is staggered. Its rows of sites are 202.5 um apart, the sites 233.8 um apart along a row, and each row is offset by half a pitch from the one below. No point is then farther than 233.8 / 1.732 = 135 um from a site, which keeps 15 um of the limit for legalization. A square lattice with the same reach needs a pitch of 190 um and about 204 sites on this core, against about 159. A site that falls on a macro or its halo moves to the nearest place with three free rows, a site that is the nearest one to no row point is dropped, and any row point left out of reach gets a group of its own. Groups are then added until they hold 1% of the logic cell area grown by 10%, since the tree and the repairs add about 6 to 8% after placement. Every row point on a 10 um grid and every cell is checked, after the last ECO. On run outline_pass there are 147 groups (137 on the lattice, 4 added for reach and 6 for the area share), 1.05% of the final logic cell area, and the farthest cell and row point are 135.8 um and 135.9 um from a group.

Metal fill
----------

The metal fill is drawn in the GDS alone, after the final database, so neither the flow's extraction nor sign-off's sees it. We measure its effect instead and hold it as a margin in the routed slack. ``make fill-effect`` extracts the final database again with the fill of every layer as grounded wires, which is pessimistic because the real fill floats, and compares each net's capacitance and the timing with and without it.

On run second_pass the fill added 4.4% to the total net capacitance, 1.2% in the most densely routed 200 um window and 8.1% in the most sparsely routed one, and it took 0.36 ns from the worst setup slack at slow. Hold lost 7 to 19 ps, inside the hold margin. The routed stages of the flow therefore time the slow corner with 8.1% more capacitance than sign-off does, so that a path that the flow closes keeps the fill's share in sign-off's slack. With that factor the bare parasitics covered 2,375 of the 2,381 failing endpoints that the fill made worse, and the largest shortfall was 82 ps.

On run rel2 the fill added 6.7% to the total net capacitance, 3.0% in the densest window and 12.5% in the sparsest, and setup at slow went from +0.174 ns to -0.023 ns at one endpoint (the straddle store's eviction flag into the header assembler's data-segment length). Hold at fast went from +0.028 ns to +0.039 ns. The routed ECO's slack with the margin was -0.121 ns at 10 endpoints, so that run did not hold the margin, and sign-off, which times the bare parasitics, passed. The cause was the routed ECO, whose ``repair_design`` counted antenna diodes as fanout loads and buffered that path's net. The own check ``fill_timing`` (``make check-fill-timing``) holds the final database to setup at slow and hold at fast with the fill extracted.

On run rel3, whose routed ECO takes the diodes off their nets for its electrical repair, the fill again added 6.7% to the total net capacitance (3.0% in the densest window, 12.5% in the sparsest). Setup at slow went from +0.286 ns to +0.143 ns and hold at fast from +0.012 ns to +0.023 ns, and the routed ECO's slack with the margin was +0.015 ns. ``fill_timing`` passes, and the final database meets setup and hold with the fill as well as without it.

Test
----

The block has full scan with 16 chains, 15 in the core domain (0 to 14) and one in the fabric domain (15), so no chain crosses between the two clock trees. In ``test_mode`` a clock mux per domain puts ``test_clk`` on every flop. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, with ``scan_en`` on the test enable, so they are forced on during shift. No chain ends on the first stage of a synchronizer, and the pass-through flops are on the chains. The SRAMs are disabled while ``test_mode`` is high, so shift does not write them. On run outline_pass the chains hold 10,614 flops. The core chains are 702 flops long (chain 7 has 690) and the fabric chain 96, so one load takes 702 shifts, or 28.1 us at 25 MHz. The 147 spare flops stay off the chains.

MBIST runs a March test on all twelve macros through their BIST ports at 120 MHz, with solid and checkerboard backgrounds and a bit-mask pass. The BIST data and mask come from a two-bit pattern buffered at each macro, and each macro compares its read register with the expected pattern. Only the address, the controls and one fail bit per macro run across the die. The results appear at the ports and registers as the interface specification, section Memory BIST, describes.

Size parameter
--------------

``OOO_RANGES`` sets the out-of-order ranges per session. Its range is 1 to 3 and the planned value is 2, and throughput is the same at any value. The value is chosen after the first synthesis by the placed area of cells and macros, not by cell count. One range is a whole 512x64 macro of about 150,000 um2, so 2 stands unless the cell area is off by more than that. Any other value needs a new row plan, because the rows hold exactly 12 macros. At 3 there is no slot for the 13th macro, and at 1 the 52% core is narrower than a row of three 512x64 macros.

Limitations
-----------

The block leaves the following out or limits it. The rules seen at the ports are in the interface specification, sections Segments against the stream and Headers across segments.

* A jump made by an in-order segment whose last beat is transferred less than seven edges after its first, or by one with a framing error, counts the marker bytes exactly only when the stretch holds at most one marker. With two or more, the session loses the marker lattice and sync, and waits for software to write it (section Marker count). Covering these segments too would need a later correction of the session entry in a free write cycle, with its own forwarding, which release 1.1 does not make.
* Out-of-order data is recorded as ranges and not parsed, so a header inside a range that the tracker jumps is reported lost.
* At most 64 headers can be open across segment ends. A 65th evicts the oldest.
* Only IPv4 is decoded, data segments are not inspected, and the data digest is skipped without a check.
* LUN checks cover the first level of the SAM LUN and LUNs below 64.

Verification
------------

A reference model and a self-checking top-level testbench are written from the interface specification, and each run compares the verdicts, counters and table contents with the model. Runs are selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it drives
   * - ``workload``
     - a sustained stream of two-beat segments over many sessions, with headers straddling segments, all macros active and ``vrd_ready`` high. It is the power workload and the IR peak
   * - ``random``
     - run with seeds 1 and 2. Random sessions, lengths, order, duplicates, gaps and back-pressure, then long ``vrd_ready`` stalls that fill the verdict queue from every level with segments of one, two and three verdicts each, sent back to back
   * - ``straddle``
     - headers cut at every segment end, interleaved sessions that share low index bits, more than 64 open headers, and evictions with the evicted session's next segment 2, 4 and 6 cycles later
   * - ``pipeline``
     - one-beat segments in and out of order, then segments after 0, 1 and 2 idle cycles, to the same and to other sessions
   * - ``ahb``
     - every register and table, wide-entry staging, error responses, and session writes to a streaming session with the wait bound
   * - ``resets``
     - each reset alone and both together at the 100 ns minimum, mid-traffic, from a random state, in each cycle of a crossing, and an access in the first cycle after each reset
   * - ``mbist``
     - the full BIST sequence, on RTL and on the synthesized and final netlists
   * - ``passthrough``
     - isolated beats and gaps, checked cycle by cycle
   * - ``markers``
     - marker removal, resync at a marker, and jumps over stretches holding zero, one, two, three and many markers (up to 14,563 at the 2^20 window edge), markers cut at either end, intervals 16 and 65535, the sequence wrap, segments of 56, 57, 64 and 65 bytes, framing errors, the next segment 0 to 3 cycles after a counted jump, a session write and each reset during a count, and a sustained stream of counted jumps at one beat per cycle with every verdict within 6 cycles
   * - ``races``
     - each case of the interface specification, section Races, and the cases of the second plan review
   * - ``errors``
     - framing errors, lookup misses, full range tables with the nearer range in either place, digest, opcode and LUN errors, duplicates and out-of-window segments. Half of the bad digests change exactly one bit of the receiver's CRC register, each bit in turn

A run that needs a session when all 512 are taken fails at once with ``no free session: all 512 taken`` and ends through the normal summary, rather than hanging. ``make bench-sessions-bad`` shows this with the workload given one stream more than there are sessions (``+streams=513``, 48 by default). That run is not among the twelve above.

Every run also checks the port rules cycle by cycle. Among them, once ``vrd_ready`` has been high for 24 cycles, with the block enabled and no one-beat segment taken in that time, ``seg_ready`` must follow the room rule of the interface specification exactly. It must be high whenever the room sum is at most 13 and low whenever it is more. The bench takes a verdict as formed five edges after its beat (six for a one-beat segment). The 24 cycles cover a full queue draining and a one-beat segment leaving the pipeline. Segments of the connection-write race each start at their own sequence number, so a no-connection verdict always names the segment that caused it and its latency is counted from the right beat.

The workload run prints two figures, which sign-off reads against the goals in the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - figure
     - definition
     - goal
   * - ``beat_rate_pct``
     - beats accepted x 100 / cycles from the first to the last accepted beat, inclusive
     - 100
   * - ``verdict_latency_cycles``
     - the largest verdict latency seen, counted as in the interface specification, section Verdicts
     - at most 6

The ordering and replay rules (in-order, out-of-order, duplicate and retransmitted segments against the tracker's state, and the session read-to-write-back pipeline with its forwarding) are model-checked in Murphi. The models are in model/ and are run by ``make model`` outside CI. The model document describes what each one covers and leaves out, and each counterexample becomes a testbench case.

Sign-off is the installed ``signoff`` command with the configuration ``signoff/congaree_ice.toml``, which includes the locked limits. It runs the testbench on RTL and netlists, coverage, mutants, equivalence, clock-domain crossings, timing in ``func``, ``scan_shift`` and ``mbist`` at slow and fast with extracted parasitics, port budgets, the physical checks, IR drop, DRC and LVS. Short scripts of the project cover the rest: a scan shift simulation through every chain, a short four-state simulation in Icarus in which no control output is unknown after reset, a structural check that no register driving an SRAM pin has a live asynchronous reset, the decap share, the spare groups and their distance, and MBIST on the final netlist. The block is one flat level, so flat timing across levels does not apply.
