Second pass to GDS
==================

This run took commit cd513b9 (RTL of 387b1ec, the second part of the tracking core's timing rework)
from an empty build folder through ``make -j3 signoff`` with the default 6 threads: synthesis,
placement, tree, routing, fill, GDS, netlists, views, reports, the full sign-off run with
``--record`` and the own checks. It is the first pass in which layout and RTL come from one
commit. Its placement still used ``improve_placement`` and the old placement repair, and its tree
the old tree stage, since the changes of 52b1f1e, 75c15a7 and c8cc0fb came while it ran.

.. image:: second_pass.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - setup TNS (ns)
     - hold slow / fast (ns)
     - other
   * - repair at placement (``flow.sdc``)
     - -1.859
     - -810
     -
     - 22 minutes
   * - legal placement, ``func``
     - -4.030
     - -1,494
     - -0.487 / -0.201
     - ``improve_placement`` took -1.98 to -4.03 ns
   * - tree, before repair
     - -4.993
     - -2,309
     - -0.485 / -0.340
     - 2,320 clock buffers, core latency 3.55 ns, spread 0.60 ns at slow
   * - after setup and hold repair
     - -3.613
     - -2,135
     - +0.103 / +0.094
     - 1,480 delay cells
   * - global route, before repair
     - -22.247
     - -7,167
     - -1.096 / -1.010
     - no overflow after 17 extra iterations, 28 minutes
   * - global route, repaired
     - -5.058
     - -3,848
     - -0.155 / -0.356
     - hold repaired only where setup allows, 1,937 delay cells, 469 antenna diodes
   * - detailed route
     - 
     - 
     - 
     - 78,269 violations after the first pass, 0 after the 23rd, about 1 hour 45 minutes; two antenna rounds, 579 diodes
   * - routed, flow's extraction, ``func``
     - -7.913
     - -6,287
     - -0.327 / -0.318
     - typ -2.989 ns setup
   * - routed, flow's extraction, ``scan_shift``
     - +20.790
     - 0
     - -1.407 / -0.665
     -

From ``build/flow/reports/5_route.txt``::

  row area 3780081 um2, cells other than decap 1753238 um2, decap 1912579 um2 in 190975 cells, 94.4% of the free row area
  router violations: 0
  nets breaking an antenna rule: 0
  antenna repair rounds after routing: 2
  unrouted nets: 0

From ``build/flow/reports/spares.txt``::

  logic cell area          1732407.3 um2 (standard cells without fill, decap, antenna and spares)
  spare groups                   146
  share of logic area          1.06%

The global route's parasitics put setup at -22 ns before its repair, against -3.6 ns on the
placement estimate, and the repair brought it to -5.06 ns. The routed setup of -7.9 ns at slow
belongs to the RTL and placement of this commit; the frozen RTL places at -0.081 ns with the new
repair (`freeze_placement <freeze_placement.rst>`_). The flow's IR report (vectorless estimate, typ)
reads a worst VSS drop of 102 mV at a cell just north of row B, against 14.8 mV on VDD, which
points at a VSS rail segment with a poor tie to the grid there. It was not looked into further.

Sign-off
--------

The full sign-off run was still running when this record was first written.
