Release 1.1 laid out anew: the marker count and six repairs at the ports
========================================================================

This run is one ``make signoff`` of commit 82f1d1e from an empty build folder, started at 05:05:
flow stages on 6 threads, detailed route and the routed ECO's router on 12, sign-off on 5 cores. Its
sources are release 1.0's with the marker count merged in (once the patch of the marker ECO,
`eco_markers <eco_markers.rst>`_) and six repairs of faults seen at the ports. The ECO on release
1.0's database is not continued: every repair changes logic that the new layout takes whole.

Repairs and their tests
-----------------------

Each fault breaks a rule of the interface specification with input that it allows. Each test was
run on the delivered RTL (commit 4122c04's rtl/ with the new testbench) and on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 34 22 14

   * - fault and cause
     - mend
     - test (bench run)
     - delivered / mended
   * - A segment that does not reach an open header whose straddle slot is gone gave a pass verdict
       with the fields of the slot's new owner, and its write-back closed the header. The tracker took
       the need and span from whatever directory entry the lookup picked, and the assembler's end
       test fired on beats whose bytes are not processed.
     - Without its slot a header takes neither need nor span, and the zero-byte fill flag is the
       beat's processed flag (``pdu_tracker``, ``header_assembler``).
     - ``header_without_slot`` in straddle: eviction, core reset, session written open, each met
       by a duplicate, an out-of-order and an out-of-window segment
     - 30 errors / pass
   * - Marker bytes were read from lanes before ``expected`` and from duplicates, so a
       retransmission between a marker's halves spoiled a marker being taken, or completed one
       that a jump had cut.
     - Marker bytes are read only from lanes at or after the beat's skip, and the marker state moves
       only on taken beats (``pdu_tracker``).
     - ``marker_retransmissions`` in markers: j = 2 to 7 and k = 1 to 7, with duplicates,
       retransmissions and framing segments
     - 134 errors / pass
   * - An AHB read of the LUN table granted on the edge after the lookup's row read replaced the
       row before the header assembler took it.
     - The initiator is registered at A2 and the row read at A3, when no table access is granted
       (``lun_store``). The other macros' read registers were checked: their consumers take the
       data before a later table read can land.
     - ``table_read_race`` in races: reads 0 to 13 fabric cycles ahead, rows swapped
     - 17 errors / pass
   * - A core reset cleared the range store's stale flags, so ranges that a session write had
       cleared came back.
     - The flags have no reset and a write-back's clear lands once the write reaches the macros
       (``range_store``).
     - ``ranges_across_core_reset`` in resets, with and without an in-order segment first
     - fails (8,373 errors with the room checks behind it) / pass
   * - During a fabric reset the slave reloaded the held transfer fields from the bus while the
       core could still be taking a cut write.
     - The fields load only out of reset (``ahb_slave``).
     - ``fabric_reset_cuts_write`` in resets: 144 cut writes
     - 61 failures / pass
   * - After both resets, a write answered ERROR could still take effect, since both
       synchronizers read 0 for two edges after their own reset.
     - The slave launches no request until its copies have sampled twice, and the crossing waits
       for two samples of the request (``ahb_slave``, ``ahb_crossing``).
     - ``enable_after_both_resets`` in resets: 600 release phases
     - 90 of 90 ERROR writes took effect / pass

The reference model was corrected in two places to the interface specification: a core reset or a
session written with ``sync`` 1 and ``open`` 1 loses the open header, and every session write
clears the session's ranges. The four-state reset check now enables the block, carries three
segments and an AHB read, and catches the verdict queue count without reset.

Function checks of commit cc876e0 (``signoff run --only lock,design,bench,mutants,coverage``, 8 min
31 s on 4 cores)::

  PASS  bench        17 of 17 items passed, 163 s
  PASS  coverage     3 of 3 items passed, 171 s      99.68% lines, 99.24% branches
  PASS  mutants      2 of 2 items passed, 510 s      all 100% (30 of 30), control 95% (19 of 20)
          note: survivor 90 (control): rtl/ahb_crossing.sv:90: u_ahb_crossing.dropped stuck at 0
  figures: bench_beat_rate_pct=100 bench_verdict_latency_cycles=6

``make model`` passes (segments 176,493 states, pipeline 7,060,825 states). Synthesis of the merged
sources before the repairs gave 90,660 cells without buffers and ties, and after the tracker's
repair 90,949, against the ceiling of 93,000.

Stage by stage
--------------

The first hour ran beside the helpers' bench runs, CI and the function checks, so stage times up
to the clock tree are longer than rel3's.

.. list-table::
   :header-rows: 1

   * - stage (ended, minutes)
     - setup WNS / TNS, slow, ``func`` (ns)
     - hold slow / fast (ns)
     - notes
   * - synthesis to detailed placement (05:45, 40)
     - +0.00 / 0 placed
     -
     - 90,287 cells without ABC buffers, 10,991 flops
   * - spares and clock tree (06:03, 18)
     - -0.250 / -4.91
     - -0.317 / -0.133
     - 2,963 clock buffers
   * - hold stage with setup repair (06:15, 12)
     - -0.020 / -0.028 legalized
     - +0.103 / +0.100
     - 27 rebuffer chain cells taken out
   * - global route (06:26, 11)
     - -0.270 / -5.5 after repair
     - +0.203 / +0.066
     - no overflow
   * - detailed route (09:05, 159)
     -
     -
     - 0 violations, 0 antenna nets after 2 repair rounds
   * - routed, flow's extraction (09:23, 18)
     - +0.089 / 0
     - +0.046 / -0.017 (3 endpoints)
     - ``scan_shift`` hold -0.218 ns slow (39 endpoints); decap 96.5% of the free row area
   * - routed ECO (10:29, 66)
     - +0.091 / 0
     - +0.043 / -0.018 (4 endpoints)
     - hold round refused (below), 5 cells added or resized, 10 nets routed again, 1 antenna round

Routed setup before the ECO is +0.089 ns at slow, against +0.010 on rel3: the marker count's logic
placed with the rest costs nothing at the slow corner, where the ECO on release 1.0's database
missed by 0.675 ns in the same logic.


From ``build/flow/reports/6_eco.txt``::

  routed, extracted              setup WNS    0.089  TNS       0.000  hold  slow  -0.218 (39)  fast  -0.134 (54)  typ  -0.155 (43)
  hold round 1, before undo      setup WNS    0.019  TNS       0.000  hold  slow   0.131 (0)  fast   0.050 (0)  typ   0.075 (0)
  hold round 1, taken out        setup WNS    0.089  TNS       0.000  hold  slow  -0.302 (89)  fast  -0.157 (109)  typ  -0.195 (102)
  legalized                      setup WNS    0.089  TNS       0.000  hold  slow  -0.185 (37)  fast  -0.120 (45)  typ  -0.132 (40)
  hold round 1 refused: setup WNS 0.089 to 0.019 ns, TNS 0.000 to 0.000 ns, 84 cells removed

The hold round met hold in every mode and cost 70 ps of setup that was not needed. The rule that
takes a round out again was set on rel2, where setup stood at +0.010 ns and any loss failed it; it
refused a round whenever the worst slack fell by more than 10 ps. It now keeps a round while the
worst setup slack stays at or above the ECO's setup margin (flow/electrical.tcl, flow/settings.tcl,
after this run, not yet run).

Sign-off
--------

The GDS stage ended at 10:46; the sign-off (``make signoff-run``, 5 cores, with ``--record``) then
ran from 01f1cad, which differs from 82f1d1e only in the bench's instantiation, documents and run
records, beside the netlist, views and layout reports at low priority. It took 1 h 57 min::

  PASS  equiv        6 of 6 items passed, 191 s
  PASS  crossings    8 of 8 items passed, 192 s
  PASS  electrical   28 of 28 items passed, 674 s
  FAIL  slack        52 of 57 items passed, 679 s
  PASS  lvs          12 of 12 items passed, 3875 s
  PASS  power        4 of 4 items passed, 4229 s        125.17 mW
  PASS  ir           2 of 2 items passed, 5651 s        7.42 mV (0.62%)
  PASS  routing      6 of 6 items passed, 6250 s
  PASS  gatesim      24 of 24 items passed, 6355 s
  PASS  mutants      2 of 2 items passed, 6453 s
  FAIL  rtl          5 of 6 items passed, 6494 s
  PASS  drc          3 of 3 items passed, 7013 s
  SIGNOFF FAIL congaree_ice (not signed off): 27 passed; failed: rtl, slack; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.342 ns at slow in every mode. The slack misses are the hold misses that the refused
round left: ``scan_shift`` -0.247 ns at slow (41 endpoints, AHB write data into the slave's held
data), and ``func`` and ``mbist`` -0.018 ns at fast (4 endpoints, straddle store write data into its
macro). ``rtl`` finds 2,127 of 11,105 registers whose next states differ from the RTL, with 168 RTL
registers and 35 netlist registers left without a partner (the header assembler's ``crc`` among
them). The same netlist passes ``equiv`` against its synthesis and all 24 gate-level runs, so the
mismatch lies between the RTL and synthesis as the check pairs them; its cause is not yet found.
Both stand in signoff/pending with their figures. ``equiv`` passes on the full run, where the marker
ECO's configuration left 52 registers undecided.

Own checks (``make own-checks``) on the database: all eight pass. Utilization 53.81%, decap 96.47%
of the free row area, spares 155 groups at 1.05% of the logic area with the farthest cell 135.9 um
away, setup +0.227 ns and hold +0.031 ns with the fill extracted, every chain flushed, the reset
and SRAM-pin checks and the views. Every bad-input proof failed as it must (``make own-checks-bad``,
exit status 0).

.. image:: rel4.png

Not done in this run: the routed ECO again with the corrected rule, the cause of the ``rtl``
mismatch, and the release run.
