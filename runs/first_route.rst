First route, the full pass through clock trees and detailed routing
===================================================================

This run took the third placement (RTL of commit 178cced) through the stages from spares to the
detail-routed database (``make route``: spares, clock trees with timing repair, global route with
antennas and decap, detailed route, filler), with 6 threads. Its setup repair is bounded on
purpose, since the tracking core still misses the cycle by several nanoseconds. The GDS and the
full sign-off run on this database were started after the flow scripts landed; their results are
in the README where they finished.

.. image:: first_route.png

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - setup TNS (ns)
     - hold slow / fast (ns)
     - other
   * - placement, before the tree
     - -7.114
     - -30,643
     - -0.481 / -0.199
     - third_placement
   * - clock tree, before repair
     - -7.325
     - -31,659
     - -0.404 / -0.179
     - 2,406 clock buffers, fanout 8 at most
   * - after setup and hold repair
     - -6.709
     - -30,777
     - +0.103 / +0.100
     - 763 delay cells
   * - global route, repaired
     - -7.974
     - -33,496
     - +0.070 / +0.003
     - no overflow, 533 antenna diodes
   * - detailed route, OpenRCX
     - -2.258
     - -6,472
     - -0.620 / -0.301
     - 0 router violations, 0 antenna nets

From ``build/flow/reports/4_cts.txt`` (register clock latency, ns)::

  domain       clock        corner   lowest     mean  highest   spread
  core_clk     core_clk     slow      2.793    3.004    3.351    0.558
  core_clk     core_clk     fast      1.348    1.488    1.802    0.454
  fabric_clk   fabric_clk   slow      0.713    0.752    0.789    0.077

The SRAM clock pins lead the registers within 200 um of them by 0.31 to 0.38 ns at slow and 0.13
to 0.20 ns at fast, as the clock plan asks.

From ``build/flow/reports/5_route.txt``::

  row area 3704424 um2, cells other than decap 1757769 um2, decap 1828425 um2 in 184386 cells, 93.9% of the free row area
  router violations: 0
  nets breaking an antenna rule: 0
  unrouted nets: 0

The own layout checks on the routed database (``make check-layout``)::

  PASS utilization: 52.04% at sizing, 60.49% as built (reported only)
  PASS decap: 93.79% of the free row area, 1,828,425 um2 of decap
  PASS spares: 146 groups, 1.05% of the logic area, farthest cell 149.4 um

Reading
-------

Detailed routing took 18 minutes of wall time from 60,178 violations after the first pass to 0.
Global routing needed no overflow repair with the layer adjustments in flow/settings.tcl.

The routed setup figure (-2.26 ns) is far better than the global-route estimate (-7.97 ns), and
the flow has not been read closely enough to explain it. It is taken as unconfirmed until the
sign-off command's own extraction and timing agree. Hold after routing is -0.62 ns at slow and
-0.30 ns at fast, so the hold repair at global route did not survive detailed routing; the next
pass repairs hold again on the routed database, as an ECO stage.

The spare groups meet the 150 um reach with 0.6 um to spare, so a larger core or another row of
groups is needed before freeze. The core clock tree has about 3 ns of insertion delay at slow,
which the port budgets absorb through the mean-arrival references, and a spread of 0.56 ns.

Not run on this database within this record: the own scan shift simulation on the final netlist,
and the hand-off views (Liberty, abstract, SPEF).
