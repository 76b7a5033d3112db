Macro-row comparison
====================

The frozen RTL (566b169) was placed in the frozen outline (die 3,216.00 x 2,158.38 um) twice, with
the reworked macro rows of the specification's Floorplan section and with the first plan's rows,
each through ``make place`` from an empty build folder at 6 threads, side by side on one machine.
Both used the wire RC fitted on the routed extraction (commit 097cc47). The reworked rows ran at
097cc47. The first plan's rows ran on the same commit with only ``macro_rows`` and
``band_s_height`` changed in flow/settings.tcl (slots for all four rows, equal bands). Figures
come from ``build/flow/reports/3_timing.txt`` and ``make path-groups`` on each placed database.

.. image:: row_comparison.png

The picture shows the placed database of the reworked rows.

.. list-table::
   :header-rows: 1

   * - figure, slow, ``func``, placement parasitics
     - first plan's rows
     - reworked rows
   * - worst setup slack, TNS
     - -0.133 ns, -0.387 ns
     - +0.034 ns, 0
   * - tracker first beat to segment end (115 endpoints), WNS / TNS
     - -0.133 / -0.133 ns
     - +0.034 / 0 ns
   * - session read registers to the tracker stage (648), WNS / TNS
     - +0.051 / 0 ns
     - +0.037 / 0 ns
   * - A1 to A2, from the connection read registers (389), WNS / TNS
     - +0.398 / 0 ns
     - +0.481 / 0 ns
   * - nets crossing the seam between rows B and C
     - 1,487 of 118,223
     - 592 of 116,447
   * - band N height, placed density
     - 640.3 um, 0.354
     - 534.4 um, 0.399
   * - band S height, placed density
     - 645.3 um, 0.441
     - 751.2 um, 0.374
   * - hold at slow / fast before repair
     - -0.580 / -0.249 ns
     - -0.476 / -0.204 ns
   * - worst SRAM read path
     - +0.140 ns
     - +0.150 ns
   * - range store stale flags in band N (of 1,024)
     - 1,015, 9 beside row A
     - 859, 165 beside row A
   * - time from synthesis to the placed report
     - 46 minutes (placement repair 23)
     - 27 minutes (placement repair 5)

We keep the reworked rows. They win on the first-beat to segment-end group, which was the reason
for the rework, and on the A1 to A2 group, and they cut the band crossings by 60%. The session
read group is 14 ps worse and still positive. With the first plan's rows the failing paths are
still the tracker's first-beat sequence register to the segment end's expected-sequence and
next-marker registers, as in freeze_placement.

Band heights are measured between the macro rows' edges; the middle strip beside rows B and C
(414.9 um) holds 130,092 um2 of cells at 0.272 on the reworked rows. Band S holds 53% of the
placed cell area, not the 80 to 85% that its height was sized for, so it is placed at 0.374 where
the plan expected about 0.62. The specification's band figures stand as a sizing estimate.

What went wrong or was not checked:

- Global placement of the reworked rows stopped on divergence (GPL-0323) at iteration 2,650 and
  went back to its snapshot at an overflow of 0.212, where the placer otherwise runs to 0.10. The
  detailed placer then moved cells 3.7 um on average and at most 234 um (first plan's rows: 2.9
  and 226 um). The cause has not been found.
- Both runs time with ideal clocks at placement. The comparison says nothing yet about routed
  slack; the routed figures of the reworked rows are in the next run record.
