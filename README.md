# Congaree-ICE

Congaree-ICE is the iSCSI PDU classification engine of a four-port 1GbE storage-array front end. It follows the TCP byte streams of up to 512 iSCSI sessions, finds every PDU header in them, and gives the buffer manager one verdict per header: session, stream offset, opcode, LUN, task tag, data length, and pass or drop with its reason. It takes one 64-bit beat per cycle at 120 MHz, carries the buffer manager's 146-bit write bus through one register stage, and is set up over a 32-bit AHB-Lite slave. The block is one flat level, `congaree_ice`, on IHP SG13G2 with 12 SRAM macros.

![routed layout](runs/rel3.png)

The picture is the final database of run `rel3` (one `make signoff` of 7578ef4 from a clean checkout): the frozen RTL in the frozen outline of 3,216.00 x 2,158.38 um, with the reworked macro rows (connection table and LUN in rows A and B facing band N, session, range and straddle macros in rows C and D facing band S) and the signal wiring of the two logic bands and the corridors between the macros.

## Targets and results

This is release 1.0 (runs/release_1_0.rst). The block is signed off: run `rel3`, one `make signoff` of a clean checkout with the build folder empty, ends `SIGNOFF PASS congaree_ice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with the lock compared and nothing listed in signoff/pending. RTL freeze is declared at commit 566b169 and the outline is frozen at 3,216.00 x 2,158.38 um. The stages were built from 7578ef4 and reached sign-off in 4 h 24 min; the sign-off run (3 cores, 2 h 16 min) read commit ceb8d63, which was checked out in the run's worktree during the GDS stage and changes only signoff/pending (both rows of rel2 out) and a run record, neither a stage input. The routed ECO now takes the antenna diodes off their nets for its electrical repair, which closed rel2's two misses: the final netlist against the RTL (`rtl`, 7 of 7 items) and timing with the metal fill extracted as grounded wires (+0.143 ns setup, own check `fill_timing`). `signoff run signoff/congaree_ice.toml --release` on rel3's build, at 2021ed9 (records and README only beyond ceb8d63), ends `SIGNOFF PASS congaree_ice: 30 passed; not applicable: frozen, rebuilt, levels, faults`, its `record` group finding all 18 figures of runs/signoff.csv again. runs/rel3.rst has the run's figures.

| target | required | measured | run, commit |
|---|---|---|---|
| full sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed, lock compared, nothing pending | rel3, 7578ef4 (sign-off at ceb8d63) |
| release run (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS, 30 groups passed, record 18 of 18 | rel3 build, 2021ed9 |
| beat rate, `+test=workload` | 100% | 100% (`FIGURE beat_rate_pct`) | rel3, 7578ef4 (sign-off at ceb8d63) |
| verdict latency, `+test=workload` | at most 6 cycles | 6 (`FIGURE verdict_latency_cycles`) | rel3, 7578ef4 (sign-off at ceb8d63) |
| testbench runs on the RTL, gate-level runs and MBIST on the final netlist | pass | 17 of 17 bench items, gate-level runs 24 of 24 with MBIST of every macro through its BIST port | rel3, 7578ef4 (sign-off at ceb8d63) |
| final netlist against the RTL (sign-off `rtl`) | proved | 7 of 7 items; 14 of 35,763 compare points rest on 20,000 random cycles, not a full proof (sign-off note) | rel3, 7578ef4 (sign-off at ceb8d63) |
| equivalence of the final netlist with synthesis | proved | 6 of 6 items | rel3, 7578ef4 (sign-off at ceb8d63) |
| mutants (all, control) | 85% and 70% | 96.7%, 95% (the same two survivors) | rel3, 7578ef4 (sign-off at ceb8d63) |
| line and branch coverage | 90% | 99.50% lines, 98.95% branches | rel3, 7578ef4 (sign-off at ceb8d63) |
| cells at synthesis (planned 31,000; ceiling 93,000) | 93,000 | 83,417 without ABC buffers | outline_pass, 097cc47 |
| outline (locked) | at most 3,216 x 2,160 um, 6,946,560 um2 | 3,216.00 x 2,158.38 um, 6,941,350 um2 | outline_pass, 097cc47 |
| setup, slow, routed, every mode | met | +0.286 ns, sign-off | rel3, 7578ef4 (sign-off at ceb8d63) |
| setup and hold with the metal fill extracted as grounded wires, `func` | met | setup +0.143 ns at slow, hold +0.023 ns at fast (`make check-fill-timing`) | rel3, 7578ef4 (sign-off at ceb8d63) |
| setup with the fill margin (flow's extraction, slow capacitance x 1.081) | met | +0.015 ns | rel3, 7578ef4 (sign-off at ceb8d63) |
| hold, routed, `func` and `mbist` | met | +0.012 ns at fast, sign-off | rel3, 7578ef4 (sign-off at ceb8d63) |
| hold, routed, `scan_shift` | met | +0.036 ns at fast, +0.155 ns at slow, sign-off | rel3, 7578ef4 (sign-off at ceb8d63) |
| output setup and hold, every mode | met | +1.400 ns and +0.137 ns, sign-off | rel3, 7578ef4 (sign-off at ceb8d63) |
| port skew and clock pin slew | 0.5 ns (1.2 ns `test_clk`), 150 ps | 0.330 ns `core_clk`, 0.425 ns `test_clk`, 77 ps, sign-off | rel3, 7578ef4 (sign-off at ceb8d63) |
| slew, capacitance, fanout, port buffers | met | met, sign-off `electrical` 28 of 28 | rel3, 7578ef4 (sign-off at ceb8d63) |
| global route overflow, router violations, antenna nets | 0 | 0, 0, 0 | rel3, 7578ef4 (sign-off at ceb8d63) |
| LVS on the filled GDS with the SRAM layouts merged | clean | 12 of 12 items, sign-off | rel3, 7578ef4 (sign-off at ceb8d63) |
| DRC on the filled GDS with the SRAM layouts merged | clean, no waiver | clean (3 of 3 decks), sign-off | rel3, 7578ef4 (sign-off at ceb8d63) |
| static IR drop at the workload | 1.6% per rail | VDD 7.26 mV (0.60%), VSS 7.05 mV (0.59%), sign-off | rel3, 7578ef4 (sign-off at ceb8d63) |
| power at the workload | reported | 120.73 mW (clock 35.57 mW, macros 19.26 mW, leakage 0.20 mW), sign-off | rel3, 7578ef4 (sign-off at ceb8d63) |
| macros and routed logic cells in the core | 52% | 52.22% | rel3 own checks, 7578ef4 |
| decap share of free row area | 70% | 96.87% | rel3 own checks, 7578ef4 |
| spare groups, share of logic area | 1% | 146 groups, 1.04% | rel3 own checks, 7578ef4 |
| spare groups within 150 um of every cell and row point, after the routed ECO | all | farthest cell 135.7 um, farthest row point 136.3 um | rel3 own checks, 7578ef4 |
| scan shift through all 16 chains of the routed netlist | flush | all 16 flush (2,872 shifts) | rel3 own checks, 7578ef4 |
| registers driving SRAM pins without asynchronous reset | all | all | rel3 own checks, 7578ef4 |
| control outputs known after reset, through the enable, three verdicts and an AHB read | all | all | `make check-reset` at 710c4cb, also on 7578ef4's RTL |
| CI run time | about 20 minutes | 26 minutes | CI, b59f1b9 |

Closed on rel3, and signed off: every group of the sign-off (timing in every mode and corner on its parasitics, output budgets, port skew and clock slew, the electrical items, routing and antennas, DRC and LVS on the filled GDS, IR drop, power, the final netlist against the RTL and against synthesis, crossings, the bench, coverage, mutants and the gate-level runs with MBIST) and the lock, and all eight own checks (scan flush, four-state reset, SRAM pins, utilization, decap, spares, views and timing with the fill). The release run passes too. Nothing is open in signoff/pending; the section below lists the design's known weaknesses and limits.

## Open

Nothing is listed in signoff/pending. What follows are weaknesses and limits of the design as built.

- Hold after routing needs the routed ECO (rel3: `scan_shift` -0.266 ns at slow before it, +0.155 ns after in sign-off). On rel3 hold at fast was met by 12 ps in `func` (AHB write data into the connection table's data pins), the least margin of any class. The fabric registers still arrive about 0.4 ns ahead of the test clock's mean at global route, because the test clock's wire into the core clock mux detours about 2 mm through the trunk corridor.
- Sign-off's `rtl` group passed on rel3, but not as a full proof: 14 of its 35,763 compare points, in the header assembler (`lost_pending`, `open`, `slot_valid` and 11 more), rested on 20,000 random cycles rather than a proof (its note on rel3).
- The placed estimate still reads far better than global route (+0.034 ns placed, -1.33 ns at global route before repair), although the wire RC now comes from the routed extraction: nets with pins in both bands are routed at 2.26 times their box, which the placement estimate cannot see.
- Global placement of the reworked rows stopped on divergence (GPL-0323) at an overflow of 0.212 and left the rest to the detailed placer (row_comparison).
- The flow's own vectorless IR estimate is dropped. Its 102 mV against sign-off's 12.6 mV on second_pass came from the platform's layer resistances, which the flow then wrote over the kit's (Metal1 at 10 times, vias at a tenth of the kit's values); on outline_pass, with the kit's values, it read 1.25 to 1.85 times sign-off at every pin, as its 169 mW vectorless power against 121 mW at the workload. The IR report now places sign-off's own figures.
- Placement repair: every `repair_timing` pass ends on RSZ-0062, and `remove_buffers` removed three or four more buffers than it was given, which is not explained. ABC's buffering builds chains of up to 25 single-load buffers, which the flow keeps.
- A placement region for the tracking core placed worse and is not used (fence_placement); the placer counts macro halo blockages as fixed area inside a region (GPL-0302).
- Mutant survivor: the AHB crossing's dropped flag stuck at 0 (control mutants 19 of 20 caught, all mutants 30 of 30 on the merged sources). It cannot be seen at the ports under the interface's reset rules. The bench's connection-slot picker draws a tuple again until its bucket has a free way, but it cannot spin: every stream holds one of the 512 sessions, whose picker ends the run at the 513th, so at most 512 of the 1,024 bucket slots are ever taken and a free way always remains.
- A stream of two-beat segments that each give three verdicts is slowed by `seg_ready` (two beats in three cycles once verdicts back up), as the interface specification states.
- The range store's two-entry write-back queue has no overflow assertion and would drop a third entry without a sign. By the write-back timing two range write-backs arrive at least two edges apart, and a timing probe on the pipeline, straddle, random, races and errors runs never filled the second entry (1,189 range writes), but no check in the RTL or the bench guards it.
- A jump over an out-of-order stretch holding two or more markers loses the marker lattice when an in-order segment whose last beat is transferred less than seven edges after its first, or a framing segment, makes it (the interface specification, section Segments against the stream).
- A marker whose two copies are equal but whose value is 2^25 or more does not restore sync in the block (`remaining` has 25 bits), while the reference model takes it. The interface specification (Loss of sync) does not state the case, and no test sends one.
- A write that a core reset cuts after the core has done it is answered ERROR (the interface specification, Resets).
- A header that is open at a jump is lost, also when the stretch holds only marker bytes (design review N2). The interface specification now says so; its earlier text kept such a header open, which the block never did.
- The testbench's core reset in mid-traffic (release 1.0's task) draws its assertion time so that it can fall exactly on a rising clock edge, where the monitor and the block may see it on different sides of the edge; seed 1 does not hit it. The session-write cases of the marker count bound the write's landing edge only from the AHB transfer, so the boundary between a received write (A4) and a cancelling one (A5) is not checked edge by edge.
- Flat timing across levels does not apply: the block is one flat level.

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2` with the OpenROAD flow scripts' platform at `$FLOW_HOME/platforms/ihp-sg13g2`. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/congaree_ice.toml --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching with its constraint checks, `signoff run --early` on that database, the floorplan rule check (and its bad-input test), the four-state reset simulation and the SRAM-pin reset check (each with its bad-input test).

Other targets: `make place` (synthesis to detailed placement and the placed timing report), `make route` (spares, clock trees, global and detailed routing, the routed ECO and the routed timing of each mode and corner), `make eco` (the same up to the routed ECO, whose database 6_final.odb the GDS, netlists, views and sign-off take), `make gds netlist spef views reports` (filled GDS with the SRAM layouts, final netlists, parasitics, hand-off views, IR, fill and spare reports), `make check-layout` (utilization, decap and spares), `make check-fill-timing` (setup and hold with the metal fill extracted, from `make fill-effect`), `make signoff` (everything from the checkout to GDS, the full sign-off run and the own checks, each held to signoff/pending), `make model` (the two Murphi models), `make check-scan` (scan shift through every chain of a netlist), `make views-check` (the abstract against the database, each mode's SDC read alone in OpenSTA, and each view of its corner). Analysis targets: `make path-groups` (slack of the floorplan's path groups, band crossings and band densities on a stage), `make correlate` (the 100 worst routed endpoints at placement, global route and routed), `make wire-rc` (the wire RC fit on a routed database, which writes flow/wire_rc.tcl), `make fill-effect` (net capacitance and timing with and without the GDS fill), `make views-arcs` (port arcs of the Liberty views against the block's own timing, build/reports/views_arcs.txt). Flow stages keep a hash of their inputs, so a new checkout of unchanged sources does not rebuild them.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, formats, registers and races, enough to verify from
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for the chip team
- `runs/runs.rst`: the table of runs, with a record of each

## Rebuilding

From a clean checkout, with `build/` empty (a link to an empty folder serves), on a machine with 47 GB of memory and 15 cores:

    make signoff
    signoff run signoff/congaree_ice.toml --release --out build/release -j 10

`make signoff` builds every stage from the committed sources (flow stages on 6 threads, detailed route and the routed ECO's router on 12; the counts are pinned in flow/settings.tcl, and at those counts every stage's database repeats byte for byte), then runs the full sign-off on 5 cores with nothing beside it, the IR report, the own checks and their bad-input proofs. The hand-off views are in `build/views/` (GDS with the SRAM layouts merged and the fill, LEF abstract, Liberty and SPEF at slow, typical and fast, netlists with and without physical-only cells, one SDC for each mode), the reports (IR drop, fill, spares, decap, fill effect) in `build/flow/reports/`, and the verdict in `build/signoff/congaree_ice/report.json`.

Release 1.0 (run rel3) is rebuilt by `make signoff` at commit 862061e. The marker ECO on release 1.0's routed database, which release 1.1 no longer uses, keeps its scripts, patches, make rules and sign-off configuration in `eco/markers/`, outside the build and CI; they run at commit 4c524b3, where `make signoff` is the ECO's chain (runs/eco_markers.rst).
