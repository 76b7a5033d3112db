Register names after flattening
===============================

Sign-off's ``rtl`` group failed on chain_pass after 6,702 s: 2,689 of 10,723 registers unmatched or
differing between the final netlist and the RTL, 176 RTL registers and 43 netlist flops without a
partner, while ``equiv`` (final netlist against synthesis) passed.

Cause
-----

``read_slang`` flattens the design, so a register's net also goes by the names of the ports it
leaves by. Synthesis then named each flop after whichever alias clean-up kept (``rename -wire``),
often a parent's net or an output port. The straddle store's ``third_slot`` became
``u_track_core.load_slot[0]$_DFF_P_`` (the tracker's ``stored_slot`` input, copied to its
``load_slot`` output), and the proof matched it with nothing.

Fix
---

``flow/synth.tcl`` marks every net that a register drives while it is still the register's own,
and ``flow/flop_names.py`` names each flop after the marked alias of its output bit. Flops with
no marked alias (the beat delay's memory, the recoded AHB and MBIST state machines, one unnamed
header-assembler bit) keep ``rename -wire``'s name. The path groups and the AHB request
synchroniser's crossing entry now use the register names.

Result
------

Sign-off's ``rtl`` group alone (``signoff run --only rtl``) on the synthesized netlist of b59f1b9,
read into a database with no layout:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 236 s
           note: compared only with scan_en = 0
           note: not a full proof: 14 of 35763 compare points rest on 20000 random cycles
                 (u_track_core.u_header_assembler.lost_pending, ... and 11 more)

=========================  =====================  ==========================
                           chain_pass (9a88c9b)   synthesis of b59f1b9
=========================  =====================  ==========================
flops named by register    not counted            10,395 of 10,614
registers not proved       2,689 of 10,723        0
run time of the group      6,702 s                236 s
=========================  =====================  ==========================

The synthesized netlist has no scan yet. The group on the final netlist of a routed run is the
check that counts; run rel2 (one ``make signoff`` of b59f1b9) carries the fix.
