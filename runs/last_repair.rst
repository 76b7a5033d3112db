The head's flow from an empty build folder: diodes at the SRAM pins and the last repair
======================================================================================

This run builds the layout of the head's sources in one go, from an empty build folder: release
1.1's design with an antenna diode beside every SRAM pin, the routed ECO and the last repair after
it (`sram_diodes <sram_diodes.rst>`_ has the changes). Run sram_diodes reached the same stages
piece by piece, with three commits on one build folder, and that folder was lost before the strict
antenna count on its last GDS had been read. So nothing of the head had been judged as a whole.

The run
-------

``make FINISH_THREADS=8 route gds netlist views layout-reports`` at commit ca51fe8 (the record
commit 4967816 that followed changes nothing that the build reads), started at 00:45 UTC with
``build/`` a link to an empty folder. Flow stages run on 6 threads and the routers on 12, as
flow/settings.tcl pins them. The bad-input proofs that need no layout ran beside it.

.. list-table::
   :header-rows: 1

   * - stage (ended, minutes)
     - setup WNS / TNS, slow, ``func`` (ns)
     - hold slow / fast (ns)
     - notes
   * - synthesis to the hold stage (01:57, 72)
     - -0.020 / -0.028 legalized
     - +0.103 / +0.100
     - 2,963 clock buffers
   * - global route (02:11, 14)
     - -0.270 / -5.534 with the diodes
     - +0.190 / +0.058
     - no overflow; 4,158 diodes beside SRAM pins
   * - detailed route (05:59, 228)
     -
     -
     - 0 violations, 0 antenna nets after 2 repair rounds (79 and 11 diodes)
   * - routed, flow's extraction (06:08, 9)
     - +0.103 / 0
     - +0.060 / -0.013 (2 endpoints)
     - ``scan_shift`` hold -0.219 ns slow (39 endpoints); decap 96.5% of the free row area
   * - routed ECO (started 06:08)
     -
     -
     - still running when this record was written (sram_diodes: 76 minutes)

Every figure up to the routed extraction equals sram_diodes's, line for line in ``4_repair.txt``,
``5_grt.txt``, ``5_route.txt`` and ``6_1_fill.txt``, and the repair rounds after routing added the
same 90 diodes. Each stage took about one and a half times as long as on sram_diodes's machine
(detailed route 228 minutes against 125).

Not yet produced
----------------

At this rate the routed ECO and the last repair end at about 09:00 UTC. They had not ended when
this record was written, so this run has not produced the final database, the final GDS, the strict antenna count on it, the
sign-off of it, the own checks that read it, or the hand-off views. Nothing of this run is signed
off.

Beside the flow, these ran and passed: the own checks ``reset_four_state`` (``make check-reset``)
and ``sram_pins`` (``make check-sram-pins``), which read the RTL and the synthesis netlist, and the
bad-input proofs ``check-reset-bad``, ``check-sram-pins-bad``, ``bench-sessions-bad``,
``check-antenna-bad``, ``check-floorplan-bad``, ``names-bad`` and ``check-scan-bad``, each of which
caught its input. The other nine proofs need the final database, GDS or views and have not run.
