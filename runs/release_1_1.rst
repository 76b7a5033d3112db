Release 1.1
===========

Release 1.1 of ``congaree_ice`` is the commit that lands this record and the README that names it.
It is built by run `rel4_hold <rel4_hold.rst>`_: run `rel4 <rel4.rst>`_'s build folder (one
``make signoff`` of commit 82f1d1e from an empty build folder) with the routed ECO run again, whose
sign-off run read commit fc45403 (only signoff/pending and run records differ from the ECO's
sources), then ``signoff run --release`` on that build.

Run and time
------------

==============================================  =====================================
rel4, ``make signoff`` to the routed database   2026-12-28 05:05 to 09:23 UTC, commit 82f1d1e
routed ECO again, GDS, netlists and views       15:31 to 17:46, commit 373779e's stage inputs
sign-off run (5 cores, ``--record``)            1 h 59 min (7,120 s), commit fc45403
``signoff run --release`` (8 cores)             58 min 56 s (20:42 to 21:41), commit fc45403
IR report, own checks and bad-input proofs      beside the release run, all pass
==============================================  =====================================

The release run was started once the sign-off run had ended, in the project's checkout at
fc45403, on the same build folder, with its own output folder, while the IR report, the own
checks and their bad-input proofs ran beside it::

  signoff run signoff/congaree_ice.toml --release --out build/release -j 8

Sign-off verdict
----------------

::

  SIGNOFF PASS congaree_ice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every group passed with the lock compared; runs/rel4_hold.rst has each group's line and figures,
and runs/signoff.csv holds the figures it recorded. All eight own checks passed, and every
bad-input proof of ``make own-checks-bad`` caught its input.

``--release`` result
--------------------

From its log, in the order the groups ended::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  bench        17 of 17 items passed, 63 s
  PASS  structure    7 of 7 items passed, 63 s
  PASS  placement    3 of 3 items passed, 94 s
  PASS  antenna      1 of 1 items passed, 179 s
  PASS  crossings    8 of 8 items passed, 190 s
  PASS  equiv        6 of 6 items passed, 197 s
  PASS  coverage     3 of 3 items passed, 201 s
  PASS  parasitics   3 of 3 items passed, 657 s
  PASS  electrical   28 of 28 items passed, 664 s
  PASS  slack        57 of 57 items passed, 668 s
  PASS  corners      15 of 15 items passed, 672 s
  PASS  grid         7 of 7 items passed, 727 s
  PASS  constrained  26 of 26 items passed, 1217 s
  PASS  exceptions   3 of 3 items passed, 1217 s
  PASS  clocks       21 of 21 items passed, 1218 s
  PASS  sdc          31 of 31 items passed, 1219 s
  PASS  power        4 of 4 items passed, 1326 s
  PASS  lvs          12 of 12 items passed, 1940 s
  PASS  macros       15 of 15 items passed, 2183 s
  PASS  gatesim      24 of 24 items passed, 2209 s
  PASS  mutants      2 of 2 items passed, 2225 s
  PASS  rtl          7 of 7 items passed, 2420 s
  PASS  ir           2 of 2 items passed, 2467 s
  PASS  drc          3 of 3 items passed, 2881 s
  PASS  routing      6 of 6 items passed, 3514 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS congaree_ice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run passes every group, with the lock compared, and its ``record`` group finds every
figure of runs/signoff.csv (written by rel4_hold's sign-off run) measured again within its
tolerance, 18 of 18 items. Its ``drc`` group notes that the kit's extra rules were not run, since
a release of over 10,000 cells leaves them out; rel4_hold's sign-off run ran them (3 of 3 decks)
and they passed. On 8 cores, with the own checks beside it, the run took 59 min.

What is and is not signed off
-----------------------------

Signed off: everything that the sign-off judges, listed above, on the final filled database of
rel4_hold. Nothing is listed in signoff/pending. The project's own checks, which sign-off does not
make (scan flush, the four-state reset check, SRAM-pin resets, utilization, decap, spares, the
hand-off views and timing with the metal fill), pass on the same database.

Not signed off, and stated in the README's Open section: the ``rtl`` group's 2 compare points that
rest on random cycles, the mutant survivor in the AHB crossing, the write-back queue without an
overflow guard, rel4's full-run ``rtl`` failure whose cause is not known, and the function's known
limits of the interface specification.
