Frozen RTL in the frozen outline, routed and signed off
=======================================================

This run took the frozen RTL (566b169) in the frozen outline with the reworked macro rows from the
placement of `row_comparison <row_comparison.rst>`_ (commit 097cc47, 6 threads) through
``make route`` at b79ecb0: spare lattice, clock tree, hold repair, global route and detailed
route on 8 threads. The finish stage (fillers, extraction, routed timing), GDS, netlists, views
and reports ran at 203c016, whose flow differs from b79ecb0 in the routed timing's fill margin and
the worst-path lists. Sign-off ran in full with ``--record`` on that database (runs/signoff.csv),
then the own checks. The routed ECO was not yet a stage of the chain at these commits, so this
database has had no repair after detailed routing.

.. image:: outline_pass.png

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage (minutes)
     - setup WNS / TNS, slow, ``func`` (ns)
     - hold slow / fast (ns)
     - notes
   * - placement (27)
     - +0.034 / 0, placement estimate, ideal clocks
     - -0.476 / -0.204
     - row_comparison
   * - clock tree (11)
     - -0.285 / -7.6
     - -0.238 / -0.142
     - core latency 3.36 ns mean, 0.45 ns spread at slow; 2,776 clock buffers
   * - hold repair (2)
     - -0.209 / -4.8
     - +0.109 / +0.100
     - 800 hold buffers
   * - global route (7)
     - -1.326 / -174 before repair, -0.911 / -157 after
     - +0.193 / +0.050 after repair
     - 6 extra congestion iterations, no overflow
   * - detailed route (135)
     - 
     - 
     - 61,762 violations after the first pass, 0 after iteration 13 (85 minutes); 58 antenna nets, then 5, then 0 in two rounds
   * - routed, flow's extraction with the fill margin
     - -0.527 / -6.1 (62 endpoints)
     - +0.093 / -0.013 (2 endpoints)
     - ``scan_shift`` hold -0.285 ns slow (40 endpoints)
   * - sign-off
     - -0.253 / -1.03 (7 endpoints)
     - see below
     - sign-off's extraction, no fill margin

From ``build/flow/reports/5_grt.txt``::

  placement estimate       setup WNS   -0.209  TNS      -4.786  hold slow   0.109  fast   0.100  typ   0.114
  global route             setup WNS   -1.326  TNS    -173.516  hold slow  -0.194  fast  -0.088  typ  -0.117
  repaired                 setup WNS   -0.911  TNS    -156.692  hold slow   0.195  fast   0.052  typ   0.110

From ``build/flow/reports/5_route.txt``::

  row area 4616567 um2, cells other than decap 1773923 um2, decap 2754990 um2 in 256909 cells, 96.9% of the free row area
  router violations: 0
  nets breaking an antenna rule: 0

From ``build/flow/reports/4_spares.txt``::

  spare groups: 147 (137 on the lattice, 4 added for reach, 6 added for the area share), 125.2 um2 each
  spare cell area: 18403 um2, 1.11% of the logic cell area
  farthest cell from a group: 135.6 um at (2972.9, 538.6)
  farthest row point from a group: 135.3 um at (2504.0, 1752.7)

Worst routed paths
------------------

From ``build/flow/reports/6_final_timing_func.txt`` (flow's extraction, slow capacitance with the
fill margin)::

  slack corner levels  cell   wire distance  start -> end
 -0.527 slow  27  7.746 0.391  186.4  u_header_assembler.end_lane[3] -> u_track_core.evict_loaded
 -0.497 slow  28  7.860 0.205  950.3  u_header_assembler.end_lane[3] -> u_straddle_store.event_grow
 -0.451 slow  28  7.825 0.204  934.6  u_header_assembler.end_lane[3] -> u_straddle_store.event_write
 -0.315 slow  28  7.680 0.202  826.3  u_header_assembler.end_lane[3] -> u_straddle_store.event_leaves
 -0.305 slow  17  4.238 0.035  395.4  seg_len[8] -> seg_ready
 -0.291 slow  39  7.789 0.096  512.9  u_header_assembler.remaining[9] -> u_header_assembler.need[10]
 -0.155 slow  27  7.484 0.203  826.5  u_header_assembler.end_lane[3] -> u_straddle_store.event_free
 -0.152 slow  32  7.643 0.062  236.3  u_pdu_tracker.end_left[0] -> u_track_core.pt_stretch[1]
 -0.147 slow  28  7.756 0.097  159.8  u_header_assembler.end_lane[3] -> u_header_assembler.lost_pending
 -0.146 slow  31  7.548 0.059  141.2  u_pdu_tracker.end_left[0] -> u_track_core.pt_stretch[6]

  -0.013 fast   4  0.495 0.029 1029.9  u_range_store.queue_ranges[52] -> u_ooo_0 A_DIN[52]
  -0.001 fast   2  0.323 0.013  697.0  u_straddle_store.queue_word[61] -> u_strad A_DIN[61]

Setup now fails on logic depth, not on wires: the worst paths spend 7.5 to 7.9 ns in 27 to 39
cells and at most 0.4 ns in wire. They start at the header assembler's end-lane register and end
on the straddle store's eviction events, where the straddle macro in row D is about 0.9 mm away.
The input path from ``seg_len`` to ``seg_ready`` spends 4.2 ns in 17 cells behind the 3.3 ns input
budget. Hold in ``func`` fails by 13 ps on two register-to-SRAM data inputs about 1 mm long.

Correlation of the worst paths
------------------------------

``make correlate`` on this run's databases, with sign-off's extraction standing in for the routed
parasitics, gives the slack of the routed database's 100 worst setup endpoints at each stage
(placement estimate with ideal clocks, global route after its repair, routed)::

  stages                        mean diff    largest       r
  placement - routed                0.029      1.710  -0.294
  global_route - routed            -0.700     -1.067   0.460
  placement - global_route          0.729      2.145   0.148
  worst slack: placement 0.034  global_route -0.911  routed -0.253

   placement     global     routed  endpoint
       0.199     -0.911     -0.253  u_track_core.evict_loaded
       0.191     -0.903     -0.229  u_track_core.u_straddle_store.event_grow
       0.456     -0.394     -0.189  seg_ready
       0.224     -0.862     -0.184  u_track_core.u_straddle_store.event_write

On second_pass the same table read a mean difference of 3.30 ns between placement and the routed
database with the fitted wire RC (4.02 ns with the platform's), and global route was 0.33 ns
optimistic. On this run the placement estimate is right on average, but the 100 endpoints lie
within 0.4 ns of each other, so the correlation coefficient says little. Global route is now 0.70
ns pessimistic against the routed database. The worst routed endpoints read about +0.2 ns at
placement and lose about 0.45 ns once the clock tree is built, which is about the tree's spread at
slow, so the next gain is in where the tree puts their launch and capture clocks.

Global route needed 6 extra congestion iterations, against 16 and 17 on freeze_route and
second_pass. Its overflow had come from the nets with pins in both bands, drawn straight across
rows B and C on the upright layers, which the SRAMs block, and moved a few at a time into the
corridors; they are routed at 2.26 times their bounding box against 1.15 for other nets
(second_pass). The reworked rows cut those nets from 1,487 to 592.

Sign-off
--------

The full sign-off run was started twice on this database, at 8 and at 6 cores, and the kernel's
out-of-memory killer stopped it both times while its DRC decks ran (the sign-off process held about
14 GB, each DRC deck up to 8 GB, and a routed ECO trial held 13 GB beside it). Neither run gave a
verdict or wrote runs/signoff.csv, and the Makefile now runs sign-off on 3 cores. The groups that
ended, from the first run's log (the second repeated them up to ``corners`` with the same results):

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - design, size, structure, placement, antenna, equiv, crossings, coverage, parasitics, corners, grid, constrained, exceptions, sdc
     - pass
   * - bench, gatesim
     - pass, 17 of 17 and 24 of 24 (MBIST on the final netlist included); beat rate 100%, verdict latency 6
   * - power
     - pass
   * - slack
     - setup -0.253 ns at slow in ``func`` and ``mbist`` (7 endpoints, -1.03 ns in all); hold -0.013 ns at fast in ``func`` and ``mbist`` (2 endpoints); hold in ``scan_shift`` -0.314 / -0.195 / -0.163 ns at slow / typ / fast (42 to 49 endpoints, ``ahb_hwdata`` into ``u_ahb_crossing.xfer_wdata``); output setup and hold pass
   * - electrical
     - 1 pin over capacitance (``u_straddle_store.event_span[2]`` at 304.3 fF against 300), and 15 scan ports that meet logic with no port buffer
   * - clocks
     - port skew and clock pin slew pass
   * - lvs (a later run of the lvs, ir and routing groups alone, at 3 cores)
     - pass, 12 of 12, the SRAMs as the kit's black boxes
   * - rtl, mutants, macros, routing, ir, drc, levels, goals
     - no verdict (runs stopped; the IR and routing groups had not ended when this record was written); of the DRC decks, the three that ended reported no error

The electrical group's port-buffer item comes from the scan stitch, which connects the scan ports
after the port buffers are put in; the flow now buffers them at legal placement (tried on this
run's placement: 7 scan inputs and 10 scan outputs buffered, the chains still walk end to end).
