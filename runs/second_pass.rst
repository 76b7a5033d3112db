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
reads a worst VSS drop of 102 mV at a cell just north of row B, against 14.8 mV on VDD. Sign-off,
from the workload's activity, puts the worst VSS drop at the same row (y of 1,247.7 um) but at
12.6 mV (1.05%), so the flow's vectorless estimate overstates it there; the cause of the difference
was not looked into.

Sign-off
--------

The full run (``signoff run signoff/congaree_ice.toml --record``, from ``make signoff``) took 68
minutes and ended::

  SIGNOFF FAIL congaree_ice (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure,
  crossings, routing, power, ir, drc, lvs, parasitics, slack, clocks; open: electrical; not
  applicable: lock, frozen, rebuilt, levels, faults, record

It ran in a worktree beside the checkout, where no locked copy of the limits lies one folder up, so
``lock`` compared nothing. Seven groups stopped on one fault of our flow: the reset tree buffers of
placement repair carried the names of their nets, and the layout netlist cannot hold an instance and
a net of one name::

  ERROR rtl          0 of 1 items passed, 28 s
          error run: yosys exited with 1: .../layout/final.v:412161: ERROR: Cannot add cell
          `\reset_tree__232827__064371' because a signal with the same name was already created

The same 151 nets had no parasitics, which also took the recovery and removal checks of the reset
trees. The flow now names those nets apart and refuses to save such a database (2fa8067). The 151
nets of this database were then renamed by flow/rename_nets.tcl, which moves no wire or cell, and
the groups that read the netlist or the parasitics were run again on it with ``--only`` (without
``--record``). The table gives both.

.. list-table::
   :header-rows: 1

   * - group
     - full run
     - rerun on the renamed database
   * - lock, design, bench, coverage, mutants, size, placement, antenna, grid, corners, macros, sdc, constrained, exceptions, goals
     - pass (lock compared nothing)
     - not run
   * - rtl, structure, crossings, equiv, power
     - error (netlist names)
     - pass, power 123.9 mW at the workload (typ)
   * - gatesim
     - 12 of 13, the final netlist's runs in error
     - 24 of 24 pass, MBIST among them
   * - parasitics
     - 151 nets without parasitics
     - pass
   * - ir
     - error (netlist names)
     - pass: VSS 1.05% (12.6 mV), VDD 0.73% at the workload, against 1.6%
   * - drc
     - clean; fails only on the stale pending row of the first sign-off run
     - not run
   * - lvs, routing
     - clean, no short; fail only on the stale pending rows
     - not run
   * - slack
     - 37 of 58
     - 39 of 58
   * - clocks
     - 10 of 21
     - 10 of 21
   * - electrical
     - 9 of 28, open
     - 9 of 28, open

Misses on the renamed database, from the rerun::

  fail setup/func/slow_1p08V_125C: -7.9125 ns, u_track_core.u_pdu_tracker.deferred_last[3] to
       u_track_core.final_expected[20]; 2379 of 23183 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.31837 ns, a1_src_port[15] to a1_dst_port[5]/SCD; 154 of 23177
  fail hold/scan_shift/slow_1p08V_125C: -1.0843 ns, u_ahb_crossing.xfer_wdata[11] to tbl_wdata[107]
  fail output_hold/scan_shift/slow_1p08V_125C: -1.4068 ns, ahb_hrdata[29]; 35 of 324 endpoints miss
  fail output_setup/func/slow_1p08V_125C: -0.6882 ns, u_track_core.queue_data[89] to vrd_offset[6]
  fail slew/func/slow_1p08V_125C: 712 pins over; worst u_sess_3.u_macro/B_ADDR[5] 3.705 ns (at most 0.5952)
  fail capacitance/func/slow_1p08V_125C: 181 pins over; worst place51370/X 1073 fF (at most 600)
  fail slew/func/typ_1p20V_25C: 1224.6 ps (at most 150), u_track_core.pt_end_expected[7]/CLK; 4 of 10566
  fail port_skew/func/slow_1p08V_125C/core_clk: 1.4571 ns (at most 0.5); 166 of 664 port registers over
  fail port_skew/scan_shift/slow_1p08V_125C/test_clk: 2.0844 ns (at most 1.2); 94 of 755 over

DRC, LVS and routing are clean on the filled GDS with the SRAM layouts merged: the row gap between
rows B and C removed the VDD to VSS short and the NWell misses of the first sign-off run, and the
fill passes the density rules. signoff/pending now lists the misses above with their figures, and
the rows of the first sign-off run that no longer fail are gone. The run wrote its 15 main figures to
runs/signoff.csv (setup -7.91 ns, hold -1.41 ns, cell area 1,753,840 um2, core 5,842,080 um2).

Own checks
----------

``make signoff`` then ran the own checks against the pending list of the first sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain of the final netlist
     - failed to build on the same names; on the renamed netlist all 16 chains flush (2,820 shifts)
   * - four-state reset simulation
     - pass
   * - SRAM pins without asynchronous reset
     - pass
   * - utilization
     - pass, 51.99% at sizing, 59.55% as built (reported)
   * - decap
     - pass, 94.4%
   * - spares
     - fail: 2 of 117,756 logic cells beyond 150 um, the farthest a global-route repair buffer 244 um
       from its group in the north-east corner, now a pending row

Of the bad-input tests, the spare check's could not remove the spares, which the flow now marks
dont_touch; the test clears that first since 2fa8067 and catches the uncovered quarter again. The
others failed on their bad inputs as they should.
