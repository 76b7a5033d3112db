Release 1.1: rel4's routed database with the routed ECO run again
===================================================================

This run takes run `rel4 <rel4.rst>`_'s build folder and runs its routed ECO again (``make``
rebuilt ``6_final`` and everything after it), with the rule that keeps a hold round while setup
stays at or above the ECO's setup margin. Every stage up to ``6_1_fill`` is rel4's own.

Why the earlier stages were kept
--------------------------------

Each stage's stamp is a hash of its inputs' content. Between rel4's sources (82f1d1e) and this
commit, the stage inputs differ in two files: a comment in flow/settings.tcl, which every stage
reads, and the body of ``hold_rounds`` in flow/electrical.tcl, which the global-route stage also
reads but only flow/eco.tcl calls. With 82f1d1e's two files put back, the stamps of all fourteen
stages from synthesis to ``6_1_fill`` came out equal to rel4's, byte for byte, so the rest of
every input is rel4's. The stamps were then written again from this commit's files, and ``make``
ran only the routed ECO and what follows it. A rebuild from an empty folder runs every stage;
its databases up to ``6_1_fill`` would be rel4's, since neither change reaches them.

Routed ECO
----------

From ``build/flow/reports/6_eco.txt`` (12 router threads, 99 min 56 s to the routed database,
110 min 52 s for the stage with its extraction and timing)::

  routed, extracted   setup WNS 0.089  TNS 0.000  hold slow -0.218 (39)  fast -0.134 (54)  typ -0.155 (43)
  hold round 1        setup WNS 0.019  TNS 0.000  hold slow  0.131 (0)   fast  0.050 (0)   typ  0.075 (0)
  legalized           setup WNS 0.019  TNS 0.000  hold slow  0.131 (0)   fast  0.050 (0)   typ  0.075 (0)

  cells added or resized: 89, nets routed again: 177, antenna repair rounds: 3
  router violations: 0, nets breaking an antenna rule: 0, unrouted nets: 0

The round is kept: it costs 70 ps of the worst setup slack and leaves it above the margin of 0.
After the router and OpenRCX extraction, the flow's own timing reads::

  mode func     slow  setup -0.007 (1 endpoint)  hold +0.137    fast hold +0.039   typ hold +0.077
  mode scan_shift                                 hold +0.170 slow, +0.045 fast, +0.099 typ
  mode mbist    as func

The flow's extraction has read setup 0.20 to 0.25 ns worse than sign-off's on every earlier
run (rel4: +0.091 in the flow, +0.342 in sign-off).

The ``rtl`` group of rel4
-------------------------

rel4's sign-off failed ``rtl`` (2,127 registers). The group was run alone
(``signoff run --only rtl``, 2 cores, nothing large beside it) on copies of rel4's databases:

======================================================  ===========================
database                                                ``rtl`` alone
======================================================  ===========================
rel4 ``6_1_fill.odb`` (routed, before the ECO)          PASS, 7 of 7 items, 287 s
rel4 ``6_final.odb`` (the database that failed)         PASS, 7 of 7 items, 306 s
``6_1_fill.odb`` with each of the ECO's five changes    PASS, 7 of 7 items, 306 to 310 s each
======================================================  ===========================

The ECO's logic changes on rel4 were five buffers (a slew buffer on the tracker's
``carry_ranges[0]``, two on scan data inputs, two on the session macro's B_ADDR[0] and B_ADDR[8]);
each was put alone into a copy of ``6_1_fill.odb``. The RTL has not changed since 82f1d1e. So the
same netlist against the same RTL passes alone and failed inside the full run, where the group
took 6,494 s and ended with 6 items, against 7 alone; its RTL reading (the folder
``read_slang-optimised``) was written 1 h 43 min after the group's first reading, where alone it
follows within 2 minutes. Why the full run gave another result is not known; nothing in the
design or the flow was changed for it.

Sign-off
--------

The sign-off (``make signoff-run``, 5 cores, ``--record``) ran from fc45403, which differs from
this run's sources only in signoff/pending (emptied) and run records, with nothing else running
beside it. It took 1 h 59 min::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    7 of 7 items passed, 75 s
  PASS  bench        17 of 17 items passed, 107 s
  PASS  placement    3 of 3 items passed, 109 s
  PASS  antenna      1 of 1 items passed, 261 s
  PASS  equiv        6 of 6 items passed, 267 s
  PASS  crossings    8 of 8 items passed, 282 s
  PASS  coverage     3 of 3 items passed, 417 s
  PASS  grid         7 of 7 items passed, 965 s
  PASS  parasitics   3 of 3 items passed, 1153 s
  PASS  electrical   28 of 28 items passed, 1154 s
  PASS  slack        57 of 57 items passed, 1161 s
  PASS  corners      15 of 15 items passed, 1163 s
  PASS  power        4 of 4 items passed, 1421 s
  PASS  lvs          12 of 12 items passed, 2801 s
  PASS  exceptions   3 of 3 items passed, 3853 s
  PASS  clocks       21 of 21 items passed, 3854 s
  PASS  constrained  26 of 26 items passed, 3854 s
  PASS  sdc          31 of 31 items passed, 3855 s
  PASS  ir           2 of 2 items passed, 4343 s
  PASS  macros       15 of 15 items passed, 4985 s
  PASS  gatesim      24 of 24 items passed, 5574 s
  PASS  routing      6 of 6 items passed, 6399 s
  PASS  mutants      2 of 2 items passed, 6631 s
          note: survivor 90 (control): rtl/ahb_crossing.sv:90: u_ahb_crossing.dropped stuck at 0
  PASS  rtl          7 of 7 items passed, 6657 s
          note: not a full proof: 2 of 36927 compare points rest on 20000 random cycles
                (u_track_core.u_straddle_store.queue_word[127], u_track_core.u_straddle_store.queue_word[63])
  PASS  drc          3 of 3 items passed, 7120 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS congaree_ice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at slow is +0.117 ns in ``func`` and ``mbist`` (rel4: +0.342, before the hold round), hold
+0.039 ns at fast in ``func`` and ``mbist`` and +0.044 ns at fast in ``scan_shift`` (+0.168 at
slow). Port skew is 0.424 ns, clock pin slew 94 ps, IR drop 7.42 mV (0.62%), power 125.18 mW at
the workload, utilization 54.16% in sign-off's count. The ``rtl`` group passes in the full run
as well, here with nothing beside it; 2 of its 36,927 compare points (the straddle store's
``queue_word[127]`` and ``queue_word[63]``) rest on random cycles, not on a proof.
runs/signoff.csv was written by this run (``--record``).

.. image:: rel4_hold.png
