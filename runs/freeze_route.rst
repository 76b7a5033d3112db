RTL freeze route
================

This run takes the placed database of `freeze_placement <freeze_placement.rst>`_ (commit 566b169,
the frozen RTL) on through ``make route`` with the default 6 threads: spares, the reworked clock
tree, the hold stage, global route and detailed route. Detailed routing was stopped after its first pass (74,946 violations, 45 minutes on a loaded
machine), since it could not end within the session, so the run has figures up to global route only. It carries the reset tree net names
that 2fa8067 later fixed, so its netlist would need flow/rename_nets.tcl before sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - second_pass (387b1ec)
     - this run (566b169)
   * - tree: clock buffers, core latency mean / spread at slow
     - 2,320, 3.553 / 0.603 ns
     - 2,256, 2.731 / 0.332 ns
   * - after the tree: setup WNS / TNS, hold slow / fast (ns)
     - -4.993 / -2,309, -0.485 / -0.340
     - -0.839 / -169, -0.456 / -0.232
   * - after the hold stage: setup WNS / TNS (ns), delay cells
     - -3.613 / -2,135, 1,480
     - -0.875 / -177, 1,168
   * - global route before repair: setup WNS / TNS, hold slow / fast (ns)
     - -22.247 / -7,167, -1.096 / -1.010
     - -4.089 / -4,349, -0.017 / -0.137
   * - global route repaired, with antenna diodes: setup WNS / TNS, hold slow / fast (ns)
     - -5.058 / -3,848, -0.155 / -0.356
     - -2.033 / -1,407, +0.164 / +0.051
   * - extra congestion iterations, overflow at the end
     - 17, 0
     - 16, 0

The tree of 52b1f1e brought the core latency at slow from 3.55 to 2.73 ns and the spread from 0.60
to 0.33 ns, and hold needed 1,168 delay cells after the tree. At global route the repair left hold
met at every corner without trading setup. Setup still reads 2 ns short at global route, where the
notes of the sign-off command's closing help put the global-route estimate about 0.6 ns below the
figure after the tree. Whether detailed routing and extraction recover it is the open question of
this run.
