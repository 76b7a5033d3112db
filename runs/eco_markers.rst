Marker ECO on release 1.0's routed database, first run
========================================================

This is the first run of the marker ECO's physical stages on release 1.0's own ``6_final.odb``,
rebuilt from an empty build folder by ``make route`` at commit e3cb1bb and then taken through
``make eco-markers-db`` at commits f2bc28f to 1eb1c32. It is a working run, not the release run:
the stages changed while it ran, as the sections below say, and the record ends where the session
did.

Release 1.0 rebuilt
-------------------

``make route`` started at 02:48 and wrote ``6_final.odb`` at 07:59, with the patched synthesis, a
trial placement on the clock-tree database and a sign-off check beside it. Detailed route took
2 h 33 min and the routed ECO 78 min 55 s (1 h 54 min and 58 min on rel3, with nothing beside
them). The database reads as rel3's did: +0.015 ns setup at slow and +0.012 ns hold at fast with
the flow's extraction, and the routed ECO's hold round reached +0.050 ns at fast on estimates.

Cone copy and placement
-----------------------

The cone copy on the routed database gives the same edit as on the clock-tree database of
eco_markers_cones (6,663 gates, 355 flops and 2 ties added, 292 gates swept, 726 old nets reused
after ABC proofs, 23 legacy cuts). The placement stage changed twice in this run.

The first placement seeded each new cell at the mean of its neighbours' pins. On a clock-tree
trial its new logic read -10.9 ns of setup before repair, on a path of 36 size-1 gates from
``interval[0]`` to ``declared_remainder[1]`` whose nets ran up to 0.09 pF. The patched netlist
itself has +0.9 ns on that path at slow with ideal wires, so the cells were too far apart. The
global placer now places the new cells among release 1.0's cells, which are held, with decap and
filler out of the rows meanwhile and back at their own places afterwards.

On the routed database the decap and filler fill every gap, and taking room by a search around each
group of new cells moved them 71 um on average from the placer's places. Room is now taken right
under each placed cell first (``room_under``), and the search serves only where that fails.

.. list-table::
   :header-rows: 1

   * - placement on release 1.0's routed database
     - room around groups
     - room under each cell
   * - legalization moves, mean and largest (um)
     - 71.0, 370.9
     - 4.8, 206.8
   * - slew and capacitance misses before electrical repair
     - 1,044 and 60
     - 732 and 35
   * - cells added or resized by that repair
     - 819
     - 769
   * - decap and filler cells taken out (decap)
     - 21,099 (17,467)
     - 14,060 (12,814)
   * - nets whose pins differ from release 1.0
     - 9,364
     - 9,330

The 355 new flops went onto 82 existing clock leaves and 35 new leaf buffers, and all of them into
the scan chains. The decap share of the free row area is 99.45% after placement.

Repair ahead of the route
-------------------------

The new stage ``eco_1_timing`` times release 1.0's nets with its extraction and the 9,586 changed
nets with placement estimates, sizes the new logic on every failing endpoint, repairs hold to
0.075 ns (the 0.035 ns target and the 0.040 ns that release 1.0's routed ECO lost from estimate to
extraction), and then alternates sizing and legalizing. From its report (ns, slow setup with the
flow's fill margin)::

  estimated                      setup WNS   -4.656  TNS    -545.637  hold  slow   0.048 (0)  fast  -0.002 (2)  typ   0.019 (0)
  new logic sized                setup WNS    0.000  TNS       0.000  hold  slow   0.048 (0)  fast  -0.002 (2)  typ   0.019 (0)
  hold round 1                   setup WNS    0.000  TNS       0.000  hold  slow   0.236 (0)  fast   0.075 (0)  typ   0.127 (0)
  legalized 1                    setup WNS   -0.698  TNS     -43.605  hold  slow   0.236 (0)  fast   0.075 (0)  typ   0.127 (0)
  sized again 1                  setup WNS    0.000  TNS       0.000  hold  slow   0.236 (0)  fast   0.075 (0)  typ   0.127 (0)
  legalized 2                    setup WNS   -0.090  TNS      -0.479  hold  slow   0.236 (0)  fast   0.075 (0)  typ   0.127 (0)
  sized again 2                  setup WNS   -0.014  TNS      -0.030  hold  slow   0.236 (0)  fast   0.075 (0)  typ   0.127 (0)
  legalized 3                    setup WNS   -0.142  TNS      -1.026  hold  slow   0.236 (0)  fast   0.075 (0)  typ   0.127 (0)

Each legalization gives some cells of release 1.0 their old master back where the larger one does
not fit (59 in all), and those are then held at their size. The setup left after the last pass is
for the routed repair. The first try of this stage stopped in ``repair_design`` with EST-0104,
because the antenna diodes were taken off their nets after the estimator had started; they now
come off before it and go back after the repair.

Sign-off checks run so far
--------------------------

``signoff run signoff/congaree_ice_markers.toml --only equiv,frozen,placement,size,structure`` on
the placement stage's database (a stand-in for the final one, in a worktree whose
``build/eco/markers/flow/6_final.odb`` named it)::

  PASS  size         2 of 2 items passed, 30 s
  PASS  placement    3 of 3 items passed, 58 s
  PASS  structure    7 of 7 items passed, 58 s
  FAIL  frozen       4 of 5 items passed, 177 s
        fail placement: 292 changes: _170277_ (removed), _170279_ (removed), _170286_ (removed), _171847_ (removed), _171848_ (removed) and 287 more
  ERROR equiv        5 of 6 items passed, 718 s
        error registers: 52 of 10969 registers' next states are undecided: u_track_core.u_header_assembler.lost_pending, u_track_core.u_header_assembler.open, u_track_core.u_header_assembler.slot_valid, u_track_core.u_header_assembler.sync, u_track_core.u_session_store.queued_data[124] and 47 more

The ``frozen`` placement item names exactly the 292 swept gates, which the generated except list
will hold once the run has its change list. The 14,060 decap and filler cells taken out for room
are not counted, as the configuration's comment says.

The ``equiv`` error is the one seen before on a stand-in. The 52 registers (the header assembler's
``sync``, ``open``, ``slot_valid`` and ``lost_pending``, four bits of the session store's queued
word, five straddle-store events and 39 bits of the verdict buffer) keep release 1.0's logic, which
the ECO did not copy, and sign-off compares it with the patched synthesis, whose structure for the
same logic differs. Each of their cones holds 1,400 to 2,100 gates of the patched netlist, 8,236
together. Sign-off's prover (ABC ``&fraig -x -C 50000`` and ``&sat -a -z -C 50000``) had written
nothing when its time-out came. The same command on the stand-in's miter, run by hand, had
written nothing after 50 min either, so ``patience`` would not settle it. Copying those cones as well would
add about 8,000 cells, against the 9,400 of the configuration's goal.

Route
-----

The route stage recreated the 9,692 changed nets, and the incremental global route took 5 s. The
detailed route came down from 21,532 violations after its first iteration to 513 after the fourth,
and then stopped on its connectivity check (DRT-0206) after 41 min::

  Error: _081387_ 1 pin not visited #guides = 3
  ...
  INSTTERM: (INST/CELL/TERM/NET) _171579_ sg13g2_nor2_1 Y _095157_
  [ERROR DRT-0206] checkConnectivity error.

The eight nets are release 1.0's, with the same pins as before, and lie on cells that the repair
ahead of the route had resized (``_170455_`` is a ``sg13g2_nand2_1`` in release 1.0 and a
``sg13g2_nand2_2`` now). Their old wires no longer reach the new pin shapes, and only nets whose pin
names differ had been listed for the route. The repair stage now lists every net of a release 1.0
cell whose size or place differs as well.

The route also carried one tie-high net of 356 pins, ``eco_markers_high``, which the cone copy
gave every new flop's reset. The placement now gives each load of a new tie net its own tie cell
beside it, as release 1.0's ties are: on the routed database it added 711 ties and took out the 355
that the scan stitch left without a load.

Both changes were run by hand on the routed database, in a scratch folder: the placement with the
split ties, then the repair ahead of the route, which now ends at -0.047 ns (TNS -0.080 ns) with the
fill margin and 0.075 ns of hold at fast on estimates, with 49 cells of release 1.0 at another
size and 10,225 nets to route. A second route of the first run's repaired database, with the nets
of its 47 resized cells added by hand (9,791 nets), was started at the end of the session to see
whether the connectivity error goes. It went: the router passed the fourth iteration without it,
and its violations after each iteration were 17,893, 10,851, 11,120, 463, 76, 59, 49, 47, 47, 24,
17 and 17, at 10:16 when the session ended it. Its antenna rounds were not reached.

Not done in this run
--------------------

The route to its end, the routed repair, the finish, the ECO's change list and except list, the
full sign-off, the own checks and the release run. The next run starts again at the placement
stage, which the tie change alters.
