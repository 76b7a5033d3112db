RTL freeze placement
====================

This run placed the RTL at which freeze is declared, commit 566b169, through ``make place`` with
the default 6 threads, from an empty build folder, in 27 minutes. It holds the fourth part of the
tracking core's timing rework and the placement repair of a6bcfcd (`repair_placement
<repair_placement.rst>`_, try D). ``OOO_RANGES`` stays 2.

.. image:: freeze_placement.png

.. list-table::
   :header-rows: 1

   * - figure
     - rework_placement (75c15a7)
     - 566b169 RTL with the repair of c8cc0fb, 4 threads
     - this run (566b169)
   * - cells after synthesis, without ABC buffers
     - 80,531
     - 83,417
     - 83,417
   * - cell area after synthesis, without ABC buffers
     - 1,149,160 um2
     - 1,180,909 um2
     - 1,180,909 um2
   * - cell area sizing the die, macro area
     - 1,302,543 um2, 1,746,498 um2
     - 1,335,072 um2, 1,746,498 um2
     - 1,335,072 um2, 1,746,498 um2
   * - die at 52%
     - 3,026 x 2,015 um
     - 3,041 x 2,026 um
     - 3,041 x 2,026 um
   * - placed cells (all, logic) and logic cell area
     -
     -
     - 113,823, 113,811, 1,643,939 um2
   * - WNS after legal placement, slow, ``func``
     - -2.143 ns
     - -0.109 ns
     - -0.081 ns
   * - setup TNS, all corners
     - -396 ns
     - -0.62 ns
     - -0.77 ns
   * - worst SRAM read path, slow
     - +0.115 ns
     -
     - +0.290 ns
   * - hold slow / fast, before repair
     - -0.571 / -0.233 ns
     - -0.608 / -0.247 ns
     - -0.608 / -0.247 ns

The middle column is the run in which the fourth part was first placed; its placement repair
was try A of repair_placement, with 4 threads. Placed logic cells count every standard cell of the
legal placement (ABC buffers, repair buffers and tie cells included, no clock tree or spares yet).

From ``build/flow/reports/3_timing.txt``::

  worst setup slack at slow: -0.081 ns
  worst hold slack at slow: -0.608 ns
  worst hold slack at fast: -0.247 ns
  setup TNS, all corners: -0.768 ns
  -0.081   32  u_track_core  u_track_core.third_seq[9]$_DFF_P_/Q -> u_track_core.final_expected[28]$_DFFE_PP_/D
  -0.081   38  u_track_core  u_track_core.third_seq[9]$_DFF_P_/Q -> u_track_core.final_next_marker[31]$_DFFE_PP_/D
   0.290    4  a1_way0[92]$_DFF_P_ u_conn_table.u_conn_w0_hi.u_macro/A_DOUT[28] -> a1_way0[92]$_DFF_P_/D
  -0.608    0  u_track_core  u_track_core.u_session_store.u_sess_3.write_data[31]$_SDFF_PP0_/Q -> u_track_core.u_session_store.u_sess_3.u_macro/B_DIN[31]

From ``build/flow/logs/3_3_repair.log``::

  weak drivers buffered: nand4 47 o21ai 192 nand3 128 a22oi 41 xnor2 111 xor2 21 nand3b 15 a221oi 12
  rebuffer chains: 44 buffers removed

The placed worst slack meets the milestone of -0.42 ns. Every failing path starts at the tracker's
first-beat sequence register and ends on the segment end's expected-sequence and next-marker
registers, which placement puts beside the range store, about 2 mm east of the first-beat compares.
That crossing is the next one to get a register stage if routing loses more than the 0.34 ns left.
Hold before repair is worst on register-to-SRAM input paths, as the specification's SRAM hold table
expects, and is left to the hold stage after the tree. This RTL has not been routed.
