Marker ECO, logic half on release 1.0's clock-tree database
===========================================================

This record covers the first half of the release 1.1 ECO: the RTL patch applied to a copy of the
frozen sources, that copy synthesized by the frozen flow's own script, and the fan-in cones of the
changed and new registers copied into release 1.0's database (``make eco-markers-src
eco-markers-synth eco-markers-cones eco-markers-equiv`` with the scripts of caae568 and the
patches of 6429c8b; caae568's message gives the sweep of the first, failing attempt, 268 gates). The start database was release 1.0's ``4_3_repair.odb`` (after the clock tree, the
spares and the hold stage) from this session's rebuild, because ``6_final.odb`` was not yet built.
Every flop, spare and clock leaf that the copy reads is already in that database, so the cone
copy is the same one that the routed database will take. Placement, routing and the repair of the
new cells were not run here.

Synthesis of the patched copy
-----------------------------

.. list-table::
   :header-rows: 1

   * - netlist
     - cells, buffers and ties aside
     - all cells
     - flops
   * - release 1.0 (``build/flow/1_synth.v``)
     - 83,973
     - 177,420
     - 10,614
   * - release 1.1 patch (``build/eco/markers/synth/1_synth.v``)
     - 90,658
     - 191,169
     - 10,969

Sign-off's size check allows 93,000 cells, buffers and ties aside. The first patch, with both
divisions at radix 16, gave 93,374, which is why the declared-end division is radix 8 (design
review N6). Every release 1.0 register keeps its name in the patched netlist. Only the one flop that
synthesis leaves without a register name (``_332387_``) is matched by its neighbours, and two flops
differ only in the suffix of their synthesis type (``lattice`` lost its enable). An earlier draft
of the patch registered bit 0 of every odd multiple of the divisor, which equals the session store's
queued interval bit, and synthesis merged ``queued_data[96]`` away. The name check stopped the cone
copy on it, and the patch now takes that bit from the interval register (design review N7).

Cone copy
---------

From ``build/eco/markers/cones.txt``::

  names: 10614 flops of the new netlist found in the database (1 without a register name, matched by their neighbours), 146 spare flops left out
  names: 355 registers of the new netlist missing in the database (new registers)
  names: 0 database flops missing in the new netlist
  proofs: 23 of 56 legacy nets equal to the database's D nets outright, and only those serve as cuts (proofs/legacy.txt)
  cells: 6663 gates copied, 2 tie cells, 355 flops added
  proofs: 726 nets matched by simulation proven equal by ABC cec, 68 rejected, 4 rounds (proofs/round*.txt)
  cones: new netlist 25182 cells (11837 buffers) behind the changed endpoints without the legacy cut, 18635 (7964 buffers) with it, 6663 copied, 11 found in the database and reused, 7957 buffers left out
  sweep: 292 gates and 292 nets removed

The copy stops at 294 flop outputs, 23 kept release 1.0 next-state nets, 726 nets of old logic that
random simulation found and ABC proved equal, 11 outputs of reused gates, 13 ports and 2 ties. The
new flops are ``sg13g2_sdfrbpq_1`` on the clock leaf of a neighbouring flop, with their scan enable
on the scan-enable net and their scan input tied low until the chains take them. The copied gates
keep the size 1 that synthesis gave them, and synthesis's 7,957 buffers are left out, so the
electrical repair of the next stage has to buffer the new nets.

Equivalence
-----------

``make eco-markers-equiv`` cuts both netlists at every flop, clock gate, latch and macro and has ABC
prove every flop input (D, reset and clock), every macro and clock gate input and every output port
but the scan outputs equal in the new netlist and in the edited database::

  equiv: 36772 compare points, 12191 cut inputs
  cec: Networks are UNDECIDED after the new CEC engine.  Time =    43.40 sec
  cec: Networks are equivalent.  Time =    69.42 sec
  PASS equivalence: all 36772 compare points of the new netlist are proven equal in the database netlist

The first run of the final patch failed here, at ``next_marker[0]``'s D input. The copy had used all
56 kept release 1.0 nets as cuts. Where synthesis found an enable it moved the hold out of a kept
net, so 33 of them no longer equal the D net of the database. The new logic reads them only while
the enable is on in every reachable state, but ABC's counterexample sets ``count_valid`` with
``seg_hit`` low, a state that the RTL never reaches and that the combinational check still
compares. Only the 23 proven nets now serve as cuts, and the cone goes on through the others, which
cost 2 more copied gates. Sign-off's ``equiv`` compares the same way, so the ECO has to pass at
every input, not only at the reachable ones.

Bad inputs
----------

``make eco-markers-names-bad`` renames one register's flop in a copy of the start database, and the
cone copy must stop on it. ``make eco-markers-equiv-bad`` swaps the inputs of one copied gate, and
the equivalence check must fail. Both were run on this database after the fix, and both caught
their input::

  cones: FAIL 1 database flops have no register in the new netlist, the first u_track_core.u_pdu_tracker.expectation[0]$_DFFE_PP_
  eco-markers-names-bad: the renamed flop stopped the cone copy
  swapped A0 and A1 of eco_markers_1 (sg13g2_mux2_1)
  eco-markers-equiv-bad: the swapped gate inputs were caught

Not done here
-------------

The cone copy was not run on the rebuilt ``6_final.odb``, and nothing after it (room for the new
cells, placement, scan stitching, routing, the routed repair, fill and GDS) was run. The sign-off of
``signoff/congaree_ice_markers.toml`` does not exist yet.
