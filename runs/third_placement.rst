Third placement, before the timing rework
=========================================

This run placed the RTL of commit 178cced, which adds the range widening and the fixed marker copy
slots to the RTL of the second placement. It went through ``make place`` from synthesis to detailed
placement with ``OOO_RANGES`` at 2 and 6 threads. It is also the database that the first pass
through clock trees and routing starts from (`first_route <first_route.rst>`_).

.. image:: third_placement.png

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - second_placement (e8fcf23)
     - this run (178cced)
   * - cells after synthesis, without ABC buffers
     - 73,293
     - 73,787
   * - cell area sizing the die
     - 1,243,844 um2
     - 1,250,069 um2
   * - die
     - 2,997 x 1,996 um
     - 3,000 x 1,996 um
   * - WNS after repair and detailed placement, slow, ``func``
     - -6.54 ns
     - -7.11 ns
   * - setup TNS, all corners
     - -27,685 ns
     - -30,643 ns
   * - worst SRAM read path
     - +0.14 ns
     - -0.16 ns
   * - hold, slow / fast, before any hold repair
     - -0.39 / -0.15 ns
     - -0.48 / -0.20 ns
   * - cells placed (buffers, tie cells, flops)
     - 112,132
     - 114,523 (30,177, 10,677, 10,295)

From ``build/flow/reports/3_timing.txt``::

  worst setup slack at slow: -7.114 ns
  worst hold slack at slow: -0.481 ns
  worst hold slack at fast: -0.199 ns
  setup TNS, all corners: -30642.867 ns

  -7.114   70  u_track_core  u_track_core.pt_carry$_DFFE_PP_/Q -> u_track_core.u_straddle_store.ahs[444]$_DFFE_PP_/D
  -7.049   64  u_track_core  u_track_core.pt_carry$_DFFE_PP_/Q -> u_track_core.u_session_store.queued_data[41]$_DFF_P_/D
  -0.155    3  u_track_core  u_track_core.u_session_store.u_sess_0.u_macro/A_DOUT[1] -> u_track_core.session_rdata[1]$_DFF_P_/D

Cause
-----

The worst paths now start at the tracker's position carry and run through the range record and
the slot choice into the slot directory flops, 70 levels deep. The range widening added about
0.6 ns to the second placement's worst path, as expected. The worst SRAM read path (session macro 0
into its read register) is 0.16 ns short before the clock tree; the tree's 0.3 ns lead on the SRAM
clock pins is planned to cover it. The fix is the RTL rework of the slot directory and the
tracker's record path, which follows this run.
