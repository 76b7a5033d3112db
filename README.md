# Congaree-ICE

Congaree-ICE is the iSCSI PDU classification engine of a four-port 1GbE storage-array front end. It follows the TCP byte streams of up to 512 iSCSI sessions, finds every PDU header in them, and gives the buffer manager one verdict per header: session, stream offset, opcode, LUN, task tag, data length, and pass or drop with its reason. It takes one 64-bit beat per cycle at 120 MHz, carries the buffer manager's 146-bit write bus through one register stage, and is set up over a 32-bit AHB-Lite slave. The block is one flat level, `congaree_ice`, on IHP SG13G2 with 12 SRAM macros.

![routed layout](runs/second_pass.png)

The picture is the routed database of run `second_pass` (flow of cd513b9, RTL of 387b1ec): the twelve SRAM macros in four rows, rows B and C one row height apart, with the signal wiring of the two logic bands and the corridors between the macros.

## Targets and results

Nothing is signed off. RTL freeze is declared at commit 566b169, whose placement meets the milestone's setup slack (-0.081 ns against -0.42 ns, run `freeze_placement`), and coverage joins CI from the freeze on. The second pass from RTL to a filled GDS (`second_pass`) was made on the RTL of 387b1ec, before the last two parts of the tracking core's timing rework, and its full sign-off run is recorded in runs/second_pass.rst. The frozen RTL has not yet been routed.

| target | required | measured | run, commit |
|---|---|---|---|
| beat rate, `+test=workload` | 100% | 100% (`FIGURE beat_rate_pct`) | bench, 566b169 |
| verdict latency, `+test=workload` | at most 6 cycles | 6 (`FIGURE verdict_latency_cycles`) | bench, 566b169 |
| testbench runs on the RTL | 12 of 12 pass | 12 of 12 pass | bench, 566b169 |
| mutants (all, control) | 85% and 70% | 29 of 30, 19 of 20 (96.7%, 95%) | CI, ecdb9a5 |
| line and branch coverage | 90% | 99.50% lines, 98.95% branches | coverage, 566b169 |
| placed setup slack, slow, `func` (milestone) | no worse than -0.42 ns | -0.081 ns, TNS -0.77 ns | freeze_placement, 566b169 |
| worst SRAM read path, slow, placed | met | +0.290 ns before the tree | freeze_placement, 566b169 |
| hold before repair, slow / fast, placed | reported | -0.608 / -0.247 ns | freeze_placement, 566b169 |
| cells at synthesis (planned 31,000; ceiling 93,000) | 93,000 | 83,417 without ABC buffers | freeze_placement, 566b169 |
| cell area sizing the die, macro area | | 1,335,072 um2, 1,746,498 um2, die 3,041 x 2,026 um at 51.98% | freeze_placement, 566b169 |
| routed logic cell area, 52% 3:2 outline | | 1,732,407 um2 (without fill, decap, antenna diodes and spares), core 3,168 x 2,112 um, die 3,216 x 2,160 um | second_pass, cd513b9 |
| setup, slow, routed, `func` | met | -7.91 ns, sign-off (RTL of 387b1ec, placed with improve_placement) | second_pass, cd513b9 |
| hold, routed, every mode and corner | met | -0.33 ns `func`, -1.08 ns `scan_shift`, output hold -1.41 ns `scan_shift`, sign-off | second_pass, cd513b9 |
| port skew, routed | 0.5 ns (1.2 ns for `test_clk`) | 1.46 ns `core_clk`, 2.08 ns `test_clk`, old tree | second_pass, cd513b9 |
| global route overflow, router violations, antenna nets | 0 | 0, 0, 0 | second_pass, cd513b9 |
| decap share of free row area | 70% | 94.4% | second_pass, cd513b9 |
| spare groups, share of logic area | 1% | 146 groups, 1.06% | second_pass, cd513b9 |
| core clock tree latency / spread, slow | | 2.73 / 0.34 ns (3.45 / 0.64 before the rework) | tree_rework, 52b1f1e |
| port register offset from the clock's mean | 0.5 ns | 0.11 ns at slow on the placement estimate | tree_rework, 52b1f1e |
| scan shift through all 16 chains of the routed netlist | flush | all 16 flush (2,820 shifts) on the renamed netlist | second_pass, cd513b9 |
| DRC and LVS on the filled GDS with the SRAM layouts merged, routing shorts | clean, no waiver | clean, clean, none | second_pass full sign-off run, cd513b9 |
| gate-level bench and MBIST on the final netlist | pass | 24 of 24 | second_pass rerun on the renamed database, cd513b9 |
| equivalence, structure, crossings | pass | pass | second_pass rerun on the renamed database, cd513b9 |
| spare groups within 150 um of every cell | all | 2 of 117,756 cells beyond, farthest 244 um | second_pass own checks, cd513b9 |
| registers driving SRAM pins without asynchronous reset | all | all | CI, fae2c0b |
| control outputs known after reset (four-state) | all | all | CI, fae2c0b |
| static IR drop at the workload | 1.6% | VSS 1.05%, VDD 0.73% | second_pass rerun on the renamed database, cd513b9 |
| power at the workload, typ | | 123.9 mW | second_pass rerun on the renamed database, cd513b9 |
| CI run time | about 20 minutes | 25.5 minutes with coverage, on a loaded machine | CI, ecdb9a5 |

The full sign-off run of second_pass ended SIGNOFF FAIL. Seven of its groups stopped on reset tree buffers that carried their nets' names, a fault of the flow since fixed (2fa8067); those groups were run again on the database with the nets renamed. runs/second_pass.rst gives both runs, and each miss stands in signoff/pending with its figure.

## Open

- The frozen RTL (566b169) is placed only. It needs the full pass again: tree, route, fill, GDS and a full sign-off run with the flow of this commit (new clock tree, placement repair without improve_placement). The last failing placed paths run from the tracker's first-beat sequence register to the segment end's expected-sequence and next-marker registers, about 2 mm apart.
- The flow's fix for buffers named like their nets (2fa8067) and the renamed database of second_pass stand in for a full sign-off run of a database built with the fix, which has not been made. The full run of second_pass ran in a worktree without the locked limits one folder up, so its `lock` check compared nothing; the checkout's own `lock` check passes.
- Spares: a repair buffer that global route put in the north-east corner stands 244 um from the nearest spare group (2 cells beyond 150 um in all). The groups are placed before the tree and the repairs, which add cells where no group reaches.
- The flow's own IR estimate (vectorless, typ) reads 102 mV of VSS drop just north of row B, where sign-off reads 12.6 mV from the workload; the difference is not explained.
- second_pass carries the RTL of 387b1ec and a placement from before the placement repair rework, so its setup misses by about 8 ns after routing. Its sign-off misses stand in signoff/pending with their figures.
- The routed ECO (flow/eco.tcl) is now the stage that writes 6_final.odb, and global route repairs slew and capacitance with the placement margins. On a copy of second_pass's routed database a first version of the ECO took the slew misses at slow from 712 to 290, the capacitance misses from 181 to 41 and the failing hold endpoints from 157 to 46 at fast (120 to 4 at slow in `scan_shift`), with antennas and routing clean, but setup at slow fell from -7.91 to -10.02 ns once the new nets were extracted (runs/routed_eco.rst). The repeaters, SRAM pin buffers and pulled-in buffers of the final stage have not yet been through a full routed run.
- At global route on the reworked tree the verdict queue's registers arrive 0.33 ns late at slow, because their clock gates are fed over a 1 mm wire; a repeater there has not been tried. The tree stage now takes 12.5 minutes.
- A placement region for the tracking core placed worse (-3.85 against -3.07 ns, runs/fence_placement.rst) and is not used. The placer counts every macro halo blockage as fixed area inside a region (GPL-0302), and its timing-driven buffering stopped on a net across the region's edge (RSZ-2008).
- Placement repair: every `repair_timing` pass ends on RSZ-0062, the repair stage takes 26 minutes with 2 threads, and `remove_buffers` removed three or four more buffers than it was given, which is not explained. ABC's buffering builds chains of up to 25 single-load buffers, which the flow keeps.
- Mutant survivors (CI at fae2c0b, the same two as before): the AHB request synchronizer's second stage without reset and the AHB crossing's dropped flag stuck at 0. Neither can be seen at the ports under the interface's reset rules: a stale second stage only holds the crossing one more edge in its wait for the request to fall, and a dropped request cannot meet a table access inside the 100 ns reset minimum. The bench's session picker loops without advancing time once all 512 sessions are taken, so only the sign-off time-out would end such a run.
- A stream of two-beat segments that each give three verdicts is slowed by `seg_ready` (two beats in three cycles once verdicts back up), as the interface specification states. The room rule leaves the formation edge unstated (B10).
- A jump over an out-of-order stretch holding two or more markers loses the marker lattice (the interface specification, section Segments against the stream).
- The specification describes the range write-back holding register as one entry; the range store holds a two-entry queue. The range write-back into that queue crosses the bands with deep logic in front of it and no register at its source side; it meets timing on freeze_placement.
- The spare groups reach every cell with 0.6 um to spare. The metal fill stands 0.42 um from signal wires on Metal2 and Metal3 and is not in the extracted parasitics.
- Flat timing across levels does not apply: the block is one flat level.

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2` with the OpenROAD flow scripts' platform at `$FLOW_HOME/platforms/ihp-sg13g2`. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/congaree_ice.toml --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching with its constraint checks, `signoff run --early` on that database, the floorplan rule check (and its bad-input test), the four-state reset simulation and the SRAM-pin reset check (each with its bad-input test).

Other targets: `make place` (synthesis to detailed placement and the placed timing report), `make route` (spares, clock trees, global and detailed routing, the routed ECO and the routed timing of each mode and corner), `make eco` (the same up to the routed ECO, whose database 6_final.odb the GDS, netlists, views and sign-off take), `make gds netlist spef views reports` (filled GDS with the SRAM layouts, final netlists, parasitics, hand-off views, IR, fill and spare reports), `make check-layout` (utilization, decap and spares), `make signoff` (everything from the checkout to GDS, the full sign-off run and the own checks, each held to signoff/pending), `make model` (the two Murphi models), `make check-scan` (scan shift through every chain of a netlist). Flow stages keep a hash of their inputs, so a new checkout of unchanged sources does not rebuild them.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, formats, registers and races, enough to verify from
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for the chip team
- `runs/runs.rst`: the table of runs, with a record of each
