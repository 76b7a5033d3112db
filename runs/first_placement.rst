First placement of the full RTL
===============================

This is the first run of ``make place`` on the complete RTL, with ``OOO_RANGES`` at 2. It went
through synthesis, floorplan, scan replacement, power grid, global placement, chain stitching,
repair and detailed placement, and ``make check-placed`` passed on the result. The milestone for
placed timing (worst setup slack no worse than -0.42 ns) is missed by 9.5 ns, and the cause is in
the RTL.

.. image:: first_placement.png

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - this run
   * - cells after synthesis, with ABC's buffers
     -
     - 148,516
   * - cells after synthesis, without buffers
     - 31,000
     - 70,461
   * - cell area without buffers
     - 570,000 um2
     - 1,070,000 um2
   * - flops
     - about 5,000
     - 10,396
   * - cell area with scan flops, which sizes the die
     - 570,000 um2
     - 1,219,357 um2
   * - die
     - 2,590 x 1,725 um
     - 2,985 x 1,988 um
   * - cells after repair and legalization
     -
     - 108,975, of them 27,967 buffers and 10,632 tie cells

The design is twice the planned size. Most of the flops are in the tracker, and the straddle
store alone holds 3,569 of them (its slot directory and write buffer). With the larger core the
three-slot rows leave 212 um at each side edge, and the corridors stay at 80 um.

The floorplan log reads::

  floorplan: die 2985.12 x 1988.28 um, core 2937.12 x 1942.92 um, macros 1746498 um2,
  cells 1219357 um2, utilization 51.97%

Timing
------

From ``build/flow/reports/3_timing.txt``::

  worst setup slack at slow: -9.958 ns
  worst hold slack at slow: -0.588 ns
  worst hold slack at fast: -0.243 ns

  -9.958   90  u_track_core  u_track_core.pt_first$_DFF_P_/Q -> u_track_core.u_straddle_store.span[646]$_DFFE_PP_/D
  -9.904   90  u_track_core  u_track_core.pt_first$_DFF_P_/Q -> u_track_core.u_straddle_store.ahs[469]$_DFFE_PP_/D
  -9.873   89  u_track_core  u_track_core.pt_first$_DFF_P_/Q -> u_track_core.u_straddle_store.rank[323]$_SDFF_PN0_/D

Before repair the worst path was a different one in the same unit, 93 levels from
``u_track_core.u_pdu_tracker.last_session`` to ``u_track_core.pt_stretch`` and
``u_track_core.final_next_marker`` at -10.99 ns. Repair took it to -9.35 ns over all corners and
could go no further. Paths of about 90 levels need about 18 ns at the slow corner, so the tracker
and the straddle store have to be cut into more pipeline stages, or their slot search made
shallower, before placement can help. The other units do not show among the worst paths.

The worst SRAM read path is the session store's, from ``u_sess_0`` port A to
``u_track_core.session_rdata`` at -0.548 ns through five cells. Before repair the same path had one
cell and -0.30 ns. The read registers are pulled away from the macro pins by the logic that they
feed, so the flow has to keep them within a few rows of the pins (a region or a placement of its
own for each read register) once the RTL is fixed.

Hold at slow fails at the SRAM data inputs (-0.59 ns at ``u_conn_w1_hi`` ``A_DIN``), as the
specification expects; it is repaired after the clock tree.

Cause and fix
-------------

The setup miss comes from logic depth in ``u_track_core``, so it goes back to the RTL. Two flow
points came up as well. Every flop without a reset gets a tie cell on ``RESET_B``, and
``repair_tie_fanout`` gives each one its own, which adds 10,097 cells; a shared tie net buffered
by the resizer would do. The session read registers need placing beside their macros.

Not run or not checked
----------------------

The clock tree, routing, fill and sign-off timing were not run, so there is no overflow or DRC
figure. Timing here uses ideal clocks and placement parasitics. The SRAM figures come from the
kit's slow Liberty, not from an estimate.
