Frozen RTL to sign-off with the routed ECO that takes the antenna diodes off their nets
=======================================================================================

This run is one ``make signoff`` of commit 7578ef4 from a clean checkout with an empty build
folder, started at 03:57 in the session's first minute with nothing else large on the machine:
flow stages on 6 threads, detailed route and the ECO's router on 12. It is the first clean run with
the routed ECO that takes every antenna diode off its net around ``repair_design``
(`eco_diodes <eco_diodes.rst>`_). Beside it ran only the GDS stage, ``make fill-effect`` and
``signoff run --only slack,electrical,clocks`` on the copy of that record, at low priority.

.. image:: rel3.png

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage (minutes)
     - setup WNS / TNS, slow, ``func`` (ns)
     - hold slow / fast (ns)
     - notes
   * - synthesis to detailed placement (21)
     -
     -
     - 10,395 of 10,614 flops named after their RTL register
   * - spares and clock tree (10)
     - -0.217 / -3.77
     - -0.336 / -0.148
     - 2,815 clock buffers after the hold stage
   * - hold stage with setup repair (8)
     - +0.283 / 0
     - +0.137 / +0.095
     - setup repaired to +0.305, 131 rebuffer chain cells taken out
   * - global route (8)
     - -0.239 / -5.1 after repair
     - +0.182 / +0.052 after repair
     - no overflow
   * - detailed route (114)
     -
     -
     - 0 violations, 0 antenna nets after 3 repair rounds
   * - routed, flow's extraction with the fill margin (6)
     - +0.010 / 0
     - +0.004 / -0.011 (4 endpoints)
     - ``scan_shift`` hold -0.266 ns slow (36 endpoints)
   * - routed ECO (65, 58 to the routed database)
     - +0.015 / 0
     - +0.045 / +0.012
     - 115 cells added or resized, 230 nets routed again, 2 antenna rounds; ``scan_shift`` hold +0.156 / +0.026
   * - GDS with fill, netlists, views, reports (31)
     -
     -
     - density deck clean

The chain from the checkout to sign-off took 4 h 24 min, against 4 h 38 min on rel2. Every stage
report up to the routed database before the ECO is byte for byte equal to rel2's, and so is
``6_1_fill.odb``: the run repeats at pinned thread counts. The ECO's ``6_final.odb`` is byte for
byte equal to the one that the trial of `eco_diodes <eco_diodes.rst>`_ wrote from a copy of rel2's
``6_1_fill.odb``, and its reports differ only in the run time line (58 min 0 s against 57 min 5 s).

From ``build/flow/reports/6_eco.txt``::

  routed, extracted              setup WNS    0.010  TNS       0.000  hold  slow  -0.266 (36)  fast  -0.136 (51)  typ  -0.170 (37)
  after repair_design            setup WNS    0.011  TNS       0.000  hold  slow  -0.266 (35)  fast  -0.136 (50)  typ  -0.170 (36)
  hold round 1                   setup WNS    0.011  TNS       0.000  hold  slow   0.093 (0)  fast   0.050 (0)  typ   0.091 (0)
  cells added or resized: 115
  nets routed again: 230
  router violations: 0
  nets breaking an antenna rule: 0
  antenna repair rounds: 2
  run time to the routed database: 58 min 0 s

Worst routed paths
------------------

From ``build/flow/reports/6_eco_timing_func.txt`` (flow's extraction, slow capacitance with the
fill margin)::

   slack corner levels    cell    wire distance  start -> end
   0.015 slow      26   7.315   0.115   1029.7  u_session_store.u_sess_0.read_data[2] -> u_header_assembler.offset[20]
   0.058 slow      33   6.974   0.226    753.8  u_straddle_store.evict_loaded -> u_header_assembler.remaining[1]
   0.068 slow      33   6.977   0.226    771.3  u_straddle_store.evict_loaded -> u_header_assembler.remaining[2]
   0.105 slow      29   7.241   0.107    596.4  u_session_store.write_data[29] -> u_pdu_tracker.expected[31]
   0.117 slow      40   6.974   0.229    660.4  u_straddle_store.evict_loaded -> u_header_assembler.need[9]
   0.127 slow      33   6.929   0.224    769.6  u_straddle_store.evict_loaded -> u_header_assembler.remaining[0]
   0.137 slow      25   7.198   0.115   1016.8  u_session_store.u_sess_0.read_data[2] -> u_header_assembler.offset[19]
   0.146 slow      36   7.159   0.137    440.2  u_pdu_tracker.pt_count[0] -> u_header_assembler.crc[5]
   0.162 slow      13   3.869   0.034    603.2  ahb_haddr[6] -> u_ahb_slave.xfer_index[6]
   0.168 slow      43   6.915   0.224    653.1  u_straddle_store.evict_loaded -> u_header_assembler.need[7]

   0.012 fast       2   0.324   0.050    807.1  u_ahb_crossing.write_data[18] -> u_conn_w1_hi A_DIN[50]
   0.022 fast       2   0.345   0.025    786.6  u_session_store.write_data[75] -> u_sess_2 B_DIN[11]
   0.027 fast       2   0.335   0.058    869.7  u_ahb_crossing.write_data[21] -> u_conn_w1_hi A_DIN[53]
   0.029 fast       1   0.345   0.020    738.0  u_session_store.write_data[94] -> u_sess_2 B_DIN[30]
   0.039 fast       1   0.071   0.072   1198.4  scan_in[12] -> u_straddle_store.owned[49] scan input
   0.043 fast       1   0.336   0.018    786.7  u_ahb_crossing.staging[3] -> u_conn_w0_lo A_DIN[3]
   0.045 fast       2   0.363   0.025    832.0  u_session_store.write_data[73] -> u_sess_2 B_DIN[9]
   0.048 fast       1   0.282   0.008    347.9  u_ahb_crossing.staging[4] -> u_conn_w1_lo A_DIN[4]
   0.048 fast       1   0.317   0.017    631.2  u_ahb_crossing.staging[30] -> u_conn_w0_lo A_DIN[30]
   0.049 fast       1   0.333   0.022    860.7  u_ahb_crossing.staging[18] -> u_conn_w0_lo A_DIN[18]

The setup class is the tracking core's header assembly: the session store's read word and the
straddle store's eviction flag into the assembler's offset, remaining and need registers (25 to 43
cells, under 0.23 ns of wire). The ECO no longer buffers the evict_loaded net for fanout, so the
path that led rel2 (into ``dsl[13]``) is gone from the list. The worst hold paths are the AHB
staging and write-data registers and the session store's write word into SRAM data pins, 0.35 to
0.87 mm away, met by 12 ps or more at fast.

Sign-off
--------

``make signoff`` reached the sign-off run at 08:21, at commit ceb8d63, which was checked out in the
run's worktree while the GDS stage ran. That commit changes only signoff/pending and a run record,
neither of them a stage input, so no stage's hash moved. It empties the pending list: rel3's ECO
database was byte for byte the trial's, on which both rows of rel2 had passed, and a row with
nothing under it fails the sign-off.

The sign-off run on 3 cores took 2 h 16 min (8,123 s). From its log, in the order the groups
ended, with the notes that bear on a result::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  crossings    8 of 8 items passed, 136 s
  PASS  antenna      1 of 1 items passed, 168 s
  PASS  equiv        6 of 6 items passed, 171 s
  PASS  placement    3 of 3 items passed, 193 s
  PASS  bench        17 of 17 items passed, 780 s
  PASS  grid         7 of 7 items passed, 1034 s
  PASS  parasitics   3 of 3 items passed, 2399 s
  PASS  electrical   28 of 28 items passed, 2400 s
  PASS  slack        57 of 57 items passed, 2402 s
  PASS  corners      15 of 15 items passed, 2402 s
  PASS  coverage     3 of 3 items passed, 3929 s
  PASS  lvs          12 of 12 items passed, 4336 s
  PASS  clocks       21 of 21 items passed, 4818 s
  PASS  constrained  26 of 26 items passed, 4819 s
  PASS  exceptions   3 of 3 items passed, 4819 s
  PASS  sdc          31 of 31 items passed, 4820 s
  PASS  drc          3 of 3 items passed, 6434 s
  PASS  routing      6 of 6 items passed, 7440 s
  PASS  macros       15 of 15 items passed, 7500 s
  PASS  power        4 of 4 items passed, 7514 s
  PASS  gatesim      24 of 24 items passed, 7571 s
  PASS  rtl          7 of 7 items passed, 7747 s
          note: not a full proof: 14 of 35763 compare points rest on 20000 random cycles (u_track_core.u_header_assembler.lost_pending, u_track_core.u_h...
  PASS  mutants      2 of 2 items passed, 7878 s
          note: survivor 21 (all): rtl/sync_2ff.sv:12: u_ahb_crossing.u_sync_req.stage2 is never reset
          note: survivor 90 (control): rtl/ahb_crossing.sv:81: u_ahb_crossing.dropped stuck at 0
  PASS  ir           2 of 2 items passed, 8123 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS congaree_ice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every group passes, and the lock check compares the locked limits, since the run's worktree reaches
them. Setup at slow is +0.286 ns in ``func`` and ``mbist`` and hold at fast +0.012 ns (AHB write
data into the connection table's data pins); ``scan_shift`` hold is +0.036 ns at fast and +0.155 ns
at slow. Output setup is +1.400 ns (``vrd_offset[30]``) and output hold +0.137 ns at fast. Port skew
is 0.330 ns on ``core_clk`` (at most 0.5) and 0.425 ns on ``test_clk`` (at most 1.2), clock pin slew
77 ps. IR drop is 7.26 mV (0.60%) on VDD and 7.05 mV (0.59%) on VSS, power 120.73 mW at the
workload. DRC passes all 3 decks and LVS all 12 items on the filled GDS with the SRAM layouts
merged. The gate-level runs pass 24 of 24 on the synthesized and final netlists, MBIST of every
macro among them.

``rtl`` passes 7 of 7 items, against 2,439 failing registers on rel2's final netlist. Its note says
that the group is not a full proof here: 14 of 35,763 compare points, in the header assembler,
rest on 20,000 random cycles (``lost_pending``, ``open``, ``slot_valid`` and 11 more). The ``mutants`` group has the same two survivors as every run since
chain_pass, both in the AHB crossing, which no test at the ports can reach under the interface's
reset rules.

runs/signoff.csv was written by this run (``--record``).

Own checks
----------

The own checks ran on the final database after the sign-off run (``build/own/summary.txt``), and
all eight pass::

  PASS scan shift: 16 chains, 2872 shifts
  PASS reset: control outputs known for 400 core and 330 fabric cycles after release
  PASS sram pins
  PASS utilization: frozen outline, 52.22% as built against 52.00% (reported only)
  PASS decap: 96.87% of the free row area, 2,759,936 um2 of decap
  PASS spares: 146 groups, 1.04% of the logic area, farthest cell 135.7 um, farthest row point 136.3 um
  PASS views: every view present and of its corner
  PASS setup slow: +0.143 ns with the fill (0 endpoints failing), +0.286 ns without
  PASS hold fast: +0.023 ns with the fill (0 endpoints failing), +0.012 ns without
  PASS fill timing

Every bad-input proof of ``make own-checks-bad`` caught its bad input (scan with a skipped flop,
reset without a register's reset, SRAM pins with an asynchronous reset, the grown core, missing
decap, an uncovered spare quarter, the floorplan rules, net names, the bench out of sessions, bad
views, the IR, decap, spares and fill reports, and the fill timing report with a hold miss).
``make signoff`` ended with exit status 0 at 11:05, 7 h 8 min after its start (``real 427m33s``).
