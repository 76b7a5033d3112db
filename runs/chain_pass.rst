Frozen RTL through the whole chain from a clean checkout
========================================================

This run is one ``make signoff`` of commit 9a88c9b from a clean checkout with an empty build
folder, on 6 threads (detailed route on 8), beside other work on the machine. It is the first run
of the frozen RTL in the frozen outline with the routed ECO, the scan port buffers and the
revised global-route repair in the chain. The setup repair after the tree of
`tree_setup <tree_setup.rst>`_ and the ECO's hold tolerance came later and are not in it.

.. image:: chain_pass.png

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage (minutes)
     - setup WNS / TNS, slow, ``func`` (ns)
     - hold slow / fast (ns)
     - notes
   * - synthesis to detailed placement (23)
     -
     -
     - global placement stopped on divergence at an overflow of 0.212, as on outline_pass
   * - clock tree (11)
     - -0.329 / -10.9
     - -0.196 / -0.140
     - core latency 3.39 ns mean, 0.47 ns spread at slow; 2,196 tree buffers
   * - hold repair (2)
     - -0.241 / -8.2
     - +0.148 / +0.100
     -
   * - global route (7)
     - -1.288 / -195 before repair, -0.819 / -174 after
     - +0.141 / +0.051 after repair
     - 15 slew pins left after legalization, 2 SRAM pins buffered
   * - detailed route (144)
     -
     -
     - 0 violations, 0 antenna nets after 2 repair rounds
   * - routed, flow's extraction with the fill margin (7)
     - -0.338 / -10.5 (111 endpoints)
     - +0.063 / -0.038 (3 endpoints)
     - ``scan_shift`` hold -0.435 ns slow (49 endpoints)
   * - routed ECO (70)
     - -0.344 / -10.0 (111 endpoints)
     - +0.062 / -0.038 (3 endpoints)
     - its hold round was taken out (see below); ``scan_shift`` hold -0.424 ns slow (48 endpoints); no slew or capacitance pin left

From ``build/flow/reports/6_eco.txt``::

  routed, extracted              setup WNS   -0.338  TNS     -10.516  hold  slow  -0.435 (49)  fast  -0.197 (59)  typ  -0.268 (53)
  after repair_design            setup WNS   -0.338  TNS     -10.743  hold  slow  -0.435 (49)  fast  -0.197 (59)  typ  -0.268 (53)
  hold round 1, before undo      setup WNS   -0.338  TNS     -10.900  hold  slow   0.173 (0)  fast   0.050 (0)  typ   0.099 (0)
  hold round 1, taken out        setup WNS   -0.338  TNS     -10.743  hold  slow  -0.425 (47)  fast  -0.190 (52)  typ  -0.258 (47)
  after setup repair             setup WNS   -0.322  TNS     -10.365  hold  slow  -0.425 (47)  fast  -0.190 (52)  typ  -0.258 (47)
  hold round 1 refused: setup WNS -0.338 to -0.338 ns, TNS -10.743 to -10.900 ns, 98 cells removed
  decap cells taken out 256383, put in 256354, 96.9% of the free row area
  router violations: 0
  nets breaking an antenna rule: 0
  run time to the routed database: 69 min 43 s

Hold in the ECO
---------------

The ECO's hold round met hold at every corner in every mode (98 cells), left the worst setup
slack where it was and took the setup TNS from -10.74 to -10.90 ns, 1.5% of it. The stage then
refused the round, since its tolerance on the total was 0.5%, and took the cells out again, so
this database keeps the hold misses that the round had mended. The tolerance is now 3% of the
total, with the worst slack still held to 10 ps. The undo itself worked here with
``remove_buffers``; the database-level undo that ``make eco-bad`` needed came after this commit.

Worst routed paths
------------------

From ``build/flow/reports/6_eco_timing_func.txt`` (flow's extraction, slow capacitance with the
fill margin)::

   slack corner levels    cell    wire distance  start -> end
  -0.344 slow      25   7.589   0.324     99.0  u_track_core.pt_data[41] -> u_track_core.evict_loaded
  -0.306 slow      30   7.828   0.051    336.9  u_pdu_tracker.marker_distance[3] -> u_track_core.final_next_marker[28]
  -0.288 slow      31   7.655   0.085    964.7  u_track_core.third_ahead[0] -> u_track_core.pt_data[26]
  -0.271 slow      31   7.678   0.070    233.4  u_pdu_tracker.end_left[0] -> u_track_core.pt_stretch[2]
  -0.246 slow      32   7.626   0.105   1341.8  u_track_core.third_ahead[0] -> u_track_core.pt_data[12]
  -0.240 slow      20   4.236   0.013    132.7  seg_len[2] -> u_ingress.beats_to_last[12]
  -0.212 slow      26   7.730   0.228    831.3  u_track_core.pt_data[41] -> u_straddle_store.event_grow

  -0.038 fast       3   0.388   0.031   1144.2  u_range_store.queue_ranges[46] -> u_ooo_0 A_DIN[46]
  -0.023 fast       4   0.401   0.029    930.2  u_range_store.queue_ranges[34] -> u_ooo_0 A_DIN[34]

The setup misses are the same class as on outline_pass: 25 to 32 cells with under 0.35 ns of wire,
which the hold stage of this commit repaired only at its worst endpoint. `tree_setup
<tree_setup.rst>`_ takes the same class to +0.048 ns at the hold stage of outline_pass's tree.

Sign-off
--------

``make signoff`` went on to the GDS with fill (density deck clean), netlists, views and reports,
and started the sign-off run on 3 cores at 17:33, 5 h 9 min after the checkout. The groups that
had ended when this record was first written, from the run's log::

  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    7 of 7 items passed, 39 s
  PASS  equiv        6 of 6 items passed, 114 s
  PASS  placement    3 of 3 items passed, 136 s
  PASS  crossings    8 of 8 items passed, 148 s
  PASS  bench        17 of 17 items passed, 386 s
  PASS  antenna      1 of 1 items passed, 449 s
  PASS  coverage     3 of 3 items passed, 678 s
  PASS  grid         7 of 7 items passed, 783 s
  PASS  power        4 of 4 items passed, 790 s

Then, at 1,493 s::

  PASS  parasitics   3 of 3 items passed, 1493 s
  FAIL  electrical   28 of 29 items passed, 1493 s
        fail pending/*: nothing fails under the pending row congaree_ice:electrical:*: remove the row
  OPEN  slack        48 of 57 items passed, 1495 s
        fail setup/func/slow_1p08V_125C: -0.1694 ns (at least 0), seg_len[2] to u_ingress.beats_to_last[12]$_DFFE_PN0P_/D; 6 of 23570 endpoints miss, by 0.3618 ns in all
        fail hold/func/fast_1p32V_m40C: -0.037803 ns (at least 0), u_track_core.u_range_store.queue_ranges[46]$_DFF_P_/Q to u_track_core.u_range_store.u_ooo_0.u_macro/A_DIN[46]; 3 of 23565 endpoints miss, by 0.06132 ns in all
        fail hold/scan_shift/slow_1p08V_125C: -0.43398 ns (at least 0), ahb_hwdata[13] to u_ahb_crossing.xfer_wdata[13]$_DFFE_PP_/D; 50 of 21237 endpoints miss, by 15.08 ns in all
  PASS  corners      15 of 15 items passed, 1496 s

Every electrical item passes: slew, capacitance, fanout and a buffer at every port, the scan ports
included, so the electrical class is closed and its pending row is removed (the FAIL is the
pending row with nothing under it). Setup at slow misses at 6 endpoints by 0.36 ns in all, against
7 endpoints and 1.03 ns on outline_pass::

  -0.169  seg_len[2] -> u_ingress.beats_to_last[12]
  -0.067  u_track_core.pt_data[41] -> u_track_core.evict_loaded
  -0.049  u_pdu_tracker.marker_distance[3] -> u_track_core.final_next_marker[28]
  -0.033  u_track_core.third_ahead[0] -> u_track_core.pt_data[12]
  -0.030  u_track_core.third_ahead[0] -> u_track_core.pt_data[26]

The worst is an input path that carries two hold delay cells (0.72 and 0.64 ns) put in by the hold
stage's first pass, which had no setup margin at this commit. That pass now keeps 0.3 ns of setup
(tree_setup). Hold misses are those that the ECO's refused round had mended.

Later groups::

  PASS  lvs          12 of 12 items passed, 3295 s
  PASS  ir           2 of 2 items passed, 3529 s
  PASS  clocks       21 of 21 items passed, 4492 s
  PASS  constrained  26 of 26 items passed, 4492 s
  PASS  exceptions   3 of 3 items passed, 4492 s
  PASS  sdc          31 of 31 items passed, 4492 s
  PASS  drc          3 of 3 items passed, 6011 s
  PASS  macros       15 of 15 items passed, 6206 s

From sign-off's IR logs (``ir/VDD.log``, ``ir/VSS.log``), static at the workload::

  VDD  Worstcase IR drop: 6.59e-03 V   Percentage drop  : 0.55 %
  VSS  Worstcase IR drop: 7.08e-03 V   Percentage drop  : 0.59 %

The last groups and the verdict::

  PASS  routing      6 of 6 items passed, 6525 s
  PASS  gatesim      24 of 24 items passed, 6628 s
  FAIL  rtl          5 of 6 items passed, 6702 s
        fail registers: 2689 of 10723 registers' next states differ from the RTL: u_track_core.load_slot, u_track_core.stored_pick, u_track_core.u_range_store.pick_queue, u_track_core.u_range_store.pick_queue_n, u_track_core.u_session_store.pick_forward and 2684 more
        note: 176 registers of the RTL have no partner: u_track_core.third_seq[0], u_track_core.third_back[3], ...
        note: 43 registers of the final netlist have no partner: scan_out[7], u_track_core.load_slot[0], ...
  PASS  mutants      2 of 2 items passed, 6816 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF FAIL congaree_ice (not signed off): 25 passed; failed: rtl, electrical; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The sign-off run took 1 h 54 min on 3 cores. DRC, LVS, IR drop, routing, the gate-level runs with
MBIST and the outline goals pass, the first full verdicts on the frozen RTL. ``electrical`` fails
only on its pending row, which had nothing left under it. ``rtl`` compared the final netlist with
the RTL for the first time on the frozen RTL (second_pass stopped on a naming fault, outline_pass
was stopped before it ended). Of its 2,957 unproved points, 8 registers differ, 2,681 are
unmatched and 49 undecided; the equivalence of the final netlist with the synthesized one passes.
The registers that only the netlist has carry the names of nets that connect submodule ports, which
points to the names that synthesis gives the flops after flattening. One case read in the sources
supports it: ``load_slot`` is the tracker's combinational copy of its register ``stored_slot``,
and the netlist's flop is ``u_track_core.load_slot[0]$_DFF_P_``, named after the parent's net,
because flow/synth.tcl names each flop after its output net once the design is flat. The other
misses have not been traced, and the item is pending with this reason.

The own checks then ran on the same database (``build/own/summary.txt`` and their logs), and all
six pass::

  PASS scan shift: 16 chains, 2872 shifts
  PASS utilization: frozen outline, 52.38% as built against 52.00% (reported only)
  PASS decap: 96.84% of the free row area, 2,748,747 um2 of decap
  PASS spares: 147 groups, 1.05% of the logic area, farthest cell 135.8 um, farthest row point 135.9 um

with the four-state reset check and the SRAM-pin reset check passing as well. The spare reach is
measured after the routed ECO. The bad-input proofs of the own checks were still running when this
record was written.

A routed trial of tree_setup's global route (detailed route on 6 threads beside this run) reached
0 router violations and was in its antenna rounds when it was stopped at 17:52, with 10 GB of
memory left, so that the sign-off run's DRC decks would not meet the out-of-memory killer again.
