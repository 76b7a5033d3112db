Tracking core fence
===================

This run asked whether the placed misses of the tracking core come from its registers being spread
over the die, and whether a placement region in band S would pull them together. It read the placed
database of `timing_placement <timing_placement.rst>`_ (RTL of f0be6e5) and then placed the same
netlist twice more with a region, with 4 threads.

.. image:: fence_placement.png

The picture shows the registers of timing_placement: tracker red, header assembler blue, straddle
store grey, range store green, session store orange, verdict queue violet.

Diagnosis
---------

The tracker sat in two places. Its range registers (``range_source``, ``start_left``, ``pt_seq``,
``final_expected`` and the like) were in band N east beside the range store, and the rest in band S
west. The header assembler formed a thin ring around the straddle directory in band S, and the
directory's 3,737 flops filled band N west as well. The worst path crossed the macro rows three
times::

  rank  slack   levels  cell / wire ns  Manhattan length along the path
  1     -3.072  40      10.67 / 0.11    1.7 mm   pt_beat -> header length[16]
  2     -3.030  30       9.87 / 0.86    6.5 mm   third_seq[20] -> final_expected[27]

The wire's own delay was small. The loss was in cells that drive long nets: on path 2, 13 repair
buffers took 3.74 ns and nine nets over 300 um cost 4.12 ns.

The region
----------

An exclusive region across band S held the tracker's and header assembler's 1,267 flops and the
6,531 gates that lie only between them, at 50% utilization, placed by query from the rows C and D.
The placer counts every macro halo blockage as fixed area inside each region (GPL-0302, density
-0.1), so the blockages were lifted for global placement alone.

.. list-table::
   :header-rows: 1

   * - figure
     - timing_placement
     - region on the east corridor
   * - worst setup slack, slow, ``func``
     - -3.072 ns
     - -3.853 ns
   * - setup TNS, all corners
     - -1,444 ns
     - -1,846 ns
   * - hold slow / fast
     - -0.539 / -0.222 ns
     - -0.435 / -0.155 ns
   * - global placement overflow at the end
     - 0.099
     - 0.193 (diverged at iteration 1050)

The tracker and assembler sat together inside the region, but the straddle directory moved to band
N west, and the 20 worst paths then ran from the session store's write enable in band N into the
region, 3.5 to 5.7 mm along. A second try under the middle of row C, with the verdict buffer added,
stopped in the placer's timing-driven buffering (RSZ-2008) on a gate whose net leaves the region.

What it decided
---------------

The flow has no region. The tracker is pulled to both bands by its own data (ranges from rows A and
B, session state from rows C and D), so the crossing paths must be registered at both ends in the
RTL. The placer's handling of halos inside regions and of nets across a region's edge is listed in
the README.
