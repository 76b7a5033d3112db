Runs
====

RTL freeze is declared at commit 566b169 (`freeze_placement <freeze_placement.rst>`_). After it, an
RTL change needs a reason from a report, a review or a failing test.

One line per run of the flow that decided something. Timing is at the slow corner in mode ``func``
with 5% OCV and clock uncertainty, before the clock tree (ideal clocks), so hold has not been
repaired yet. Area counts standard cells without fill and decap, then the twelve macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
     - overflow
     - DRC
     - area (mm2)
   * - `first_placement <first_placement.rst>`_
     - detailed placement
     - -9.958
     - -40,827
     - -0.588 / -0.243
     - not routed
     - not run
     - 1.575 + 1.746, 58.2% of the core
   * - `second_placement <second_placement.rst>`_
     - detailed placement
     - -6.544
     - -27,685
     - -0.388 / -0.153
     - not routed
     - not run
     - 1.620 + 1.746, 59% of the core
   * - `third_placement <third_placement.rst>`_
     - detailed placement
     - -7.114
     - -30,643
     - -0.481 / -0.199
     - not routed
     - not run
     - 1.638 + 1.746
   * - `first_route <first_route.rst>`_
     - detailed route, GDS
     - -2.258 (flow's OpenRCX, unconfirmed)
     - -6,472
     - -0.620 / -0.301
     - 0
     - 0 router violations
     - 52.04% at sizing, 60.49% built
   * - `tracker_placement <tracker_placement.rst>`_
     - detailed placement
     - -8.561
     - -27,661
     - -0.578 / -0.240
     - not routed
     - not run
     - 1.625 + 1.746
   * - `first_signoff <first_signoff.rst>`_
     - full sign-off run on the first route's GDS
     - -10.346 (sign-off, routed)
     - -37,790
     - -0.146 / -0.208 (routed, hold repaired)
     - 0
     - 40 rule misses (density, NWell), 1 short
     - 1.758 + 1.746, 60.9% of the core
   * - `slot_placement <slot_placement.rst>`_
     - detailed placement
     - -3.818
     - -1,750
     - -0.559 / -0.232
     - not routed
     - not run
     - 1.273 at sizing + 1.746
   * - `timing_placement <timing_placement.rst>`_
     - detailed placement
     - -3.072
     - -1,444
     - -0.539 / -0.222
     - not routed
     - not run
     - 1.289 at sizing + 1.746
   * - `slot_route <slot_route.rst>`_
     - detailed route, not finished
     - -7.326 (global route)
     - -6,380
     - -0.499 / -0.607 (global route)
     - 0
     - not run
     - 1.273 at sizing + 1.746
   * - `fence_placement <fence_placement.rst>`_
     - detailed placement, region in band S (not used)
     - -3.853
     - -1,846
     - -0.435 / -0.155
     - not routed
     - not run
     - 1.289 at sizing + 1.746
   * - `tree_rework <tree_rework.rst>`_
     - clock tree and global route on slot_placement
     - -4.557 (after the tree)
     - -2,774
     - -0.412 / -0.208 (before repair)
     - 0 (19 extra iterations)
     - not run
     - 1.273 at sizing + 1.746
   * - `rework_placement <rework_placement.rst>`_
     - detailed placement
     - -2.143
     - -396
     - -0.571 / -0.233
     - not routed
     - not run
     - 1.303 at sizing + 1.746
   * - `repair_placement <repair_placement.rst>`_
     - placement repair and legal placement, four tries
     - -1.429 (try D)
     - -126
     - -0.571 / -0.233
     - not routed
     - not run
     - 1.303 at sizing + 1.746
   * - `freeze_placement <freeze_placement.rst>`_
     - detailed placement, RTL freeze
     - -0.081
     - -0.77
     - -0.608 / -0.247
     - not routed
     - not run
     - 1.335 at sizing + 1.746
   * - `second_pass <second_pass.rst>`_
     - detailed route, fill, GDS, full sign-off run (DRC, LVS clean)
     - -7.913 (flow's extraction)
     - -6,287
     - -0.327 / -0.318 (``func``), -1.407 (``scan_shift``, slow)
     - 0 (17 extra iterations)
     - 0 router violations
     - 1.732 routed + 1.746
   * - `freeze_route <freeze_route.rst>`_
     - global route (detailed route stopped)
     - -2.033 (global route)
     - -1,407
     - +0.164 / +0.051 (global route)
     - 0 (16 extra iterations)
     - not yet
     - 1.335 at sizing + 1.746
   * - `routed_eco <routed_eco.rst>`_
     - routed ECO and global-route repair on copies of second_pass's databases
     - -10.015 (after the ECO, flow's extraction)
     - -6,540
     - -0.490 / -0.606 (every mode)
     - not run
     - 0 router violations, 0 antenna nets
     - 1.732 routed + 1.746
   * - `row_comparison <row_comparison.rst>`_
     - detailed placement, frozen outline, reworked rows against the first plan's
     - +0.034 (reworked), -0.133 (first plan's)
     - 0, -0.39
     - -0.476 / -0.204, -0.580 / -0.249
     - not routed
     - not run
     - frozen core of 6.694 mm2
   * - `outline_pass <outline_pass.rst>`_
     - detailed route, fill, GDS, full sign-off run, frozen outline
     - -0.253 (sign-off), -0.527 (flow's extraction with the fill margin)
     - -1.03 (sign-off)
     - -0.013 (``func``, fast), -0.314 (``scan_shift``, slow), sign-off
     - 0 (6 extra iterations)
     - 0 router violations, 0 antenna nets
     - 1.754 routed + 1.746, 52.29% of the core
   * - `tree_setup <tree_setup.rst>`_
     - hold stage and global route again on outline_pass's tree, setup repaired to a margin
     - +0.048 (hold stage), -0.372 (global route)
     - 0, -17.5
     - +0.109 / +0.100 (hold stage), +0.208 / +0.049 (global route)
     - 0
     - not routed
     - 3.522 after the hold stage, macros included
   * - `chain_pass <chain_pass.rst>`_
     - one make signoff of 9a88c9b from a clean checkout, routed ECO in the chain
     - -0.344 (after the ECO, flow's extraction with the fill margin)
     - -9.97
     - +0.062 / -0.038 (``func``), -0.424 slow (``scan_shift``), flow's extraction
     - 0
     - 0 router violations, 0 antenna nets
     - 1.779 routed + 1.746 (before the ECO)
   * - `rel2 <rel2.rst>`_
     - one make signoff of b59f1b9 from a clean checkout, flops named after their registers, full sign-off
     - +0.174 (sign-off), -0.121 (after the ECO, flow's extraction with the fill margin), -0.023 (fill extracted)
     - 0 (sign-off), -0.50 (fill margin)
     - +0.028 fast (``func``), +0.040 fast (``scan_shift``), sign-off
     - 0
     - 0 router violations, 0 antenna nets
     - 1.767 routed + 1.746 (before the ECO)
   * - `eco_time <eco_time.rst>`_
     - routed ECO of b59f1b9 on chain_pass's 6_1_fill, 4 threads, to its first detailed route
     - not timed
     - not timed
     - not timed
     - not read
     - 0 after the first detailed route, 14 antenna nets
     - 120,799 cells, 137 added
   * - `eco_diodes <eco_diodes.rst>`_
     - routed ECO with the antenna diodes off their nets for the electrical repair, on rel2's 6_1_fill
     - +0.015 (flow's extraction with the fill margin)
     - 0
     - +0.045 / +0.012 (``func``), +0.156 / +0.026 (``scan_shift``), flow's extraction
     - 0
     - 0 router violations, 0 antenna nets
     - not read
   * - `rel3 <rel3.rst>`_
     - one make signoff of 7578ef4 from a clean checkout, routed ECO with the diodes off their nets, full sign-off: SIGNOFF PASS
     - +0.286 (sign-off), +0.015 (after the ECO, flow's extraction with the fill margin), +0.143 (fill extracted)
     - 0
     - +0.012 fast (``func``), +0.036 fast (``scan_shift``), sign-off
     - 0
     - 0 router violations, 0 antenna nets; DRC 3 of 3 decks clean
     - 1.770 (sign-off's cell area) + 1.746
   * - `release_1_0 <release_1_0.rst>`_
     - signoff run --release on rel3's build at 2021ed9: SIGNOFF PASS, 30 groups, record 18 of 18
     - +0.286 (sign-off)
     - 0
     - +0.012 fast (``func``), sign-off
     - 0
     - DRC main and density decks clean (extra rules left out at a release, clean in rel3's sign-off)
     - as rel3
   * - `eco_markers_cones <eco_markers_cones.rst>`_
     - release 1.1 marker ECO, logic half only: patched synthesis (90,658 cells, ceiling 93,000) and the cone copy into release 1.0's clock-tree database, 6,663 gates and 355 flops added, 292 swept, all 36,772 compare points proven equal; not placed or routed
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - `eco_markers <eco_markers.rst>`_
     - release 1.1 marker ECO on release 1.0's routed database, second run through make: route, one routed repair round, finish; sign-off on 6 cores: SIGNOFF FAIL (slack; record, run without ``--record``; equiv open as a tool row), 28 groups passed, frozen and goals among them (8,840 cells added, 0 moved)
     - -0.675 (sign-off, 37 endpoints in the new logic); +0.030 outside the changed cones
     - -7.252
     - +0.050 fast (``func``), +0.037 fast (``scan_shift``), sign-off
     - 0
     - 0 router violations, 0 antenna nets; DRC 3 of 3 decks clean, LVS 12 of 12
     - 1.874 (sign-off's cell area) + 1.746
   * - `rel4 <rel4.rst>`_
     - release 1.1 (marker count merged, six repairs) from an empty build folder to sign-off: SIGNOFF FAIL (slack: hold after a refused ECO hold round; rtl: register mismatch), 27 groups passed; own checks 8 of 8
     - +0.342 (sign-off)
     - 0
     - -0.247 slow (``scan_shift``), -0.018 fast (``func``), sign-off
     - 0
     - 0 router violations, 0 antenna nets; DRC 3 of 3 decks clean, LVS 12 of 12
     - 1.878 (sign-off's cell area) + 1.746
   * - `rel4_hold <rel4_hold.rst>`_
     - release 1.1: rel4's routed database with the routed ECO run again, its hold round kept (89 cells added or resized, 177 nets routed again); sign-off on 5 cores: SIGNOFF PASS, 29 groups
     - +0.117 (sign-off)
     - 0
     - +0.102 slow / +0.039 fast (``func``), +0.044 fast (``scan_shift``), sign-off
     - 0
     - 0 router violations, 0 antenna nets; DRC 3 of 3 decks clean, LVS 12 of 12
     - 1.879 (sign-off's cell area) + 1.746
   * - `release_1_1 <release_1_1.rst>`_
     - signoff run --release on rel4_hold's build at fc45403: SIGNOFF PASS, 30 groups, record 18 of 18
     - +0.117 (sign-off)
     - 0
     - +0.039 fast (``func``), sign-off
     - 0
     - DRC main and density decks clean (extra rules left out at a release, clean in rel4_hold's sign-off)
     - as rel4_hold
   * - `sram_diodes <sram_diodes.rst>`_
     - release 1.1 with a diode beside every SRAM pin, from an empty build folder to the routed ECO (strict antenna check on its GDS: no SRAM pin over 200, 4 gates at 200.1 to 201.1, under 220; sign-off FAIL on slew at 4 SRAM pins and hold by 0.00006 ns), then the last repair at ca51fe8: SIGNOFF PASS, 29 groups, release run PASS, 30 groups; the strict check on that GDS gave no result before its build folder was lost
     - +0.184 (sign-off, last repair)
     - 0
     - +0.124 slow / +0.020 fast (``func``), +0.051 fast (``scan_shift``), sign-off
     - 0
     - 0 router violations, 0 antenna nets; DRC 3 of 3 decks clean, LVS 12 of 12
     - 1.902 (sign-off's cell area) + 1.746
   * - `last_repair <last_repair.rst>`_
     - the head's flow (diodes at the SRAM pins, last repair) at ca51fe8 from an empty build folder: routed and extracted, routed ECO running; no final database, GDS, strict antenna count or sign-off yet
     - +0.103 (flow's extraction, before the ECO)
     - 0
     - +0.060 slow / -0.013 fast (``func``, 2 endpoints), flow's extraction, before the ECO
     - 0
     - 0 router violations, 0 antenna nets; DRC not run
     - not measured
