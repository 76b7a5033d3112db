Routed ECO with the antenna diodes off their nets for the electrical repair
===========================================================================

On rel2 the routed ECO cost the worst setup path 0.3 ns and left the final netlist failing
sign-off's ``rtl`` group, which the same commit's routed database before the ECO (6_1_fill)
passes, 7 of 7 items in 243 s.

Cause
-----

``repair_design`` counts an antenna diode as a fanout load, and sign-off does not. After routing
and its antenna rounds, 19 nets held eight loads and a diode each, and every one of them was
buffered for fanout (RSZ-0035, 32 buffers in 42 nets). One of those buffers (``fanout71056``, a
``buf_2``) went on the net of the path from the straddle store's ``evict_loaded`` to the header
assembler's ``dsl[13]`` and adds 0.67 ns there. A count on rel2's ``6_1_fill.odb``::

  nets over 8 loads: 19, over 8 without diodes: 0

Fix
---

flow/eco.tcl takes every diode off its net around each ``repair_design`` call and puts it back on
the same net after it. The router of the stage now runs on the route threads, as detailed route
does, and each step writes its wall time to the log.

Result
------

The stage was run on a copy of rel2's ``6_1_fill.odb`` and its parasitics (commit 5598d7a with
this change, flow stages on 6 threads, router on 12, beside rel2's sign-off run):

==========================================  ======================  ======================
                                            rel2's ECO              this ECO
==========================================  ======================  ======================
fanout violations seen by repair_design     19                      0
buffers from the first repair_design        32                      6
cells added or resized                      145                     115
nets routed again                           283                     230
run time to the routed database             90 min 13 s             57 min 5 s
setup, slow, ``func``, fill margin          -0.121 (10 endpoints)   +0.015
hold, fast, ``func``                        +0.028                  +0.012
hold, fast, ``scan_shift``                  +0.050                  +0.026
router violations, antenna nets             0, 0                    0, 0
sign-off ``rtl`` on the database            fails, 2,439 registers  passes, 7 of 7 items
==========================================  ======================  ======================

Timing is the flow's extraction (slow capacitance with the fill margin). The ``rtl`` group was run
alone on the database (``signoff run --only rtl``), which is not a sign-off run. Sign-off's other
groups, the GDS, the fill effect and the own checks were not run on this database; the next clean
run carries the change.

Later checks on the same copy
-----------------------------

Before the next clean run reached its ECO, the copy's ``6_final.odb`` was taken through the GDS
stage and ``make fill-effect`` (commit 7578ef4), and sign-off's ``slack``, ``electrical`` and
``clocks`` groups were run on it alone (``signoff run --only slack,electrical,clocks``, 2 cores,
which is not a sign-off run):

==========================================  ======================
setup, slow, ``func``, sign-off             +0.286 ns
hold, fast, ``func``, sign-off              +0.012 ns
hold, fast, ``scan_shift``, sign-off        +0.036 ns
``slack``, ``electrical``, ``clocks``       57 of 57, 28 of 28, 21 of 21 items
port skew, clock pin slew                   0.425 ns, 77 ps
setup, slow, fill extracted as wires        +0.143 ns (check-fill-timing passes)
hold, fast, fill extracted as wires         +0.023 ns
==========================================  ======================

From ``check_fill_timing.py`` on the copy's ``reports/fill_effect.txt``::

  PASS setup slow: +0.143 ns with the fill (0 endpoints failing), +0.286 ns without
  PASS hold fast: +0.023 ns with the fill (0 endpoints failing), +0.012 ns without
  PASS fill timing
