Placement repair tries
======================

These tries asked how much of the tracking core's placed miss comes from what placement repair
leaves on the paths rather than from logic depth. Each ran ``flow/repair.tcl``,
``flow/detail_place.tcl`` and ``flow/report_timing.tcl`` on a copy of the stitched database of
`rework_placement <rework_placement.rst>`_ (RTL of 75c15a7), with 2 threads each, two at a time.

Cause
-----

On the placed database of rework_placement the worst path (-2.143 ns) ran through a run of 33
rebuffer ``buf_2`` cells on nets of 4 to 39 um, about 3.6 ns in all, and path 14 through 46 of them.
Of the design's 650 rebuffer cells, 470 stood in runs of three or more. Each pass of
``repair_timing`` adds one buffer to a long net and the next pass adds another beside it. Across the
design 1,376 gates of size 1 drove nets over 200 um (an ``xnor2_1`` on 554 um took 1.07 ns).
Removing the runs alone on that database took the worst slack to -2.00 ns.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - repair stage, ``flow.sdc`` (ns)
     - slow, ``func``, WNS / TNS (ns)
     - cell area (um2)
   * - rework_placement
     - -1.667 / -352
     - -2.143 / -396.4
     - 3,382,967
   * - A: size-1 gates on long nets sized up, runs removed, second pass without buffering, a pass after legalization
     - -1.53 / -162.6
     - -1.487 / -136.6
     - 3,384,651
   * - B: the same sizing, no buffering from the start
     - -2.04 / -195.7
     - -1.798 / -156.8
     - 3,383,822
   * - C: B and a ``buf_4`` beside gates of one size on long nets
     - -1.79 / -168
     - -1.734 / -145.9
     - 3,389,236
   * - D: A and the same ``buf_4``
     - -1.53 / -148.5
     - -1.429 / -126.1
     - 3,389,893

Hold was the same in every try (-0.571 / -0.233 ns at slow / fast). ``repair_design
-max_wire_length 300`` was also tried on the rework_placement database: it put in 12,031 buffers
(8.3% more area) for 0.08 ns and was dropped.

What it decided
---------------

Try A went into the flow as commit c8cc0fb and try D as a6bcfcd. The worst paths of D run from the
straddle directory's owned flags through 35 to 39 levels of ``nand4_1`` and ``nor3_2``, which is
logic depth for the RTL. Every ``repair_timing`` pass still ends on RSZ-0062, and the repair stage
now takes 26 minutes with 2 threads. ``remove_buffers`` reported three or four more buffers removed
than were listed (115 for 112 in D), which was not explained.
