Release 1.0
===========

Release 1.0 of ``congaree_ice`` is the commit that lands this record and the README that names it.
It is built by run `rel3 <rel3.rst>`_: one ``make signoff`` of commit 7578ef4 from a clean checkout
with an empty build folder, whose sign-off run read commit ceb8d63 (only signoff/pending and a run
record differ from 7578ef4, neither a stage input), then ``signoff run --release`` on that build.

Run and time
------------

==============================================  =====================================
``make signoff`` started                        2026-12-26 03:57 UTC, commit 7578ef4
stages, checkout to the sign-off run            4 h 24 min
sign-off run (3 cores)                          2 h 16 min (8,123 s), commit ceb8d63
IR report, own checks and bad-input proofs      27 min, to exit status 0 at 11:05 (7 h 8 min in all)
``signoff run --release`` (10 cores)            38 min (10:42 to 11:20, 2,284 s to its last group), commit 2021ed9
==============================================  =====================================

The release run was started once the sign-off run had ended, while ``make signoff`` ran its own
checks and their bad-input proofs. It was run in the run's worktree at commit 2021ed9, which adds
only records and the README to ceb8d63, on the same build folder, with its own output folder::

  signoff run signoff/congaree_ice.toml --release --out /var/cache/congaree_ice/rel3_release -j 10

Sign-off verdict of ``make signoff``
------------------------------------

::

  SIGNOFF PASS congaree_ice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every group passed with the lock compared; runs/rel3.rst has each group's line and figures, and
runs/signoff.csv holds the figures it recorded. All eight own checks passed, and every bad-input
proof of ``make own-checks-bad`` caught its input.

``--release`` result
--------------------

From its log, in the order the groups ended::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 36 s
  PASS  bench        17 of 17 items passed, 38 s
  PASS  placement    3 of 3 items passed, 44 s
  PASS  structure    7 of 7 items passed, 61 s
  PASS  antenna      1 of 1 items passed, 104 s
  PASS  equiv        6 of 6 items passed, 161 s
  PASS  crossings    8 of 8 items passed, 174 s
  PASS  coverage     3 of 3 items passed, 217 s
  PASS  parasitics   3 of 3 items passed, 434 s
  PASS  electrical   28 of 28 items passed, 437 s
  PASS  slack        57 of 57 items passed, 440 s
  PASS  corners      15 of 15 items passed, 447 s
  PASS  grid         7 of 7 items passed, 579 s
  PASS  gatesim      24 of 24 items passed, 666 s
  PASS  power        4 of 4 items passed, 758 s
  PASS  mutants      2 of 2 items passed, 765 s
  PASS  constrained  26 of 26 items passed, 851 s
  PASS  exceptions   3 of 3 items passed, 851 s
  PASS  clocks       21 of 21 items passed, 851 s
  PASS  sdc          31 of 31 items passed, 853 s
  PASS  macros       15 of 15 items passed, 1520 s
  PASS  lvs          12 of 12 items passed, 1616 s
  PASS  ir           2 of 2 items passed, 1706 s
  PASS  rtl          7 of 7 items passed, 1707 s
  PASS  routing      6 of 6 items passed, 1967 s
  PASS  drc          3 of 3 items passed, 2284 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS congaree_ice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run passes every group, with the lock compared, and its ``record`` group finds every
figure of runs/signoff.csv (written by rel3's sign-off run) measured again within its tolerance,
18 of 18 items. Its ``drc`` group notes that the kit's extra rules were not run, since a release of
over 10,000 cells leaves them out; rel3's sign-off run ran them (3 of 3 decks) and they passed. On
10 cores, with only the own checks beside it, the run took 38 min, against 2 h 16 min for the
sign-off run on 3 cores; memory peaked at 40.5 GB of the machine's 47 GB.

What is and is not signed off
-----------------------------

Signed off: everything that the sign-off judges, listed above, on the final filled database of
rel3. Nothing is listed in signoff/pending. The project's own checks, which sign-off does not make
(scan flush, the four-state reset check, SRAM-pin resets, utilization, decap, spares, the hand-off
views and timing with the metal fill), pass on the same database.

Not signed off, and stated in the README's Open section: the ``rtl`` group's 14 compare points that
rest on random cycles, the two mutant survivors, the write-back queue without an overflow guard and
the function's known limits of the interface specification.
