Slot directory route
====================

This run took the slot directory placement (`slot_placement <slot_placement.rst>`_, RTL of commit
662f7a2 on the floorplan of 0d92277) through ``make route`` with the clock tree stage of commit
48fe373 and 6 threads. It was meant to give the second full sign-off run, on one design from RTL to
GDS. The tree and global route took far longer than on the first route, and detailed routing had not
ended when this record was written, so the run has no routed figures and no sign-off run yet.

.. image:: slot_placement.png

Clock tree
----------

The first three tries of the tree stage stopped in our own script, not in the tree builder. On this
placement the tree builder buffered the ``core_clk`` port's wire, cloned the core clock mux to drive
the thirteen clock gates (``clonenet_1_core_clk_int``, 14 sinks), split the registers onto
``core_clk_int_regs``, and, since ``test_clk`` now reached three muxes, inserted 373 test clock
balancing buffers, some of them inside the core register tree. Our script found the clock mux as the
first load of the clock port and looked for SRAM clock taps only through ``clkbuf_*`` buffers, so it
found neither the mux nor any tree net within reach of the first macro. It now takes the mux before
the tree, names every cell on that mux's clock input after the tree, searches below the register
net and follows the balancing buffers too (48fe373).

From ``build/flow/reports/4_cts.txt``::

  clock buffers: 2361
  core_clk     core_clk     slow      3.075    3.449    3.715    0.640
  core_clk     core_clk     fast      1.439    1.712    1.935    0.495
  fabric_clk   fabric_clk   slow      0.713    0.745    0.821    0.108

The core tree's mean latency rose from 3.0 ns (first route) to 3.45 ns and its spread from 0.56 to
0.64 ns. Every SRAM clock pin leads the registers around it at slow (0.001 to 0.374 ns), but the
connection way 1 low macro leads by only 1 ps at slow and the straddle macro lags by 11 ps at fast.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - setup TNS (ns)
     - hold slow / fast (ns)
     - other
   * - placement, before the tree
     - -3.818
     - -1,750
     - -0.559 / -0.232
     - slot_placement
   * - clock tree, before repair
     - -4.087
     - -2,148
     - -0.593 / -0.340
     - 2,361 clock buffers
   * - after setup and hold repair
     - -3.764
     - -2,125
     - +0.100 / +0.100
     - 1,871 delay cells
   * - global route
     - -5.304
     - -5,464
     - -0.690 / -0.930
     - no overflow after 48 extra iterations, 28.6 minutes
   * - global route, repaired, with antenna diodes
     - -7.326
     - -6,380
     - -0.499 / -0.607
     - 4,303 delay cells, 484 antenna diodes
   * - detailed route
     - not finished
     -
     -
     - 75,577 violations after the first pass (25.7 minutes), 36,988 after the second, 2,467 after the fourth, 195 after the ninth (at 21:16, about 1 hour 50 minutes in)

The repair at global route made setup worse by 2 ns and still left hold 0.5 to 0.6 ns short, because
its hold pass stops at the buffer limit of 30% and then trades setup for hold. The global route
needed 48 extra iterations to clear its overflow, against none on the first route, and the detailed
route's first pass left 25% more violations. The likely cause, not yet measured, is the 4,300 delay
cells and the larger clock tree crowding the bands. From the tree to the second pass of detailed
routing these stages took about 3 hours 25 minutes, against 50 minutes for the whole first route.

What it decided
---------------

The repair after global route must not trade setup for hold while setup misses by several
nanoseconds, and hold is better closed by the ECO on the routed database, which met hold in every
mode and corner on the first route's database with 45 buffers. The tree builder's mux clone and its
test clock balancing inside the register tree cost 0.45 ns of core latency; keeping the clock gates
on the register tree, or building the test clock balance only at the fabric mux as the flow
intends, is the next clock tree change. Sign-off on a routed layout of the current RTL is still open.
