Clock tree rework
=================

This run rebuilt the clock tree stage on the slot directory placement (`slot_route <slot_route.rst>`_,
its ``4_1_spares.odb``) with the tree stage of commit 52b1f1e, then ran the hold stage and one
global route on it. All figures use estimated or global-route parasitics. Nothing of it has been
routed in detail or signed off yet.

Cause
-----

The tree builder's log and the tree of slot_route showed three faults:

- The builder treats clock gates as macros. The gates stood 1,730 um from the core clock mux, past
  its cloning threshold of 1,470 um, so it cloned the mux and fed the gates from the clone behind
  13 delay buffers.
- Its ``test_clk`` balancing put 373 buffers into the core register tree, about four on every
  register's path, for about 15 buffer stages in all.
- The mux and tree root sat in band N and the register root in band S, and the second-level trunks
  crossed rows B and C at x of 757 and 2,189 um, where the SRAMs block the upright layers. That was
  the late branch behind the port skew of first_signoff.

Fix
---

The core trunk now runs down the corridor nearest the ``core_clk`` pin, and the registers are split
into one tree for band N and one for band S, each behind its own buffer. The clock gates first hang
on a temporary feed buffer, so that the builder makes only the trees behind them, and are then
moved to tree nets whose measured delay brings their registers to the mean. The builder's own
balancing is off (``-delay_buffer_derate 0``). SRAM, gate and port register taps share one routine.

.. list-table::
   :header-rows: 1

   * - figure (slow / typ / fast)
     - slot_route's tree
     - this tree
   * - core latency mean / spread (ns)
     - 3.449 / 0.640, -, 1.712 / 0.495
     - 2.725 / 0.337, 1.909 / 0.260, 1.425 / 0.219
   * - fabric latency mean / spread (ns)
     - 0.745 / 0.108, -, 0.333 / 0.069
     - 0.770 / 0.023, 0.497 / 0.024, 0.339 / 0.025
   * - worst port register offset from the mean, ``core_clk`` (ns)
     - 0.391, 0.268, 0.197
     - 0.111, 0.094, 0.083
   * - worst port register offset from the mean, ``test_clk`` (ns)
     - 0.436, 0.287, 0.239
     - 0.111, 0.125, 0.134
   * - SRAM clock lead at slow / fast (ns)
     - 0.001 to 0.374 / -0.011 to 0.153
     - 0.230 to 0.348 / 0.081 to 0.190
   * - tree buffers / builder delay buffers / dummy loads
     - 2,361 / 424 / 1,184
     - 2,254 / 0 / 539
   * - hold before repair, slow / typ / fast (ns)
     - -0.574 / -0.392 / -0.301
     - -0.412 / -0.275 / -0.208
   * - delay cells after the hold stage
     - 1,824
     - 1,171
   * - setup WNS / TNS after the tree (ns)
     - -4.632 / -2,935
     - -4.557 / -2,774

The hold figures of both columns come from the current hold stage, which scales capacitance for
each corner. The tree stage now takes about 12.5 minutes with 2 threads, against about 5 before,
since each tap round measures the tree again. Global route on the new tree needed 19 extra
congestion iterations (48 on slot_route) and ended without overflow.

Still open
----------

At global route the verdict queue's registers arrive 0.33 ns late at slow (core spread 0.576 /
0.455 / 0.365 ns), because their gates are fed over a 0.85 to 1.2 mm wire that the placement
estimate underrates. A repeater near those gates is the likely fix and has not been tried. The port
register buffers never fired on this placement, since no ungated port register strayed; that code
ran once on a test database with a tighter tolerance. The fabric registers' ``test_clk`` arrival
sits 0.18 ns under the core mean at fast, because the chain is balanced at slow.
