An antenna diode beside every SRAM pin: release 1.1 laid out anew
==================================================================

A finding on release 1.1's GDS (commit 2fbe2a7, run rel4_hold) measured the kit's antenna rule with
the metal and gates inside the SRAMs, counting a driver or diode only from the metal that joins it:
the net into ``u_conn_table.u_conn_w0_lo.u_macro/A_ADDR[5]`` reaches a cumulative ratio of 237 on
Metal4 against the technology's 200. Sign-off's antenna items, the flow's ``check_antennas`` and the
kit's own antenna deck pass that net, since they count a diode or driver that only a higher metal
joins. That figure is the finding's; the strict check was not run here on rel4_hold's GDS.

Changes
-------

- ``macro_diodes`` (flow/electrical.tcl) gives every SRAM input, and every cell input that an SRAM
  output drives, an ``sg13g2_antennanp`` of its own: a diode of the same net within 60 um of an SRAM
  pin (the halo is 20 um and has no rows) or 30 um of a cell pin that serves no other pin counts, and
  each pin without one gets a new diode at the pin, which the legalizer moves to the nearest free
  site. Pins and diodes of a net are paired in order of distance. Global route runs it after its
  repair and before legalization, so that the diodes are routed with the rest; the routed ECO runs it
  again after its repairs, for buffers that the repairs put at SRAM pins.
- The own check ``antenna_strict`` (``make check-antenna``) writes a strict copy of the kit's antenna
  deck at run time (a driver or diode counts only from the metal that joins it, and every gate is
  held to the ratios without a diode; the recipe stops if any edit did not take), runs it on the
  final GDS and judges its report: a gate on a cumulative metal rule stands up to a ratio of 220, as
  the finding allows against the limit of 200, and any other item fails. ``make check-antenna-bad``
  shows it failing a bare gate with 307 times its area of Metal1 and a gate whose diode joins only on
  Metal3 above a Metal2 plate (which the kit's own deck passes), passing a gate whose diode joins on
  Metal1, and failing a missing report. It runs in CI and in ``own-checks-bad``.
- The routed ECO sets the resizer to the placement estimate again before its second
  ``repair_design``: on this run it stopped there with RSZ-0074 (a tree from global routes for
  ``_108698_`` found 1 of its 2 pins). A copy of the stage run to that point passed it with the
  source set again and failed it without.

The run
-------

``make cts`` then ``make route`` of commit 918a0f1 from an empty build folder (flow stages on 6
threads, detailed route on 12), then the routed ECO of commit fc105e6 on the same build folder (the first ECO of 918a0f1 stopped on RSZ-0074, above).
Every figure up to the hold stage equals rel4's (``after the tree`` -0.250 / -4.908 ns, legalized
-0.020 / -0.028 ns, 2,963 clock buffers), as no input of those stages changed.

.. list-table::
   :header-rows: 1

   * - stage (ended, minutes)
     - setup WNS / TNS, slow, ``func`` (ns)
     - hold slow / fast (ns)
     - notes
   * - synthesis to the hold stage (15:23, 47)
     - -0.020 / -0.028 legalized
     - +0.103 / +0.100
     - as rel4
   * - global route (15:33, 10)
     - -0.270 / -5.534 with the diodes
     - +0.190 / +0.058
     - no overflow; 4,158 diodes beside SRAM pins, 323 more from ``repair_antennas``
   * - detailed route (17:38, 125)
     -
     -
     - 0 violations, 0 antenna nets after 2 repair rounds (90 diodes)
   * - routed, flow's extraction (17:46, 8)
     - +0.103 / 0
     - +0.060 / -0.013 (2 endpoints)
     - ``scan_shift`` hold -0.219 ns slow (39 endpoints); decap 96.5% of the free row area
   * - routed ECO (20:10, 76 to the routed database)
     - +0.063 / 0
     - +0.095 / -0.000 (1 endpoint)
     - hold round kept (12 hold buffers), 79 cells added or resized, 8 more SRAM pin diodes, 149 nets routed again, 2 antenna rounds, 0 violations

From ``build/flow/reports/5_grt.txt``::

  repaired                 setup WNS   -0.270  TNS      -5.515  hold slow   0.190  fast   0.058  typ   0.108
  with antenna diodes      setup WNS   -0.270  TNS      -5.534  hold slow   0.190  fast   0.058  typ   0.108
  antenna diodes put beside SRAM pins and the cell pins that SRAMs drive: 4158

Strict antenna check before the ECO
-----------------------------------

The routed database before the ECO (6_1_fill) was streamed with the SRAM layouts merged, without
fill, and the strict deck run on it (47 minutes on 2 threads, beside the ECO). No SRAM pin is over
200. Four gates of two cells are over 200 and stand under 220::

  stands  Ant.b_Metal4 gate at (1235.79, 531.26) in congaree_ice: ratio 201.1 against 200 (up to 220 stands)
  stands  Ant.b_Metal4 gate at (1234.90, 529.79) in congaree_ice: ratio 201.1 against 200 (up to 220 stands)
  stands  Ant.b_Metal3 gate at (104.30, 947.55) in congaree_ice: ratio 200.1 against 200 (up to 220 stands)
  stands  Ant.b_Metal3 gate at (104.30, 945.59) in congaree_ice: ratio 200.1 against 200 (up to 220 stands)
  gates over a limit: 4, standing: 4, worst cumulative metal ratio among them: 201.1
  PASS antenna strict

The first two lie in the scan flop ``u_track_core.u_pdu_tracker.ranges[32]``, the other two in the
hold buffer ``hold74460`` on the input port ``seg_len[5]``, whose driver is outside the block.

From ``build/flow/reports/6_eco.txt`` (the flow's extraction)::

  routed, extracted              setup WNS    0.103  TNS       0.000  hold  slow  -0.219 (39)  fast  -0.142 (52)  typ  -0.158 (42)
  hold round 1                   setup WNS    0.103  TNS       0.000  hold  slow   0.163 (0)  fast   0.051 (0)  typ   0.094 (0)
  antenna diodes put beside SRAM pins and the cell pins that SRAMs drive: 8
  router violations: 0
  nets breaking an antenna rule: 0

  mode func     slow setup 0.063, fast hold -0.000 (1 endpoint)
  mode scan_shift  hold slow 0.163, fast 0.047

The flow's routed timing after the ECO leaves hold at fast in ``func`` and ``mbist`` at -0.000 ns at
one endpoint; sign-off times its own extraction and has not run on this database.

Own checks on the ECO's database
--------------------------------

Run one by one with ``make`` (not through ``make own-checks``) on the ECO's database, which was
then the final one, beside the strict antenna check::

  PASS utilization: frozen outline, 53.83% as built against 52.00% (reported only)
  PASS decap: 95.61% of the free row area, 2,620,211 um2 of decap
  PASS spares: 155 groups, 1.05% of the logic area, farthest cell 135.9 um, farthest row point 136.5 um
  PASS scan shift: 16 chains, 2972 shifts
  PASS views: every view present and of its corner
  PASS setup slow: +0.132 ns with the fill (0 endpoints failing), +0.186 ns without
  PASS hold fast: +0.041 ns with the fill (0 endpoints failing), -0.000 ns without
  PASS fill timing

``check-sram-pins`` and ``check-reset`` (which read the synthesis netlist and the RTL) pass as well.
The antenna diodes take 24,979 um2 (0.91% of the free row area) with the taps.

Strict antenna check on the ECO's GDS
-------------------------------------

``make check-antenna`` on the GDS of the ECO's database (with the SRAM layouts and the metal fill; 50 minutes on
12 threads) finds the same four gates as before the ECO and no SRAM pin over 200
(``build/flow/reports/antenna_strict.txt``)::

  stands  Ant.b_Metal4 gate at (1235.79, 531.26) in congaree_ice: ratio 201.1 against 200 (up to 220 stands)
  stands  Ant.b_Metal4 gate at (1234.90, 529.79) in congaree_ice: ratio 201.1 against 200 (up to 220 stands)
  stands  Ant.b_Metal3 gate at (104.30, 947.55) in congaree_ice: ratio 200.1 against 200 (up to 220 stands)
  stands  Ant.b_Metal3 gate at (104.30, 945.59) in congaree_ice: ratio 200.1 against 200 (up to 220 stands)
  gates over a limit: 4, standing: 4, worst cumulative metal ratio among them: 201.1
  PASS antenna strict

These four gates are over the technology's 200 by up to 0.6%, and pass only by the margin of 220
that the finding allows; they are listed under Open in the README.

Sign-off of the ECO's database
------------------------------

``make signoff-run`` (5 cores) on the ECO's database and GDS, started at commit fd7c521, failed two groups
before it was stopped::

  FAIL  electrical   19 of 28 items passed, 778 s
        fail slew/func/slow_1p08V_125C: 4 pins over; worst u_track_core.u_session_store.u_sess_1.u_macro/B_BIST_ADDR[2] 0.6484 ns (at most 0.5952), u_track_core.u_session_store.u_sess_1.u_macro/A_BIST_ADDR[2] 0.6465 ns (at most 0.5952)
  FAIL  slack        55 of 57 items passed, 787 s
        fail hold/func/fast_1p32V_m40C: -5.7e-05 ns (at least 0), u_track_core.u_range_store.queue_ranges[122]$_DFF_P_/Q to u_track_core.u_range_store.g_ooo_1.u_ooo_1.u_macro/A_DIN[58]; 1 of 24314 endpoints miss, by 5.7e-05 ns in all

The same four SRAM pins failed slew in every mode and corner, and the same hold endpoint in
``mbist``. lock, design, size, structure, bench, crossings, equiv, coverage, placement, antenna,
parasitics, corners, grid, sdc, lvs, power and ir passed. The run was then stopped by the kernel's
out-of-memory killer during DRC, when the last repair's detailed route (14 GB) had been started
beside it; its DRC, gate-level, mutant and rtl groups did not end.

The four pins sit on two nets that a ``sg13g2_buf_16`` drives about 480 um down to ``u_sess_1``:
0.36 pF of wire, 2 fF of it the diodes. The flow's routed timing after the ECO had listed 11 SRAM
pins over the slew limit at slow (these four and seven ``B_BIST_DIN`` pins of ``u_sess_0``) and
the hold endpoint at -0.000 ns, without failing the stage.

Last repair
-----------

A new stage, ``flow/eco_last.tcl`` (``6_final``), takes the ECO's routed database (now ``6_eco``)
and its extraction, and mends what is still short there without ``repair_design`` or
``repair_timing``: each SRAM input over its slew or capacitance limit gets a ``sg13g2_buf_4`` at
the pin for its SRAM's pins on that net, and each hold endpoint under 0.05 ns gets the first of
``buf_2`` and three delay cells that brings it to the margin while its setup stays met. New SRAM
nets get their diodes, new cells are legalized among fixed neighbours, and only the changed nets
are routed again. Run at commit ca51fe8 on the same build folder (32 minutes to the routed
database, detailed route on 12 threads; from ``build/flow/reports/6_last.txt``)::

  routed, extracted              setup WNS    0.063  TNS       0.000  hold  slow   0.095 (0)  fast  -0.000 (2)  typ   0.034 (0)
  mended, estimated              setup WNS    0.063  TNS       0.000  hold  slow   0.160 (0)  fast   0.050 (0)  typ   0.091 (0)
  routed, extracted              pins over max slew 11, over max capacitance 0
  SRAM pins given a buffer: 11
  hold endpoints under 0.050 ns: 23, given a cell: 21
  antenna diodes put beside SRAM pins and the cell pins that SRAMs drive: 34
  cells added or resized: 66
  nets routed again: 60
  router violations: 0
  nets breaking an antenna rule: 0
  antenna repair rounds: 0
  unrouted nets: 0

  mode func     slow setup 0.063, hold slow 0.145, fast 0.020
  mode scan_shift  hold slow 0.163, fast 0.051
  mode mbist    slow setup 0.063, hold slow 0.145, fast 0.020

The 21 cells are ``sg13g2_buf_2``; two endpoints had reached the margin through an earlier cell.
After the route, the flow's extraction still finds seven SRAM pins over the slew limit at slow:
the even ``B_BIST_DIN`` pins of ``u_sess_0`` on one net from a ``sg13g2_buf_2``, at 0.606 to
0.608 ns against 0.6, which were under the limit before the stage. Sign-off, below, passes them.

Sign-off of the last repair's database
--------------------------------------

``make FINISH_THREADS=8 gds netlist views layout-reports`` on the last repair's database, then
``make signoff-run`` (5 cores, nothing beside it) at commit ca51fe8::

  SIGNOFF PASS congaree_ice: 29 passed

.. list-table::
   :header-rows: 1

   * - item
     - ECO's database
     - last repair's database
   * - setup, slow, ``func`` and ``mbist``
     - not reported (stopped)
     - +0.184 ns
   * - hold ``func`` and ``mbist``, fast / slow / typical
     - -0.000057 ns at fast (1 endpoint)
     - +0.020 / +0.124 / +0.060 ns
   * - hold ``scan_shift``, fast / slow
     - not reported (stopped)
     - +0.051 / +0.161 ns
   * - electrical
     - 19 of 28 (4 SRAM pins over slew)
     - 28 of 28
   * - port skew, clock pin slew
     -
     - 0.421 ns, 93.5 ps
   * - IR drop, power at the workload
     -
     - 7.839 mV (0.65%), 125.26 mW
   * - bench, gate level, ``rtl``, equiv, LVS, DRC
     - not run (stopped)
     - 17/17, 24/24, 7/7 (2 of 36,927 points on random cycles), 6/6, 12/12, 3/3

The release run (``signoff run --release -j 4``) on the same build folder ended
``SIGNOFF PASS congaree_ice: 30 passed``. The strict antenna check on this GDS was started beside
it (4 threads). It was last seen at rule Ant.i, its result was not read before the session ended,
and the build folder with this run's databases and reports was lost before the next session. Nothing of this run's final
database is therefore judged against the strict count, and the head's layout is built again from
an empty build folder in run ``last_repair``.

.. image:: sram_diodes.png

The picture is the last repair's final database.
