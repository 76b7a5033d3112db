First full sign-off run, on the first routed layout
===================================================

The first full ``signoff run signoff/congaree_ice.toml`` read the filled GDS and the routed database
of the run `first_route <first_route.rst>`_ (layout of commit 178cced), every group and all three
modes. The RTL beside it was that of commit 24758de, whose tracker and range store had been
reworked after the layout was made, so the groups that compare the layout with the RTL (``rtl``) and
the setup figures of the tracker are not those of one design. The run took 61 minutes with 6 jobs.
It was not made with ``--record``, so it has no row in the sign-off table. Picture: see
`first_route <first_route.rst>`_.

Results
-------

.. list-table::
   :header-rows: 1

   * - group
     - result
     - cause, and where it is taken up
   * - lock, design, bench, size, placement, antenna, coverage, equiv, parasitics, corners, grid, power, constrained, exceptions, sdc, gatesim, macros, ir, mutants, goals
     - pass
     -
   * - structure
     - 5 of 6
     - ``ahb_htrans[0]`` is unread and not allowed in the configuration
   * - crossings
     - 4 of 9
     - the AHB request synchronizer is named by its input net in the layout, so the entries written by register name match nothing
   * - electrical
     - 0 of 28
     - 293 pins over the slew limit at slow, 145 over the capacitance limit, the fabric clock root drives 16 (limit 8), four SRAM BIST address pins over the macro's slew limit at fast
   * - slack
     - 40 of 57
     - setup -10.35 ns slow (tracker of 178cced), output setup -1.75 ns on ``vrd_reason``, recovery -0.41 ns on the counter resets, hold -0.15 / -0.18 / -0.21 ns slow / typ / fast
   * - clocks
     - 19 of 21
     - port skew 0.62 ns on ``core_clk`` against 0.5
   * - lvs, routing
     - 11 of 12, 5 of 6
     - one VDD to VSS short each (Metal4 at 300.0, 1028.2 um and at a cell near 1003.4, 1721.8 um)
   * - drc
     - 3 of 12
     - metal density of Metal2 to Metal5 under 35%, and four NWell spacing misses at y = 1100.4 um
   * - rtl
     - 4 of 6
     - layout and RTL from different commits
   * - record
     - error
     - the run was not recorded

The tool's lines::

  FAIL  slack        40 of 57 items passed, 306 s
          fail recovery/func/slow_1p08V_125C: -0.41166 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/Q to u_regs.counter[328]$_DFFE_PN0P_/RESET_B; 21 of 700 endpoints miss, by 4.269 ns in all
          fail setup/func/slow_1p08V_125C: -10.346 ns (at least 0), u_track_core.third_seq[4]$_DFF_P_/Q to u_track_core.pt_mark_equal$_DFF_P_/D; 5912 of 22992 endpoints miss, by 3.779e+04 ns in all
          fail output_setup/func/slow_1p08V_125C: -1.7504 ns (at least 0), u_verdict_queue.held_valid$_DFF_PN0_/Q to vrd_reason[1]; 97 of 324 endpoints miss, by 41.24 ns in all
          fail hold/func/fast_1p32V_m40C: -0.20777 ns (at least 0), u_track_core.session_rdata[95]$_DFF_P_/Q to u_track_core.final_next_marker[31]$_DFFE_PP_/D; 132 of 22987 endpoints miss, by 10.15 ns in all
  FAIL  clocks       19 of 21 items passed, 763 s
          fail port_skew/func/slow_1p08V_125C/core_clk: 0.61895 ns (at most 0.5), a1_seq[25]$_DFFE_PP_/CLK at 3.72, mean 3.101; 178 of 665 port registers over
  FAIL  lvs          11 of 12 items passed, 1282 s
          fail shorts: 1 shorts: VDD [_143533_/VDD (1003.44, 1721.79)] with VSS [_143533_/VSS (1003.44, 1721.79)]
  FAIL  drc          3 of 12 items passed, 3682 s
          fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1500.00, 997.92) in congaree_ice
          fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1842.76, 1100.36) in congaree_ice, (978.29, 1100.36) in congaree_ice, (1157.34, 1100.33) in congaree_ice and 1 more
  figures: ... setup_slack_ns=-10.346 hold_slack_ns=-0.20782 timed_endpoints=68951 power_mw=120.97 ...

Setup and hold by mode and corner (ns), from the run's report:

======== ======== ======== ======== ======== ======== ========
mode     setup    setup    setup    hold     hold     hold
         slow     typ      fast     slow     typ      fast
======== ======== ======== ======== ======== ======== ========
func     -10.346  -3.299   0.674    -0.146   -0.183   -0.208
scan     20.371   23.893   25.772   -0.182   -0.205   -0.208
mbist    -10.346  -3.299   0.674    -0.146   -0.183   -0.208
======== ======== ======== ======== ======== ======== ========

What it decided
---------------

The routed setup figure of sign-off, -10.35 ns, is 8.1 ns worse than the flow's own routed report
(-2.26 ns), and 3.2 ns worse than the same layout's placed figure (-7.11 ns). The flow's routed
report is therefore wrong, which confirms that its extraction reaches only one of the three corners
loaded in the session. The flow now extracts one SPEF for each corner and reads it with
``read_spef -corner`` (commit 3f4ccbb), and on this layout its routed figures equal sign-off's. Power (121 mW), IR drop
(0.91%, 10.9 mV), the grid, antennas and the macros pass already. The clock tree, reset buffering,
slew and capacitance repair, hold repair, metal fill, the two shorts and the NWell misses are flow
work on the next layout; the crossing and structure entries are configuration; the setup misses are
RTL work on the tracking core.
