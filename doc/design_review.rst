Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits and errors, mode changes, and the budgets. Each finding below was shown with its failing case, and the plan was fixed. The last column names the run that is meant to cover each one.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A workload of 16-byte segments carrying 52-byte headers. Every segment that resumed an open header read both straddle words, which made 4 reads and 3 writes per header in 6.5 cycles on a single-port macro. The write buffer filled in about 50 cycles, and a resume three segments later read words that were still queued, so its verdict carried a stale opcode, LUN or task tag.
     - high
     - The directory keeps the bytes each open header still needs, and only the segment that can complete the header reads its slot. Reads forward from pending writes by slot. The slot was later reduced to one word (S2).
     - ``+test=workload`` checked field by field against the reference model, ``+test=straddle`` with interleaved sessions, and the pipeline Murphi model
   * - R2
     - A one-beat segment wrote its OOO ranges back at A4, the edge at which the next segment, accepted at A2, read them from the same single-port macro, and the pipeline cannot stall. Longer segments meet the same conflict with an idle cycle between them. On the two-port session macro, a read of the word being written on the same edge returns undefined data.
     - high
     - OOO and straddle write-backs go through a one-entry holding register that yields to the read and writes on the next edge. The session store forwards every write that lands on or after the read's address edge.
     - ``+test=pipeline`` and the pipeline Murphi model with one-beat segments
   * - R3
     - ``pt_out_valid`` sat behind the clock gate enabled by ``pt_in_valid``. After a single beat it stayed high, and the buffer manager took the same word again on every idle cycle.
     - high
     - ``pt_out_valid`` is clocked every cycle and reset low. Only data, check and last are gated.
     - ``+test=passthrough``
   * - R4
     - Straddle slots were indexed by the low six session bits. Sessions 5 and 69, interleaved with a header cut at every segment end, evicted each other and lost every header while 63 slots stayed free.
     - high
     - Slots are associative, with 9-bit owner tags in flops matched against both ways' session fields during the way compare. A cut takes any free slot and evicts only when all 64 are open.
     - ``+test=straddle`` with sessions that share low index bits and with more than 64 open headers
   * - R5
     - An eviction met a resume already in flight. The evicted session's segment, past its owner check, completed the header from a word being overwritten, so the header was reported both lost and passed, and its write-back cleared the new owner's flags.
     - high
     - The eviction is forwarded by slot to in-flight segments of the evicted session, which report the header lost once. Directory bits are cleared only while they still name the clearing session.
     - ``+test=straddle`` with the evicted session's next segment 2, 4 and 6 cycles after the evicting one, and the pipeline Murphi model
   * - R6
     - An AHB session write waited until no segment of that session was in flight. That never happens while the session streams, and behind one 65,535-byte segment it takes 68 us, so ``ahb_hreadyout`` held the fabric bus. Table accesses during a core reset also waited for the whole reset.
     - high
     - A session write takes the next free port-B cycle, is forwarded, and cancels the write-back of the session's segments in flight. While the core is in reset the slave answers with ERROR.
     - ``+test=ahb`` for the wait bound and the resulting state, and ``+test=resets`` for accesses during a core reset and in the first cycle after it
   * - R7
     - Hold was planned at fast only, but SRAM input hold at slow is 0.92 to 1.01 ns. A register driving ``B_ADDR`` directly is about 0.6 ns short at slow, and repair at fast alone leaves the BIST pattern nets short in ``mbist``.
     - high
     - Hold is met at slow and fast in every mode. The SRAM clock pins are scheduled about 0.3 ns early, which also helps the read path, and the cell estimate allows for delay cells.
     - placed timing at slow and fast in ``func``, ``scan_shift`` and ``mbist`` (runs/)
   * - R8
     - ``OOO_RANGES`` of 1 or 3 gives 11 or 13 macros. At 3 the rows have no slot for the 13th, and at 1 the 52% core is narrower than a row of three 512x64 macros. Choosing the value by cell count alone could pick 3.
     - medium
     - The value is chosen by the placed area of cells and macros, so 2 stands unless the cell area is off by more than one macro. Any other value needs a new row plan.
     - the first synthesis record in runs/, with cell count, cell area and the chosen value
   * - R9
     - About 50 spare groups cannot keep every cell within 150 um. Two rows of 12 just cover a 450 um band, and the far ends of the corridors are about 300 um from the nearest band group.
     - medium
     - About 60 groups of about 95 um2, with groups of their own in the corridors.
     - the spare-group distance script on the final layout (runs/)
   * - R10
     - The two-port read-data path keeps about 0.5 ns, not 1 ns, once its 6.86 ns access, OCV and uncertainty are taken, and the forwarding mux was drawn before the read register.
     - medium
     - No logic stands before any SRAM read register. The forwarding mux sits after it, in the tracker's cycle.
     - placed timing at slow and fast in ``func``, ``scan_shift`` and ``mbist`` (runs/), with the worst SRAM-to-register paths listed

Second review
-------------

The fixed plan was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Two back-to-back segments of one session. The second looked up the straddle directory at A2, before the first had updated it at its write-back, and resumed with a stale slot and byte count. With two-beat segments the second reads at A4 and the first writes back at A5.
     - high
     - The tracker forwards the open header of the segment it has just finished to the next segment of the same session.
     - ``+test=pipeline``, ``+test=straddle`` and the pipeline Murphi model
   * - S2
     - With two words per slot, sessions that cut and resumed headers in phase queued more writes than the single-port macro could take between reads, and the four-entry straddle write buffer overflowed.
     - high
     - Each slot keeps its fields in one 64-bit word of the straddle macro plus directory bits in flops. A segment makes at most one slot read and one slot write, so a one-entry holding register is enough.
     - ``+test=straddle`` with sessions in phase, and ``+test=workload``
   * - S3
     - A segment that received software's session write by forwarding also had its own write-back cancelled, so the progress it made from the new state was lost.
     - high
     - Only the write-backs of segments that did not receive the write are cancelled.
     - ``+test=races`` and ``+test=ahb``
   * - S4
     - A jump over an out-of-order range lost count of the markers inside it, so ``next_marker`` was wrong after the jump.
     - medium
     - Partial. The count is exact for a stretch holding at most one marker. A stretch with two or more markers left sync and the marker lattice in release 1.0, and the session waited for software. Release 1.1 counts any number of markers for in-order segments whose last beat is transferred seven or more edges after their first, every segment of 57 bytes or more among them (Marker-count ECO below).
     - ``+test=markers`` with stretches holding zero, one and two markers
   * - S5
     - Re-initializing a session left its old straddle slot valid, so the next segment could resume an old header in the new stream.
     - high
     - A session write frees the slot. A cancelled write-back also cancels its slot allocation and field writes.
     - ``+test=races`` and ``+test=ahb``
   * - S6
     - Asynchronous assertion of the core reset could change the inputs of an SRAM inside its hold time after a clock edge and corrupt the word being written.
     - high
     - Registers that drive SRAM pins reset synchronously from the synchronized core reset.
     - ``+test=resets`` with tables checked after each reset, and placed timing at slow and fast in ``func``, ``scan_shift`` and ``mbist`` (runs/)

Faults found while building
---------------------------

These came out of the Murphi models, the testbench and the first placed run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - With every range of a session in use, an out-of-order segment made the session leave sync with a lost-header verdict at its own sequence number. That verdict came ahead of headers that lay before it in the stream, and if the dropped segment had been acknowledged selectively the stream stalled for good (segment model).
     - high
     - The nearest range is widened over the gap. Lost headers are then reported in order at the jump, and a later retransmission of the gap is a duplicate.
     - ``+test=errors`` (full range tables) and the segment Murphi model
   * - B2
     - A two-beat segment followed by a one-beat segment wrote back ranges on consecutive edges while a lookup read held the macro, and the one-entry holding register was overrun (pipeline model).
     - high
     - Range write-backs write the macro directly and use the holding register only on an edge that a lookup read takes. The RTL takes every range write-back through a two-entry queue instead, as the specification now states (Hazards and forwarding).
     - ``+test=pipeline`` and the pipeline Murphi model
   * - B3
     - Clearing a session's ranges through the single-port range macros, or serving AHB accesses to them, starves under a stream of one-beat segments, which leave the macros no free cycle.
     - medium
     - A stale flag for each of the 512 sessions, kept beside the range store, marks the session's ranges as cleared, so a session write clears them without touching the macros (specification, Hazards and forwarding). The range table is not mapped over AHB.
     - ``+test=races`` (session rewrite) and ``+test=ahb`` (the old range window answers ERROR)
   * - B4
     - The tracking core registers each verdict once more before the queue, so verdicts left 7 cycles after their completing beat against a limit of 6.
     - high
     - The verdict queue offers a verdict on the port in the cycle the tracking core pushes it, and keeps it in its holding register only when ``vrd_ready`` is low. Verdicts now leave after 6 cycles.
     - every testbench run (``FIGURE verdict_latency_cycles``)
   * - B5
     - The first placed run has paths of about 90 logic levels through the tracker and the straddle slot directory, 10 ns over the cycle, and twice the planned cells, most of them flops of the slot directory.
     - high
     - Open. The tracker rework, the slot directory rework and the first part of the tracking core's timing rework took the placed slack from -9.96 to -3.07 ns and the worst path from about 90 to 39 logic levels (run timing_placement). What is left is mostly wire across band S on the segment-end sums.
     - placed timing at slow (runs/first_placement.rst)
   * - B6
     - ``+test=races`` with seeds 4 and 5 (outside the twelve bench runs) misses the latency bound on a no-connection verdict, at 8 and 11 cycles.
     - medium
     - Not a fault of the block. The bench re-sent old segments in the connection-write race, so two equal segments went out back to back, and it paired the second one's no-connection verdict with the first, which was a duplicate and gave none. Counted from its own segment the verdict leaves after 6 cycles. Race segments now each start at their own sequence number.
     - ``+test=races`` with seeds 1 to 12
   * - B7
     - Under a long ``vrd_ready`` stall the block stops taking one-verdict segments with 12 verdicts queued, where the interface specification's rule and its 13-verdict queue would let a 13th in.
     - low
     - The count is right and the specification was short. ``seg_ready`` is registered, so two places are kept for a beat in the next cycle, and a one-beat segment can give two verdicts. Letting a 13th one-beat segment in could overflow the queue. The interface specification now gives the room rule with that reserve, and the specification derives the depth from it.
     - ``+test=random`` (every queue fill round of one-verdict segments takes exactly 12 of them and reads a queue level of 12 in ``STATUS``)
   * - B8
     - A segment that completes a session's open header and then opens and cuts the next one keeps the slot's old age, so a later eviction can take that session's header before one opened earlier, against the rule that the header opened earliest is evicted.
     - medium
     - Fixed in the RTL: a slot given a header that the saving segment opened takes the youngest rank (specification, Straddle slots, Age). The bench's renewed slot age case fills the directory, renews four slots and forces four evictions.
     - ``+test=straddle`` (renewed slot age), which fails on the RTL of commit 24758de
   * - B9
     - A two-beat framing segment whose first beat completes its session's open header and reaches an out-of-order range holding the next header's start gives three verdicts. Two such segments back to back overflow the tracker's three-entry verdict buffer (its assertion fires in RTL), and three lose a verdict in a netlist, with ``vrd_ready`` high.
     - high
     - The verdict buffer is now a register two verdicts wide, and the queue takes both verdicts of a cycle, so the extra verdict waits in the queue and the room count for ``seg_ready`` covers it. A run of such segments with ``vrd_ready`` high is taken at two beats in three cycles once verdicts back up, which the interface specification now states (section Segment stream).
     - ``+test=random`` (dense run and dense verdict stall, segments back to back). The dense run sends ten such segments with ``vrd_ready`` high and checks that the first six end two cycles apart and the rest three. In every run the port monitor holds ``seg_ready`` to the room count once ``vrd_ready`` has been high for 24 cycles with no one-beat segment
   * - B10
     - The interface specification's room rule for ``seg_ready`` counts verdicts from the edge where they are formed, which it does not state, and it gives no reserve to a discarded beat while its Framing paragraph calls the detection beat itself discarded. The bench takes a verdict as formed five edges after its beat (six for a one-beat segment) and treats only the beats after the detection beat as discarded, which is what the RTL does.
     - low
     - Closed. The interface specification (Segment stream, Queue room) states the rule that the RTL follows. A verdict counts as formed on the fifth edge after the transfer of the beat that causes it: the beat in which its header ends or is lost, a framing segment's detection beat for its segment-end verdicts, and otherwise the segment's last beat. A one-beat segment's lost-header verdict at a jump is formed on the sixth. The detection beat reserves two and only the beats after it none, and a segment's first beat that has ``seg_last`` or detects a framing error keeps its reserve to the sixth edge. The bench reads the rule more loosely in two places that could make its count inexact near the room limit. It charges the framing verdict of a segment with a late ``seg_last`` to its last beat rather than the detection beat, and it keeps a first beat's reserve to the sixth edge only when that beat has ``seg_last``.
     - ``+test=random`` (port monitor), within the rule as the bench reads it

Macro rows after freeze
-----------------------

The first plan's rows put the range store's two macros in rows A and B, facing band N, while their only user is the tracker in band S, and the placed frozen RTL shows the tracker torn across the macro rows. The rework was read against the requirements and the changed plan by working cases through two candidate arrangements on the frozen core of about 3,168 x 2,112 um. The rows that its findings lead to are those of the specification, section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A candidate with all four session macros in row D. The 32-bit state slices stand at x of about 436, 1,201, 1,967 and 2,732 um, so slices 0 and 3 are 2.3 mm apart in front of the position stage (1.5 mm in the first plan), and the A2 session address runs about 2.97 mm instead of 1.83 mm.
     - high
     - The session slices stay stacked two by two in rows C and D.
     - placed slack of the group from the session read registers to the position stage, in both row plans (specification, Floorplan, Choice of rows)
   * - F2
     - A candidate with the straddle macro in row B, facing band N. The slot lookup crosses down to the directory and the slot number comes back up, about 910 um on an A2 path, and about 140 data and control nets cross the rows that need not.
     - high
     - The straddle macro is the fourth macro of row D, which spans 2,940 um of macros with gaps of about 40 um, since only supply taps pass the south edge.
     - the count of nets crossing between the bands and the placed slack of the A1 to A2 group (Choice of rows)
   * - F3
     - The rule that a crossing which fails gets a register stage. The verdict already leaves on its 6-cycle bound, so a stage on the A1 to A2 address crossings makes it 7, and both candidates lengthen those paths.
     - medium-high
     - The A1 to A2 paths have a written budget and take no stage. Only crossings with a cycle to spare may take one, and the range store's stale flags stay beside the way compare.
     - the budget in the specification (Timing budgets, Lookup paths), placed and routed slack of the A1 to A2 group, and the workload's ``verdict_latency_cycles``
   * - F4
     - Choosing the rows by the count of crossing nets cannot see the path that motivated the change, because after the rework the tracker's first-beat to segment-end path lies wholly in band S.
     - medium
     - The rows are chosen by the placed WNS and TNS of three path groups together with the crossing count, against the first plan's rows on the same outline.
     - the comparison table of the placement record (pending, specification, Choice of rows)
   * - F5
     - Band heights in proportion to area give band S about 1,000 um, which puts the pin faces of rows C and D 1,030 to 1,090 um apart (657 um with equal bands) and leaves band N lower than its 244 west pins need (about 234 um).
     - medium
     - Band S is sized by the density it needs, about 750 um, and band N takes the rest, with a floor set by its pins.
     - the floorplan record with both bands' heights and placed densities (pending)

Frozen design
-------------

The frozen design was reviewed in the same way against its run records (runs/). Where a row names a run that has not been made, it says so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The die followed synthesis. Every run sized it again from its own cell area (3,012 x 2,003 um on slot_placement, 3,041 x 2,026 um on freeze_placement), so the rows, bands and pins moved with each RTL change and no two runs shared an outline.
     - high
     - The die is fixed at RTL freeze at 3,216.00 x 2,158.38 um (specification, Floorplan), and the locked limits hold it to 3,216 x 2,160 um and 6,946,560 um2.
     - sign-off's outline goals (``die_width_um``, ``die_height_um``, ``die_area_um2``), passed on chain_pass
   * - D2
     - Placement did not see the wires that routing builds. On freeze_route the setup estimate read -0.88 ns after the hold stage and -4.09 ns at global route before repair, and on second_pass -3.61 and -22.25 ns.
     - high
     - Placement and its repair take their wire resistance and capacitance from the routed extraction of each layer as the router uses it, and the worst paths are compared between placement, global route and the routed database.
     - ``make correlate`` on outline_pass: placement minus routed 0.03 ns on the mean of the 100 worst routed endpoints, global route 0.70 ns pessimistic (runs/outline_pass.rst)
   * - D3
     - Run records gave totals only, so a miss could not be followed to its paths or compared between stages and runs.
     - medium
     - Every run record lists the 10 worst setup and the 10 worst hold paths with their slack, logic levels, start and end.
     - the worst-path lists of outline_pass, tree_setup and chain_pass, and of every record after them
   * - D4
     - Electrical misses after routing on second_pass: 712 pins over the slew limit (worst a session macro's ``B_ADDR[5]`` at 3.705 ns against 0.595 ns) and 181 over the capacitance limit (worst 1,073 fF against 600 fF).
     - high
     - Slew and capacitance are repaired after global route and again in the ECO on the routed database.
     - sign-off's electrical group, passed in full on chain_pass
   * - D5
     - Hold after routing was not in the chain of stages. second_pass ended with hold at -0.318 ns at fast in ``func`` and -1.084 ns at slow in ``scan_shift``, and -1.407 ns of output hold in ``scan_shift``.
     - high
     - The ECO on the routed database is a stage of the flow, with its hold margin for the ``scan_shift`` port budgets.
     - sign-off's slack group in all three modes; on chain_pass the ECO took its hold round out again for 1.5% of setup TNS, and hold still fails (-0.038 ns fast in ``func``, -0.434 ns slow in ``scan_shift``)
   * - D6
     - Clock misses on second_pass: port register skew of 1.46 ns on ``core_clk`` and 2.08 ns on ``test_clk`` against 0.5 and 1.2 ns, and a clock pin slew of 1,225 ps at typical against 150 ps. On the reworked tree the verdict queue's gates hang on a wire of 0.85 to 1.2 mm, and their registers arrive 0.33 ns late at global route (tree_rework).
     - high
     - The band trees and measured taps of 52b1f1e, which took the worst port register offset to 0.11 ns on the placement estimate. The verdict queue's gates get a repeater near them, and clock pin slew is repaired on the routed tree.
     - sign-off's clocks group (port skew and clock slew) passed on outline_pass
   * - D7
     - The metal fill stands 0.42 um from the signal wires on Metal2 and Metal3 but is not in the extracted parasitics, so sign-off's timing misses its capacitance.
     - medium
     - The fill's effect is measured by extracting the final database with the fill as grounded wires, and the routed stages time the slow corner with the capacitance it adds in the sparsest window (8.1% on second_pass), so their slack holds the margin (specification, Metal fill).
     - ``make fill-effect`` on second_pass (-0.36 ns worst setup at slow, 4.4% more net capacitance) and on rel2's final database (setup -0.023 ns at one endpoint with the fill, +0.174 ns without, 6.7% more net capacitance); own check ``fill_timing``, failing on rel2 and passing on rel3 (setup +0.143 ns, hold +0.023 ns with the fill)
   * - D8
     - The spare groups were placed before the clock tree and the repairs, fitted to the cells of the placement, and cells added later fell outside their reach. On second_pass a global-route repair buffer in the north-east corner stood 244 um from its group, against 150 um.
     - medium
     - The groups stand on a staggered lattice (rows 202.5 um apart, sites 233.8 um apart) that reaches every point of the core rows within 135 um, the corners and the rows beside the macros included (specification, Decap and spare cells), and the reach is checked after the last ECO.
     - the spare distance check after the routed ECO, passed on chain_pass (farthest cell 135.8 um, farthest row point 135.9 um)
   * - D9
     - The testbench's session picker draws sessions until it finds a free one, in a loop that does not advance simulation time. Once all 512 sessions are taken it never returns, and only sign-off's time-out would end the run.
     - low
     - The picker ends the run with a failure that names the cause when no session is free.
     - ``make bench-sessions-bad`` (a workload asking for 513 streams stops at 494 us with "no free session: all 512 taken")

Marker-count ECO
----------------

The change of release 1.1 was reviewed twice before its RTL was written. The first read took the plan's version, which held ``seg_ready`` low while the count was made (M1 to M4). The second read took the specification as changed (sections Marker count and Segments against the stream) with the requirements only, and worked cases through the arithmetic, the stage timing, the carry, session writes and resets (N1 to N5). It found nothing wrong in the arithmetic, the widths, the edge at which the count is ready, the carry to the next segment, throughput or latency.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Period 72, a range of 14,640 bytes with 203 markers, a 16-byte retransmission X at A0 and A1 and the session's next segment Y at A2 and A3. The jump is first seen from the A3 registers, so a registered ``seg_ready`` refuses nothing before A5. Y is already taken, runs without the new ``next_marker``, and puts 8 marker bytes into the iSCSI stream.
     - high
     - No hold. The count starts from the position stage's registers at A4 and is ready at A10, so a segment whose last beat is transferred seven or more edges after its first (every segment of 57 bytes or more) reads it at its own end, and one whose last beat comes earlier keeps release 1.0's rule. Y takes the count's result through the carry.
     - ``+test=markers``: the next segment of the same session 0 to 3 cycles after a counted jump, and segments of 56, 57, 64 and 65 bytes
   * - M2
     - A count ready at A(3+D) forms X's verdict at A(4+D), so a two-beat segment of another session whose header completes behind X leaves at A9 for D = 3, beyond the 6-cycle bound. With ``remaining`` of 13,010 one marker decides whether the next header is lost.
     - high
     - No verdict waits for a count: only a segment that has the count by its own end reads it, and its end verdicts keep their edge.
     - ``FIGURE verdict_latency_cycles`` of ``+test=workload``, the sustained multi-marker stream of ``+test=markers``, and its lost-header case decided by one marker
   * - M3
     - One ``seg_ready`` serves all 512 sessions, so a 14-cycle hold after a 6-beat segment refuses every session's beats for 8 cycles, against one beat per cycle with no exception.
     - medium
     - Removed with M1, no hold.
     - ``FIGURE beat_rate_pct`` and the sustained multi-marker stream of ``+test=markers``
   * - M4
     - The first figure of up to 21 markers took the lost segment as the stretch. The stretch is the data received out of order beyond the gap, at least three 1,460-byte segments after a fast retransmit (about 60 markers at period 72) and up to 14,563 at the 2^20 window.
     - low
     - Figure corrected, and the quotient is 14 bits wide.
     - none needed
   * - N1
     - A session write lands at A2, A3 or A4 of a 30-beat segment whose declared end lies in a range. The section on AHB session writes says the segment receives the write, with its ranges cleared, while the first Marker count text said the write cancels the count. The Races entry of the interface named the wrong edges as well.
     - medium
     - Both documents now give one window. A write that lands at A2 to A4 is received and reaches the count's operands, which are taken from the position stage's registers at A4, and its range clear leaves nothing to jump. A write from A5 on cancels the write-back and the count with it.
     - ``+test=markers``: a session write landing at several offsets during a count
   * - N2
     - Period 72, a header opened in beat 9 of a 78-byte segment, and a 4-byte range inside the marker that cuts the segment end. The stretch holds no iSCSI bytes. The interface kept such a header open, but the header assembler loses every header that is open at a jump, in release 1.0 as well.
     - low
     - The interface and the message model now state what the block does: a header open at a jump is lost. It is a conservative loss in a rare case (an out-of-order segment lying wholly inside a marker), and release 1.1 changes nothing else at the ports.
     - ``+test=markers`` with a range inside the marker at the segment end and a header open, and ``make model``
   * - N3
     - A lost-header jump keeps ``lattice`` and ends at offset 5 of a marker, so the next segment sees only its last three bytes. The interface did not say whether such a marker can restore sync.
     - low
     - The interface states that a marker is read only when all eight bytes are taken in order, and that a marker cut by a jump is skipped, as the position stage does (a jump clears its marker search).
     - ``+test=markers`` with the range end at each offset inside a marker after a lost-header jump
   * - N4
     - An interval of 14 gives a period of 64, and the quotient can reach 16,385, beyond 14 bits.
     - low
     - The interface states that an interval below 16 has no defined result. The bench never writes one.
     - none needed
   * - N5
     - The first sentence of the new interface paragraph stated the count without the 57-byte condition.
     - low
     - Reworded.
     - none needed
   * - N6
     - Found while building the patch. With both divisions at radix 16 the synthesized netlist had 93,374 cells, buffers and ties aside, over sign-off's ceiling of 93,000 (1.5 times the planned 62,000).
     - high
     - The declared-end division, whose quotient is at most 911, is radix 8, and the operands are 21-bit sums of the registers that the first beat loads. The netlist has 90,658 cells, and the schedule stays, so the same segments get the count.
     - sign-off's size check on the patched netlist
   * - N7
     - Found by the ECO's register-name check. The odd multiples of the divisor were registered at every edge, and bit 0 of each is the interval's bit 0, as is the session store's queued interval bit. Synthesis merged those flops into one under a new name, so ``queued_data[96]`` of release 1.0 had no register left in the patched netlist and the cone copy stopped.
     - high
     - Bit 0 of every odd multiple is taken from the interval register, not registered again. Every release 1.0 register name is then in the patched netlist.
     - the register-name check of the cone copy, which stops on a missing name (``make eco-markers-names-bad``)

