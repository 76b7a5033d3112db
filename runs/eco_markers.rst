Marker ECO on release 1.0's routed database
===========================================

Two working runs of the marker ECO's physical stages on release 1.0's own ``6_final.odb``, which
``make route`` rebuilt from an empty build folder at commit e3cb1bb (02:48 to 07:59 on 2026-12-27,
with other jobs beside it). Neither is the release run: the stages changed between and within them,
as the sections below say. The first run ended in its route; the second reached a routed, repaired,
filled database and its sign-off, which misses setup in the new logic by 0.675 ns.

.. image:: eco_markers.png

The picture is the second run's final database (``eco/markers/cells_png.py`` on its DEF and change
list): the twelve macros in grey, the cells that the ECO added in red (decap, filler, diodes and ties
left out) and the cells of release 1.0 that it resized in blue. The new logic sits in the west of
band S, between the session and range macros of rows C and D and the LUN and connection rows at the
bottom, with a tail along the band to the east and repair buffers spread over the die.

Release 1.0 rebuilt
-------------------

Detailed route took 2 h 33 min and the routed ECO 78 min 55 s (1 h 54 min and 58 min on rel3, with
nothing beside them). The database reads as rel3's did: +0.015 ns setup at slow and +0.012 ns hold
at fast with the flow's extraction.

First run
---------

The cone copy gives the same edit as on the clock-tree database of eco_markers_cones: 6,663 gates,
355 flops and 2 ties added, 292 gates swept, 726 old nets reused after ABC proofs, 23 legacy cuts.
Three faults were found and fixed in this run:

- The first placement seeded each new cell at the mean of its neighbours' pins, and the new logic
  read -10.9 ns before repair on a clock-tree trial. The global placer now places the new cells among
  release 1.0's held cells, decap and filler out of the rows meanwhile and back at their places.
  Room is then taken right under each placed cell (legalization moves 4.8 um on average, against
  71 um with a search round groups of cells).
- A repair stage ahead of the route (``eco_1_timing``) times release 1.0's nets on its extraction
  and the changed nets on placement estimates, sizes the new logic, repairs hold to 0.075 ns (the
  0.035 ns target and 0.040 ns for routing) and alternates sizing and legalizing.
- The detailed route stopped on its connectivity check (DRT-0206) on eight release 1.0 nets whose
  cells the repair had resized, since only nets with new pin names were listed for routing. The
  nets of every resized release 1.0 cell are listed now. The cone copy's single tie-high net of
  356 pins became one tie per load.

Sign-off's ``frozen`` placement item named exactly the 292 swept gates on the placement stage's
database, and ``equiv`` left 52 registers of release 1.0's untouched logic undecided against the
patched synthesis (the tool row in signoff/pending).

Second run: the chain through make
----------------------------------

``make eco-markers-db`` at 2b5e105 from the placement stage, the routed repair again at 053d072 after
its first try stopped, then the finish rules on the ECO folder, the report at 0b67fb0 and a sign-off
run at 0b67fb0 on 6 cores. Stage by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - placement (``eco_1_place``)
     - 5 min 32 s
     - 7,020 cells placed, 5.3 um mean move; 355 flops on 82 existing and 35 new clock leaves and in
       the scan chains; 711 ties added, 355 taken out; 769 cells added or resized by the electrical
       repair; 13,984 decap and filler cells out for room
   * - repair ahead of the route (``eco_1_timing``)
     - 13 min 36 s
     - setup -4.729 to -0.047 ns (flow's fill margin), hold at fast 0.075 ns on estimates; 49 cells of
       release 1.0 resized; 10,225 nets to route
   * - route (``eco_2_route``)
     - 65 min 18 s
     - detailed route 41 min 41 s on 12 threads, then one antenna round (38 nets, 22 min 48 s);
       0 violations, 0 antenna nets, 0 unrouted nets, no cell of release 1.0 moved
   * - routed repair, first try
     - about 60 min
     - stopped after its route and antenna round: the filler went on top of the decap that the
       antenna round had put in (DPL-0033)
   * - routed repair (``eco_3_repair``, one round)
     - 72 min 45 s
     - 606 cells added or resized, 1,263 nets routed again, one antenna round; setup -0.850 ns
       and hold at fast 0.037 ns extracted
   * - finish (GDS with fill, netlists, parasitics, views, layout reports)
     - 20 min 30 s
     - density deck and fill report clean

The first try of the routed repair lost its hour to the detailed placer, which reads the database
only at its first call in a session. The decap that ``insert_decap`` created after the antenna round
was unknown to it, so ``filler_placement`` put filler on top. The repair now has the placer read the
database again (a legalization with every cell held) before the filler; a scratch test on the route
stage's database gave DPL-0033 without it and a clean placement with it.

Setup: estimates against the routed wires
-----------------------------------------

The route read far worse than the repair ahead of it had estimated. From the routed repair's report
(ns, slow, flow's fill margin)::

  routed, extracted              setup WNS   -2.359  TNS    -100.417  hold  slow   0.236  fast   0.037  typ   0.113
  after repair_design            setup WNS   -0.993  TNS     -68.444  hold  slow   0.236  fast   0.060  typ   0.127
  after setup repair             setup WNS    0.056  TNS       0.000  hold  slow   0.236  fast   0.060  typ   0.127
  legalized 1                    setup WNS   -0.250  TNS      -4.828
  sized again 1                  setup WNS   -0.059  TNS      -0.082
  legalized 3                    setup WNS   -0.063  TNS      -0.089
  routed again, extracted        setup WNS   -0.850  TNS     -21.773  hold  slow   0.237  fast   0.037  typ   0.111

The repair ahead of the route had left -0.047 ns on ``u_pdu_tracker.count_armed``, which read
-2.359 ns extracted. On that path a ``nor4_2`` of the new logic drives one pin 246 um away (257 um
between the pins) over a net of 0.205 pF extracted, a 2.67 ns slew, and a ``nand4_1`` drives
0.078 pF. Over 512 sampled nets of the route's list, the extracted wire capacitance is 1.15 times the
placement estimate at the median, and 1.09 to 1.19 times in sum for every length class (under 20 um,
20 to 100, 100 to 300, over 300 um), so the estimates are close on most nets, and a few nets
far off decide the paths. Timed in a scratch session with global routes of the changed nets (their
parasitics written as SPEF by ``estimate_parasitics -global_routing`` and read over release 1.0's
extraction), the same placement read -2.121 ns on that path and 0.217 pF on that net, with 86
endpoints failing against the route's 303: the global route of that net is long as well. The routed length of the net was not measured.
Global routes are therefore the estimate that the repairs need.

Two ways of repairing on them were tried in scratch runs of ``eco_1_timing`` and not kept:

- Global-route SPEF of the changed nets read over the extraction before each sizing pass: the
  sizing still saw placement estimates, since the resizer estimates again every net that was made
  or changed in the session, and the pass ended at -0.851 ns on global routes. The new clock leaves,
  timed on global routes, also gave hold misses at about 800 endpoints (-0.197 ns at fast) that the
  routed database does not have.
- The resizer on global routes: it stopped with RSZ-0074 on a release 1.0 net (``_045733_``) that
  the incremental global route had not routed.

The committed stages are the ones that ran. The next step is a full global route of the ECO's
placement in the repair stages, so that the resizer can size on global routes for every net, with
the clock nets kept on their estimates.

Timing of the final database
----------------------------

From ``make eco-markers-report`` (flow's extraction of the final database and of release 1.0's,
``func``), the ten worst setup paths at slow through the changed cones::

  -0.675 slow  u_pdu_tracker.interval[0] -> u_pdu_tracker.range_remainder[4]
  -0.617 slow  u_pdu_tracker.range_remainder[2] -> u_pdu_tracker.count_stretch[3]
  -0.517 slow  u_pdu_tracker.range_digits[14] -> u_pdu_tracker.range_remainder[4]
  -0.439 slow  u_pdu_tracker.interval[0] -> u_pdu_tracker.range_remainder[5]
  -0.362 slow  u_pdu_tracker.interval[0] -> u_pdu_tracker.next_marker[26]
  -0.338 slow  u_pdu_tracker.interval[0] -> u_pdu_tracker.next_marker[25]
  -0.321 slow  u_pdu_tracker.range_digits[14] -> u_pdu_tracker.range_remainder[5]
  -0.301 slow  u_pdu_tracker.interval[0] -> u_pdu_tracker.lattice
  -0.296 slow  u_pdu_tracker.interval[0] -> u_pdu_tracker.next_marker[10]
  -0.290 slow  u_pdu_tracker.interval[0] -> u_pdu_tracker.next_marker[14]

(all under ``u_track_core``). Corner by corner, ECO against release 1.0::

  ECO          slow setup -0.675 (37 endpoints)  hold 0.222   fast setup 2.576  hold 0.045   typ hold 0.111
  release 1.0  slow setup  0.286                 hold 0.024   fast setup 2.582  hold 0.012   typ hold 0.029

Hold at fast rose from 0.012 ns to 0.045 ns: the ECO's hold rounds repaired to their margin over the
whole design, release 1.0's thinnest path (AHB write data into the connection table) included, and
the route and routed repair lost 0.024 ns of the 0.060 ns estimated at fast. The worst setup path
outside the changed cones is +0.030 ns (``u_track_core.third_seq[9]`` to
``u_pdu_tracker.distance_plus[13]``), against release 1.0's +0.286 ns (``ahb_haddr[6]``): the net of
``third_seq[9]`` gained loads of the new logic and was routed again, so release 1.0's paths through
it slowed. The report's other modes were not written in this run: the report was stopped while the
sign-off's DRC decks needed the memory.

Sign-off of the second run's database
-------------------------------------

``signoff run signoff/congaree_ice_markers.toml -j 6`` at 0b67fb0, with the except list generated
from this run's change list (292 swept gates) and without ``--record``:

It took 1 h 23 min 37 s. From its log, in the order the groups ended::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  bench        17 of 17 items passed, 58 s
  PASS  structure    7 of 7 items passed, 63 s
  PASS  antenna      1 of 1 items passed, 150 s
  PASS  crossings    8 of 8 items passed, 218 s
  PASS  placement    3 of 3 items passed, 234 s
  PASS  frozen       6 of 6 items passed, 432 s
  PASS  coverage     3 of 3 items passed, 438 s
  PASS  parasitics   3 of 3 items passed, 538 s
  PASS  electrical   28 of 28 items passed, 539 s
  FAIL  slack        55 of 57 items passed, 544 s
        fail setup/func/slow_1p08V_125C: -0.67473 ns (at least 0), u_track_core.u_pdu_tracker.interval[0]$_DFFE_PP_/Q
             to u_track_core.u_pdu_tracker.range_remainder[4]$_SDFFE_PP0P_/D; 37 of 24278 endpoints miss, by 7.252 ns in all
        fail setup/mbist/slow_1p08V_125C: the same path
  PASS  corners      15 of 15 items passed, 545 s
  PASS  grid         7 of 7 items passed, 774 s
  OPEN  equiv        5 of 6 items passed, 884 s
        error registers: 52 of 10969 registers' next states are undecided: u_track_core.u_header_assembler.lost_pending, ...
  PASS  power        4 of 4 items passed, 1049 s
  PASS  constrained  26 of 26 items passed, 1272 s
  PASS  clocks       21 of 21 items passed, 1272 s
  PASS  exceptions   3 of 3 items passed, 1272 s
  PASS  sdc          31 of 31 items passed, 1273 s
  PASS  lvs          12 of 12 items passed, 1876 s
  PASS  macros       15 of 15 items passed, 2352 s
  PASS  gatesim      24 of 24 items passed, 2585 s
  PASS  ir           2 of 2 items passed, 2587 s
  PASS  routing      6 of 6 items passed, 3623 s
  PASS  rtl          7 of 7 items passed, 3766 s
        note: not a full proof: 22 of 36861 compare points rest on 20000 random cycles (u_track_core.u_header_assembler.lost_pending, ...)
  PASS  mutants      2 of 2 items passed, 3788 s
  PASS  drc          3 of 3 items passed, 5004 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for congaree_ice_markers: run once with --record, and commit it
  SIGNOFF FAIL congaree_ice_markers (not signed off): 28 passed; failed: slack, record; open: equiv

``frozen`` passes with the generated except list: ports, pins, pin order, outline and placement of
release 1.0 are kept. The goals pass: 8,840 cells added (at most 9,400), 292 removed, 121 resized,
0 moved, 13,525 nets routed again, hold 0.037 ns at fast in ``scan_shift`` and 0.050 ns in ``func``
and ``mbist`` (at least 0.030), beat rate 100% and verdict latency 6 cycles. Setup misses only in the
new logic, as the flow's timing says. ``equiv`` is the tool row of signoff/pending. ``record``
fails because this run was made without ``--record``, which ``make signoff`` passes. ``rtl`` rests
22 compare points on random cycles, against 14 on rel3, in the same header-assembler registers.
Power at the workload is 124.67 mW, against release 1.0's 120.73 mW.

The extra DRC decks are the long pole: ``drc`` ended after 83 min, when every other group had
ended by 63 min. Memory reached 45.8 GB of the machine's 47 GB, with three extra decks at once beside
the sign-off process (16.5 GB); nothing else of the project's ran beside it after 16:24, when the
report was stopped to leave room. The sign-off of ``make signoff`` now runs alone, on 5 cores.

Own checks on the second run's database
---------------------------------------

``make eco-markers-own-checks`` after the sign-off (``build/eco/markers/own/summary.txt``, the lines
that each check ends with)::

  PASS scan shift: 16 chains, 3420 shifts
  PASS reset: control outputs known for 400 core and 330 fabric cycles after release
  PASS sram pins
  PASS utilization: frozen outline, 53.77% as built against 52.00% (reported only)
  PASS decap: 96.39% of the free row area, 2,646,250 um2 of decap
  FAIL spares: 0.99% of the logic area (at least 1.00%), farthest cell 135.7 um, farthest row point 136.3 um
  PASS views: every view present and of its corner
  FAIL setup slow: -0.719 ns with the fill (54 endpoints failing), -0.675 ns without
  PASS hold fast: +0.063 ns with the fill (0 endpoints failing), +0.045 ns without
  PASS equivalence: all 36772 compare points of the new netlist are proven equal in the database netlist

Seven of nine pass. ``fill_timing`` fails with the setup miss above.

The spares fall short of their area: the ECO added logic area and no spare cells, so the 1,022
spares of release 1.0 (18,278 um2) are now 0.99% of the logic area, against at least 1.00%. About
250 um2 of spares, a group or two, would restore it; the ECO's placement does not add them yet.

The own check ``equiv_registers`` (``make eco-markers-equiv-final``), which stands in for the tool
row, proves all 36,772 compare points of the patched synthesis equal in the final netlist in about
a minute (ABC ``&cec``; the 438 points without a counterpart are the inputs of the 146 spare flops).

A third way of repairing on global routes was tried after the sign-off, in a scratch run of the
repair ahead of the route with a full global route of the ECO's placement: it read -0.572 ns where
the route gave -2.359 ns, so it estimates the detours worse than the incremental route of the
changed nets alone; clock nets found by their type and pins were kept on estimates (93), and hold at
fast still read -0.222 ns at about 1,000 endpoints; and the resizer on global routes stopped on the
same net ``_045733_`` (RSZ-0074), whose global route reaches one of its three pins.

Not done in this run
--------------------

Setup closure of the new logic, the spares' area, the bad-input proofs of the own checks on the
ECO's database, a sign-off with ``--record``, the release run and a clean ``make signoff``. With a
round of the routed repair, the ECO's stages took 3 h 10 min after release 1.0's database (3 h 52 min
on rel3) and the sign-off 1 h 24 min, which does not fit a session.

After these runs
----------------

The marker count was then merged into the sources (rtl/ and tb/, commit 4122c04) together with six
repairs at the ports, and the whole design is laid out anew by the regular flow (run rel4), so the
ECO is not continued. Its scripts, patches, make rules (``eco/markers/logic.mk`` and
``eco/markers/markers.mk``, included from mk/ at the time) and sign-off configuration
(``eco/markers/congaree_ice_markers.toml``) stay in eco/markers/, outside the build and CI; they run
as recorded above at commit 4c524b3, where ``make signoff`` is the ECO's chain.
