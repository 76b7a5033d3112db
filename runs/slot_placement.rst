Slot directory placement
========================

This run placed the RTL with the straddle slot directory rework (commit 662f7a2) on the floorplan
with the new gap between macro rows B and C, and with the chain ports' nets renamed after the
stitch (flow of commit 0d92277). It went through ``make place`` with ``OOO_RANGES`` at 2 and 6
threads, in 36 minutes.

.. image:: slot_placement.png

.. list-table::
   :header-rows: 1

   * - figure
     - tracker_placement (24758de)
     - this run (0d92277)
   * - cells after synthesis, without ABC buffers
     - 77,392
     - 77,487
   * - cell area sizing the die
     - 1,270,000 um2
     - 1,272,992 um2
   * - die
     - 3,010 x 2,003 um
     - 3,012 x 2,003 um
   * - WNS after detailed placement, slow, ``func``
     - -8.56 ns
     - -3.82 ns
   * - setup TNS, all corners
     - -27,661 ns
     - -1,750 ns
   * - worst SRAM read path
     - -0.25 ns (straddle macro)
     - -0.28 ns (connection way 0 high)
   * - hold slow / fast, before repair
     - -0.58 / -0.24 ns
     - -0.56 / -0.23 ns

From ``build/flow/reports/3_timing.txt`` of this run::

  worst setup slack at slow: -3.818 ns
  setup TNS, all corners: -1749.944 ns
  -3.818   61  u_track_core  u_track_core.pt_hit$_DFFE_PP_/Q -> u_track_core.u_header_assembler.offset[16]$_DFFE_PP_/D
  -3.339   48  u_track_core  u_track_core.pt_hit$_DFFE_PP_/Q -> u_track_core.u_header_assembler.crc[1]$_DFFE_PP_/D
  -3.254   49  u_track_core  u_track_core.pt_hit$_DFFE_PP_/Q -> u_track_core.u_session_store.queued_data[33]$_DFF_P_/D
  -3.202   47  u_track_core  u_track_core.third_seq[0]$_DFF_P_/Q -> u_track_core.u_pdu_tracker.range_reaches[0]$_DFFE_PP_/D
  -3.033   51  u_track_core  u_track_core.pt_stretch[0]$_DFF_P_/Q -> u_track_core.queue_data[87]$_DFF_P_/D
  -0.275    3  a1_way0[93]$_DFF_P_ u_conn_table.u_conn_w0_hi.u_macro/A_DOUT[29] -> a1_way0[93]$_DFF_P_/D

The slot rework took the slot directory off every critical path and cut the total negative slack
by 94%. What is left runs from the tracker's hit flag into the header assembler's offset and CRC
registers and the session write queue (up to 61 levels), from the sequence register into the
tracker's range compare, and from the stretch register into the verdict path. These are the next
RTL changes. The worst SRAM read path misses by 0.28 ns before the clock tree, which schedules the
connection macros ahead of their read registers (R10). The worst hold paths are the straddle write
queue into its macro, which the repair after the clock tree takes up. The milestone of -0.42 ns is
still missed.
