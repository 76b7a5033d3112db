Frozen RTL to sign-off with register names, setup repair and the ECO's hold round
==================================================================================

This run is one ``make signoff`` of commit b59f1b9 from a clean checkout with an empty build
folder, started at 20:03 with nothing else large on the machine: flow stages on 6 threads, detailed
route on 12. It is the first run with the flops named after their RTL registers
(`flop_names <flop_names.rst>`_), the hold stage's setup repair (`tree_setup <tree_setup.rst>`_)
and the routed ECO's 3% tolerance on setup TNS.

.. image:: rel2.png

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage (minutes)
     - setup WNS / TNS, slow, ``func`` (ns)
     - hold slow / fast (ns)
     - notes
   * - synthesis to detailed placement (18)
     -
     -
     - 10,395 of 10,614 flops named after their RTL register
   * - spares and clock tree (9)
     - -0.217 / -3.77
     - -0.336 / -0.148
     - core latency 3.47 ns mean, 0.45 ns spread at slow; 2,210 tree buffers
   * - hold stage with setup repair (6)
     - +0.283 / 0
     - +0.137 / +0.095
     - setup repaired to +0.305, 131 rebuffer chain cells taken out
   * - global route (6)
     - -0.475 / -8.4 before repair, -0.239 / -5.1 after
     - +0.182 / +0.052 after repair
     - no overflow; 20 slew pins left after legalization, 1 SRAM pin buffered
   * - detailed route (108)
     -
     -
     - 0 violations, 0 antenna nets after 3 repair rounds
   * - routed, flow's extraction with the fill margin (5)
     - +0.010 / 0
     - +0.004 / -0.011 (4 endpoints)
     - ``scan_shift`` hold -0.266 ns slow (36 endpoints)
   * - routed ECO (97)
     - -0.121 / -0.50 (10 endpoints)
     - +0.050 / +0.028
     - hold round kept (145 cells added or resized, 283 nets routed again, 2 antenna rounds); ``scan_shift`` hold +0.158 / +0.050
   * - GDS with fill, netlists, views, reports (28)
     -
     -
     - density deck clean

The chain from the checkout to sign-off took 4 h 38 min, against 5 h 9 min on chain_pass.

From ``build/flow/reports/6_eco.txt``::

  routed, extracted              setup WNS    0.010  TNS       0.000  hold  slow  -0.266 (36)  fast  -0.136 (51)  typ  -0.170 (37)
  after repair_design            setup WNS    0.010  TNS       0.000  hold  slow  -0.266 (36)  fast  -0.136 (51)  typ  -0.170 (37)
  hold round 1                   setup WNS    0.010  TNS       0.000  hold  slow   0.085 (0)  fast   0.050 (0)  typ   0.087 (0)
  cells added or resized: 145
  nets routed again: 283
  decap cells taken out 256975, put in 256770, 97.0% of the free row area
  router violations: 0
  nets breaking an antenna rule: 0
  run time to the routed database: 90 min 13 s

The hold round met hold in every mode and corner on the estimates and left setup where it was, so
the stage kept it. Extracted after the reroute, setup at slow with the fill margin fell from +0.010
to -0.121 ns at 10 endpoints, from the detours of the rerouted nets.

Worst routed paths
------------------

From ``build/flow/reports/6_eco_timing_func.txt`` (flow's extraction, slow capacitance with the
fill margin)::

   slack corner levels    cell    wire distance  start -> end
  -0.121 slow      25   7.062   0.251   1602.2  u_straddle_store.evict_loaded -> u_header_assembler.dsl[13]
  -0.077 slow      21   7.114   0.167   1123.4  u_session_store.write_session[0] -> u_range_store.queue_ranges[119]
  -0.071 slow      25   7.038   0.247   1610.8  u_straddle_store.evict_loaded -> u_header_assembler.dsl[12]
  -0.070 slow      21   7.106   0.168   1116.6  u_session_store.write_session[0] -> u_range_store.queue_ranges[118]
  -0.050 slow      25   7.045   0.251   1671.4  u_straddle_store.evict_loaded -> u_header_assembler.dsl[15]
  -0.047 slow      21   7.084   0.167   1117.6  u_session_store.write_session[0] -> u_range_store.queue_ranges[117]
  -0.030 slow      21   7.082   0.168   1130.8  u_session_store.write_session[0] -> u_range_store.queue_ranges[116]
  -0.014 slow      21   7.065   0.168   1122.7  u_session_store.write_session[0] -> u_range_store.queue_ranges[113]
  -0.009 slow      23   6.941   0.252   1848.2  u_straddle_store.evict_loaded -> u_straddle_store.event_word[40]
  -0.008 slow      24   7.020   0.249   1757.6  u_straddle_store.evict_loaded -> u_straddle_store.event_word[44]

   0.028 fast       2   0.336   0.059    869.7  u_ahb_crossing.write_data[21] -> u_conn_w1_hi A_DIN[53]
   0.031 fast       1   0.346   0.020    738.0  u_session_store.write_data[94] -> u_sess_2 B_DIN[30]
   0.045 fast       1   0.337   0.018    786.7  u_ahb_crossing.staging[3] -> u_conn_w0_lo A_DIN[3]
   0.050 fast       0   0.171   0.003    109.1  u_range_store.queue_valid[0] -> queue_valid[1] scan input
   0.050 fast       1   0.317   0.017    631.2  u_ahb_crossing.staging[30] -> u_conn_w0_lo A_DIN[30]

Both setup classes stay inside the tracking core: the straddle store's eviction flag into the
header assembler's data-segment length (25 cells, 1.6 mm) and the session store's write-back
session into the range store's write queue (21 cells, 1.1 mm). Each path has under 0.26 ns of
wire, so the time is in the cells. The worst hold paths are the AHB staging and write-data
registers into the connection table's write data, about 0.8 mm away.

Sign-off
--------

``signoff run --only slack`` on the final database, run beside the GDS and view steps, passed
every item and failed only on the two pending rows with nothing left under them::

  FAIL  slack        57 of 59 items passed, 483 s
        fail pending/setup/*: nothing fails under the pending row congaree_ice:slack:setup/*: remove the row
        fail pending/hold/*: nothing fails under the pending row congaree_ice:slack:hold/*: remove the row
  figures: period_ns=8.333 setup_slack_ns=0.17439 hold_slack_ns=0.027659

Setup at slow is +0.174 ns in ``func`` and ``mbist`` (evict_loaded to dsl[13]), hold +0.028 ns at
fast (AHB write data into the connection table), ``scan_shift`` hold +0.040 ns at fast. The
pending list was emptied (d04c357). The full sign-off run, which ``make signoff`` had started at
00:41 with the old list, was stopped, and ``make signoff`` was started again at d04c357 at 00:47.
Every stage's input hash was unchanged, so only the sign-off run and the own checks ran again.

The full sign-off run on 3 cores took 1 h 58 min (7,095 s), from its log::

  PASS  equiv        6 of 6 items passed, 200 s
  PASS  crossings    8 of 8 items passed, 408 s
  PASS  bench        17 of 17 items passed, 547 s
  PASS  electrical   28 of 28 items passed, 976 s
  PASS  slack        57 of 57 items passed, 980 s
  PASS  lvs          12 of 12 items passed, 3253 s
  PASS  clocks       21 of 21 items passed, 3468 s
  PASS  drc          3 of 3 items passed, 6754 s
  PASS  gatesim      24 of 24 items passed, 6864 s
  FAIL  rtl          5 of 6 items passed, 6922 s
        fail registers: 2439 of 10725 registers' next states differ from the RTL: u_track_core.u_range_store.pick_queue,
             u_track_core.u_range_store.pick_queue_n, u_track_core.stored_pick, u_track_core.u_session_store.pick_forward, ...
        note: 174 registers of the RTL have no partner: u_track_core.third_seq[0], u_track_core.third_back[3], ...
        note: 41 registers of the final netlist have no partner: scan_out[7], u_track_core.u_range_store.pick_queue[0], ...
  PASS  ir           2 of 2 items passed, 6940 s
  PASS  mutants      2 of 2 items passed, 7095 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF FAIL congaree_ice (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, rebuilt, levels, faults, record

Every group but ``rtl`` passes: DRC (3 of 3 decks) and LVS (410,784 instances) on the filled GDS
with the SRAMs merged, the gate-level runs of the synthesized and final netlists with MBIST of
every macro, IR drop (VDD 7.26 mV or 0.60%, VSS 7.05 mV or 0.59%), power 120.75 mW at the
workload, port skew (0.331 ns ``core_clk``, 0.416 ns ``test_clk``) and clock slew (77 ps). The lock
check is not applicable in a worktree outside the project's root; CI compares it.

``rtl`` fails with the same 8 differing registers as on chain_pass, although the flops now carry
their register names and the synthesized netlist of this commit passes all 7 items of the group
(`flop_names <flop_names.rst>`_). Run alone on the stage databases, the group passes on
``6_1_fill.odb`` (routed, before the ECO: 7 of 7 items, 243 s), so the routed ECO breaks it. The
scan-inserted database before stitching (2_2_scan) fails on 10,494 registers and the stitched one
(3_2_stitch) on 6 registers and 531 macro inputs, before any repair, which does not bear on the
final netlist. The ECO of `eco_diodes <eco_diodes.rst>`_ passes the group. The row is back in
signoff/pending.

The own check ``fill_timing`` came after this commit. ``make fill-effect`` on the final database,
run beside the sign-off, gives setup -0.023 ns at slow at one endpoint with the fill extracted as
grounded wires, against +0.174 ns without it::

  check         WNS bare         TNS   fail    WNS fill         TNS   fail
  setup slow       0.174       0.000      0      -0.023      -0.023      1
  hold fast        0.028       0.000      0       0.039       0.000      0

The worst path, ``evict_loaded`` into ``dsl[13]``, read more than +0.2 ns before the routed ECO in
the flow's extraction with the fill margin. The ECO's ``repair_design`` found 19 fanout violations
that sign-off does not count: each of those nets has eight loads and an antenna diode, and
``repair_design`` counts the diode as a load. One of its 32 buffers (``fanout71056``, a
``buf_2``) went on this path's net and adds 0.67 ns to it. A trial of the ECO that takes the
diodes off their nets for its electrical repair, on a copy of this run's ``6_1_fill.odb``, found no
fanout violation and ended at +0.015 ns with the fill margin (`eco_diodes <eco_diodes.rst>`_).

Own checks
----------

The own checks of this commit ran on the final database after the sign-off run
(``build/own/summary.txt``), and all seven pass::

  PASS scan shift: 16 chains, 2872 shifts
  PASS utilization: frozen outline, 52.23% as built against 52.00% (reported only)
  PASS decap: 96.87% of the free row area, 2,759,615 um2 of decap
  PASS spares: 146 groups, 1.04% of the logic area, farthest cell 135.7 um, farthest row point 136.3 um

with the four-state reset check, the SRAM-pin reset check and the view checks passing as well.
Every bad-input proof of ``make own-checks-bad`` caught its bad input. ``make signoff`` ended
with exit status 2, from the sign-off run's failure alone, 2 h 12 min after its restart.
