Third timing rework placement
=============================

This run placed the RTL of the tracking core's third timing rework (commit eeaf792 less its last
change, the free straddle slot found by a prefix tree) through ``make place`` with 4 threads, in
about 55 minutes. Its legal placement ran without ``improve_placement`` (commit 75c15a7), while its
synthesis, global placement and repair ran with the flow of eeaf792. The second part of the rework
(387b1ec) was placed in the same session as the first stage of `second_pass <second_pass.rst>`_, with
``improve_placement`` still in.

.. image:: rework_placement.png

.. list-table::
   :header-rows: 1

   * - figure
     - second_pass (387b1ec)
     - this run
   * - cells after synthesis, without ABC buffers
     - 79,898
     - 80,531
   * - cell area after synthesis, without ABC buffers
     - 1,139,965 um2
     - 1,149,160 um2
   * - die
     - 3,020 x 2,011 um
     - 3,026 x 2,015 um
   * - WNS at the repair stage (``flow.sdc``)
     - -1.859 ns
     - -1.667 ns
   * - WNS after legal placement, slow, ``func``
     - -4.030 ns (with ``improve_placement``)
     - -2.143 ns
   * - setup TNS, all corners
     - -1,494 ns
     - -396 ns
   * - worst SRAM read path
     - +0.110 ns
     - +0.115 ns
   * - hold slow / fast, before repair
     - -0.487 / -0.201 ns
     - -0.571 / -0.233 ns

From ``build/flow/reports/3_timing.txt``::

  worst setup slack at slow: -2.143 ns
  setup TNS, all corners: -396.389 ns
  -2.143   62  u_track_core  u_track_core.u_straddle_store.owned[1]$_SDFFE_PN0P_/Q -> u_track_core.op_slot[3]$_DFFE_PP_/D
  -1.887   38  u_track_core  u_track_core.u_straddle_store.owned[1]$_SDFFE_PN0P_/Q -> u_track_core.u_straddle_store.event_hot[4]$_DFF_P_/D
  -1.763   75  u_track_core  u_track_core.pt_mark_value[1]$_DFF_P_/Q -> u_track_core.u_header_assembler.remaining[14]$_DFFE_PP_/D

The worst group ran from the straddle directory's owned flags through a 64-slot chain that picks
the first free slot. The last change of eeaf792 replaces the chain with a prefix tree, which takes
that path from 8.0 to 3.4 ns in synthesis with ideal wires. It was not placed in this run. The
groups behind it, by endpoint:

.. list-table::
   :header-rows: 1

   * - worst slack (ns)
     - endpoint group
   * - -1.76
     - header assembler ``remaining``
   * - -1.66
     - ``end_left``
   * - -1.45
     - straddle ``pending_rank``
   * - -1.40
     - ``queued_remaining``
   * - -1.26
     - ``gap_sum``
   * - -1.22
     - session store ``pick_*``
   * - -0.98
     - ``pt_data``
   * - -0.75
     - verdict data

The placed paths also carry chains of about 15 rebuffer cells on one side path (about 1.6 ns on
``seg_in_order``) and ``inv_1`` cells that drive 0.28 pF (about 1.2 ns a hop), which repair leaves
behind. The milestone of -0.42 ns is still missed by 1.7 ns.
