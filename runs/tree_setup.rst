Setup repair after the tree
===========================

outline_pass missed setup at slow by 0.253 ns at sign-off and by 0.527 ns in the flow's routed
timing with the fill margin. This run rebuilt its hold stage from its own ``4_2_cts.odb`` with the
new setup repair and then ran global route on the result, on 4 threads. Nothing of it has been
routed in detail or signed off yet.

Cause
-----

We read the 20 worst setup endpoints at slow in ``func`` on the hold-repaired database and on the
routed one. Every path is 14 to 40 cells deep and spends at most 0.4 ns in wire. The time goes to
three things:

- Size-1 gates carry much of the logic delay, 1.2 to 6.4 ns of each path in 8 to 32 such gates.
- Buffers from placement's fanout repair stand in chains rather than trees. On the worst routed
  path a ``nor2_1`` drives four ``buf_2`` cells one after the other, each with seven or eight other
  loads (``place50038`` to ``place50035``, 1.45 ns together). Of the nets that placement and its
  repair buffered, 749 have buffer trees three to fifteen levels deep.
- The tree itself. The core registers see 3.36 ns of clock latency at slow, so with 5% OCV the late
  launch and the early capture clock are 0.02 to 0.45 ns apart once reconvergence pessimism is
  credited back. A path that placement closed with nothing to spare therefore fails once the tree
  is built.

outline_pass's hold stage repaired setup only at the worst endpoint (``-repair_tns 0``), for six
moves, and left 75 endpoints failing. Its first hold pass put a ``dlygate4sd3_1`` on the ``seg_len``
inputs, which took 0.72 ns from the path into ``seg_ready``.

From ``4_repair_paths.txt`` of outline_pass, the clock part of its worst path::

   3.361    3.361   clock network delay (propagated)
   2.932   11.265   clock network delay (propagated)
  -0.250   11.015   clock uncertainty
   0.168   11.183   clock reconvergence pessimism
           -0.197   slack (VIOLATED)

Fix
---

The hold stage now repairs every endpoint to a setup margin of 0.5 ns, with last gasp. The repair
strings rebuffer cells on side paths here as it does at placement. With a 0.3 ns margin, 17 of them
stood in one run on a ``vrd_ready`` path, and the legalization after hold repair moved them far
enough to cost 0.7 ns. The runs of three or more are taken out (54 buffers with the 0.5 ns margin),
and sizing alone repairs again. The first hold pass keeps 0.3 ns of setup margin, and a second
pass without it runs only when a corner is still short of the hold margin.

.. list-table::
   :header-rows: 1

   * - hold stage variant, outline_pass's tree
     - after setup repair (ns)
     - legalized, WNS / TNS (ns), failing endpoints
     - cell area with the macros (um2)
   * - outline_pass (worst endpoint only, no margin)
     - -0.197
     - -0.209 / -4.79, 75
     - 3,517,205
   * - 0.3 ns margin, every endpoint
     - +0.077
     - -0.668 / -0.70, 4
     - 3,519,107
   * - the same, rebuffer chains out and sized again
     - +0.083
     - +0.030 / 0, 0
     - 3,518,987
   * - the same, first hold pass keeps 0.2 ns
     - +0.083
     - +0.048 / 0, 0
     - 3,518,971
   * - 0.5 ns margin, chains out, hold keeps 0.3 ns (kept)
     - +0.083
     - +0.048 / 0, 0
     - 3,521,852

The 0.5 ns margin leaves the same worst slack as 0.3 ns, but lifts the rest further. The 20th worst
endpoint reads +0.40 ns against +0.32 ns, for another 2,900 um2. The worst endpoint is set by the
``vrd_ready`` input, which no variant moved past +0.083 ns before legalization.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - outline_pass
     - this run
   * - hold stage, setup WNS / TNS at slow (ns), failing endpoints, the same with the flow's and
       sign-off's ``func`` constraints
     - -0.209 / -4.79, 75
     - +0.048 / 0, 0
   * - hold stage, endpoints under +0.3 ns at slow
     - 473
     - 8
   * - hold stage, hold at slow / fast (ns)
     - +0.109 / +0.100
     - +0.109 / +0.100
   * - buffers / delay cells after the hold stage
     - 20,797 / 800
     - 20,936 / 801
   * - cell area with the macros after the hold stage (um2)
     - 3,517,205
     - 3,521,852 (+0.13%)
   * - global route, setup WNS / TNS before its repair (ns)
     - -1.326 / -173.5
     - -0.511 / -29.1
   * - global route, setup WNS / TNS repaired, with diodes (ns)
     - -0.911 / -157.0
     - -0.372 / -17.5
   * - global route, hold at slow / fast with diodes (ns)
     - +0.193 / +0.050
     - +0.208 / +0.049
   * - hold stage / global route run time (minutes)
     - 2 / 7 (6 threads)
     - 11 / 10 (4 threads, beside another flow run)

On outline_pass, global route read 0.70 ns below the routed slack on average over the 100 worst
endpoints. If that holds here, the routed database sits near +0.3 ns at sign-off and near zero
with the fill margin.

The endpoints that failed worst on outline_pass's routed database now read 0.25 to 0.9 ns at the
hold stage. Taking off what each lost from the hold stage to routing on outline_pass leaves them
between +0.13 and +0.32 ns with the fill margin:

.. list-table::
   :header-rows: 1

   * - endpoint, slow
     - outline_pass hold stage (ns)
     - outline_pass routed, fill margin (ns)
     - this run's hold stage (ns)
   * - ``u_track_core.evict_loaded``
     - +0.042
     - -0.527
     - +0.696
   * - ``u_straddle_store.event_grow``
     - -0.160
     - -0.497
     - +0.488
   * - ``u_straddle_store.event_write``
     - -0.125
     - -0.451
     - +0.524
   * - ``seg_ready``
     - -0.209
     - -0.305
     - +0.246
   * - ``u_header_assembler.need[10]``
     - -0.108
     - -0.291
     - +0.501

The worst paths at the hold stage are now the ``vrd_ready`` input into the verdict queue's count
(+0.048 to +0.268 ns), which crosses 0.25 ns of wire from the port, and register paths in the
tracker at +0.28 ns and more. At global route the worst are the counters in ``u_regs``
(36 cells, about 8 ns of cell delay) and the header assembler's length, at -0.30 to -0.37 ns.

The routed ECO's hold guard
---------------------------

``make eco-bad`` had never passed. Run on the copy of outline_pass's routed database, its hold
round inserted its buffers and met hold, and the undo then stopped inside ``remove_buffers``::

  [ERROR GRT-0013] Net _027694_ is not present in FastRouteCore structures when trying to merge with net net71088

With the incremental global route started, ``remove_buffers`` merges the two nets of each buffer in
the router, which had not loaded that routed net. The undo now takes each buffer out in the
database (its loads go back to its input net, and the buffer and its output net are destroyed), and
the target passes::

  hold round 1 refused: setup WNS -0.527 to -0.527 ns, TNS -6.142 to -6.142 ns, 88 cells removed
  instances before 120415, after 120415

The target takes 18 minutes, because with the placer started every insertion of the hold round
legalizes the whole placement. A setup repair run after the undo in the same session, as the ECO
does, ended normally (5 passes, 4 cells resized, -0.527 to -0.305 ns on the session's parasitics).

Tried and dropped
-----------------

Rebuilding every buffer tree deeper than its fanout needs as a balanced tree of ``buf_4`` cells,
before the setup repair, took the worst slack to -8.9 ns on 636 trees, and to -18.5 ns when the
repeater chains of nets with eight loads or fewer went as well. The trees were grouped by place
alone, without timing, and were not pursued.

Not checked
-----------

The stage was not routed in detail, so the routed and sign-off slack are only projected from
global route. The placement stage is unchanged, so the fanout chains that it builds are still
there. The routed ECO was not rerun, so the new undo has run only in the bad-input test and in that
session.

A detailed route of this run's global route was started at 6 threads beside chain_pass. It reached
0 router violations and was in its antenna rounds when it was stopped, so that chain_pass's
sign-off run kept enough memory for its DRC decks, and it wrote no routed database.
