Run time of the routed ECO
==========================

On chain_pass the routed ECO took 69 min 43 s to its routed database on 6 threads, for 41 added or
resized cells and 84 rerouted nets. We ran the ECO of b59f1b9 on a copy of chain_pass's
``6_1_fill.odb`` and its extraction, on 4 threads beside a clean run, with a timer line after each
step. That run was stopped at the start of its antenna round, once the round was known to be needed.

Where the time goes
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
   * - database, SPEF of three corners read twice, SDC
     - 129.6
   * - first figures
     - 18.3
   * - filler out, pins and places before
     - 6.0
   * - placer and incremental global route started
     - 6.2
   * - electrical repair (two passes of repair_design, SRAM pin buffers)
     - 66.4
   * - hold round (accepted)
     - 15.1
   * - setup repair
     - 7.7
   * - decap out, changed cells legalized, repaired again and legalized
     - 38.6
   * - decap in, changed nets found, global route
     - 12.7
   * - detailed route
     - 2,296.6
   * - antenna round (14 nets, 18 diodes)
     - not run

Detailed route takes 88% of the time to the routed database, and each call does the same work
whatever the number of changed nets. It finds pin access for all 376,980 instances (6 min 3 s) and
then sweeps the whole die twice, in iterations 0 and 1 (14 min 21 s and 14 min 36 s), before the
later iterations work only around the violations (2 min 27 s together). An antenna round after
routing calls the router again in full. On chain_pass the two calls took 28.5 and 28.3 min on
6 threads, and on 4 threads the first one took 38.3 min. The walks over every instance in Tcl
(fillers, places before, decap out and in, changed nets) take about 24 s together, so taking out
only the decap near the changed cells would save seconds, and it was not tried.

The router's time follows its thread count closely. Iteration 0 used 3.96 CPU seconds per second
on 4 threads and 5.90 on 6 (chain_pass), and detailed route's iteration 0 used 7.80 on 8 threads.

Changes
-------

The ECO's router calls now take the route threads of detailed route (12), since no other stage of
the chain runs beside this one. The router's result follows the count, and no run has yet routed
the ECO on 12 threads. Each step of the stage writes its wall time to the log.

Diodes on the global routes, before detailed route, were tried to save the antenna round and were
not kept. repair_antennas found 13 nets on the global routes of the rerouted nets and put in
16 diodes. It left wires drawn along the global routes on the nets that it checked, and the router
took them for routed wires (16,188 violations after iteration 0). With those wires taken out again
the router reached 1,518 violations after iteration 0 (1,415 without the diodes), and then stopped
on ``ahb_haddr[16]``::

   Error: ahb_haddr[16] 1 pin not visited #guides = 47
   Error: checkConnectivity break, net ahb_haddr[16]
   [ERROR DRT-0206] checkConnectivity error.

That net runs from its port to ``input8/A`` with the same pins before and after the ECO, and was
not one of the rerouted nets. The pieces that the router could not reach are one gcell long and lie
on the gcell grid, as repair_antennas draws them, and the same net stopped the router in a trial
with jumpers and in one with diodes only.

Placement
---------

We compared every instance of the database after the first detailed route with
``6_1_fill.odb``.

.. list-table::
   :header-rows: 1

   * - instances
     - before
     - after
     - same master and place
   * - cells other than decap and filler
     - 120,662
     - 120,799
     - 120,661 (one resized cell moved, 137 added)
   * - decap
     - 256,383
     - 256,181
     - 255,521

The decap that changed lies in the gaps around the changed cells, and a gap that is touched is
filled again from its start, so its decap can shift along the whole gap (up to 379 um from a changed
cell). The fillers go back in after routing.

Not checked
-----------

The antenna round, the filler, extraction and routed timing of this ECO were not run, so its report
was not written and no figure of it can be set against chain_pass's. The ECO has not been run with
the route threads. ``make eco-bad`` passes on the copy, where the refused hold round took out its
97 cells and left 120,662 instances as before.
