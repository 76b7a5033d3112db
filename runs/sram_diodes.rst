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

.. image:: sram_diodes.png

Own checks on the final database
--------------------------------

Run one by one with ``make`` (not through ``make own-checks``), beside the strict antenna check::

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

Strict antenna check on the final GDS
-------------------------------------

``make check-antenna`` on ``6_final.gds`` (with the SRAM layouts and the metal fill; 50 minutes on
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

Not run in this session: the sign-off and the own checks' bad-input proofs other than
``check-antenna-bad``. This record names what has run; nothing here is signed off.
