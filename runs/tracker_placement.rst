Tracker placement, after the tracker's rework
=============================================

This run placed the RTL of commit 24758de, in which the tracker's position stage and the range
store were reworked for timing and the straddle slot directory was not yet changed. It went through
``make place`` with ``OOO_RANGES`` at 2 and 6 threads.

.. image:: tracker_placement.png

.. list-table::
   :header-rows: 1

   * - figure
     - third_placement (178cced)
     - this run (24758de)
   * - cells after synthesis, without ABC buffers
     - 73,787
     - 77,392
   * - die
     - 3,000 x 1,996 um
     - 3,010 x 2,003 um
   * - WNS after detailed placement, slow, ``func``
     - -7.11 ns
     - -8.56 ns
   * - setup TNS, all corners
     - -30,643 ns
     - -27,661 ns
   * - worst SRAM read path
     - -0.16 ns
     - -0.25 ns (straddle macro)
   * - hold slow / fast, before repair
     - -0.48 / -0.20 ns
     - -0.58 / -0.24 ns

From ``build/flow/reports/3_timing.txt`` of this run::

  -8.561   59  u_track_core  u_track_core.pt_first$_DFF_P_/Q -> u_track_core.u_header_assembler.in_length[22]$_DFFE_PP_/D
  -8.516   58  u_track_core  u_track_core.pt_first$_DFF_P_/Q -> u_track_core.u_straddle_store.span[361]$_DFFE_PP_/D

The tracker's own paths shortened, and the total slack went down by 3,000 ns, but the worst path
got longer: every path under -8 ns now runs from the tracker's first-beat register through the
straddle slot choice into the slot directory flops and the header assembler's field select. The
slot directory rework is the next RTL change, and the milestone of -0.42 ns is still missed.
