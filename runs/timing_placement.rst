Tracking core timing placement
==============================

This run placed the RTL of commit f0be6e5: the slot directory rework, the verdict-buffer fix (B9)
and the first part of the tracking core's timing rework, with the new placement repair (a balanced
buffer tree for each synchronized reset, buf_4 port buffers, buf_1 left out, 20% slew and
capacitance margin). It went through ``make place`` with ``OOO_RANGES`` at 2 and 6 threads, in
50 minutes. The second part of the timing rework (387b1ec) came after it and has not been placed.

.. image:: timing_placement.png

.. list-table::
   :header-rows: 1

   * - figure
     - slot_placement (0d92277)
     - this run (f0be6e5)
   * - cells after synthesis, without ABC buffers
     - 77,487
     - 79,542
   * - cell area sizing the die
     - 1,272,992 um2
     - 1,288,855 um2
   * - die
     - 3,012 x 2,003 um
     - 3,019 x 2,011 um
   * - WNS after detailed placement, slow, ``func``
     - -3.82 ns
     - -3.07 ns
   * - setup TNS, all corners
     - -1,750 ns
     - -1,444 ns
   * - logic levels on the worst path
     - 61
     - 39
   * - worst SRAM read path
     - -0.28 ns
     - +0.07 ns
   * - hold slow / fast, before repair
     - -0.56 / -0.23 ns
     - -0.54 / -0.22 ns

From ``build/flow/reports/3_timing.txt`` of this run::

  worst setup slack at slow: -3.072 ns
  setup TNS, all corners: -1444.433 ns
  -3.072   39  u_track_core  u_track_core.pt_beat$_SDFF_PN0_/Q -> u_track_core.u_header_assembler.length[16]$_DFFE_PP_/D
  -3.030   29  u_track_core  u_track_core.third_seq[20]$_DFF_P_/Q -> u_track_core.final_expected[27]$_DFFE_PP_/D
   0.068    5  a1_way0[71]$_DFF_P_ u_conn_table.u_conn_w0_hi.u_macro/A_DOUT[7] -> a1_way0[71]$_DFF_P_/D

From ``build/flow/logs/3_3_repair.log``::

  _231412_/Y: 648 reset pins, 178 buffers removed, tree of 4 levels

The logic depth of the worst path fell from 61 to 39 levels, but the slack gained only 0.75 ns.
The out-of-context estimate of the same RTL was about -0.5 ns, so placement loses about 2.5 ns on
these paths, most of it in wires across band S: the tracker's sequence register drives the
expected-sequence sum of the segment end, and the tracker's beat flag drives the header
assembler's length field. The milestone of -0.42 ns is still missed. Closing it needs the
segment-end sums registered a stage earlier and the tracker and header assembler kept together
in band S, which the next RTL and placement changes take up. The reset tree replaced the chain
of 11 buffers that broke recovery in the first sign-off run.
