# Congaree-ICE

Congaree-ICE is the iSCSI PDU classification engine of a four-port 1GbE storage-array front end. It follows the TCP byte streams of up to 512 iSCSI sessions, finds every PDU header in them, and gives the buffer manager one verdict per header: session, stream offset, opcode, LUN, task tag, data length, and pass or drop with its reason. It takes one 64-bit beat per cycle at 120 MHz, carries the buffer manager's 146-bit write bus through one register stage, and is set up over a 32-bit AHB-Lite slave. The block is one flat level, `congaree_ice`, on IHP SG13G2 with 12 SRAM macros.

![routed layout](runs/rel4_hold.png)

The picture is release 1.1's final database (run `rel4_hold`: run `rel4`'s database, one `make signoff` of 82f1d1e from an empty build folder, with the routed ECO run again from 373779e's sources, sign-off at fc45403): the frozen outline of 3,216.00 x 2,158.38 um, with the macro rows (connection table and LUN in rows A and B facing band N, session, range and straddle macros in rows C and D facing band S) and the signal wiring of the two logic bands and the corridors between the macros. Release 1.1 keeps release 1.0's outline, floorplan and flow scripts.

## Targets and results

The table gives release 1.1 (commit 2fbe2a7), the last layout that is finished and signed off: release 1.0's design with the marker count over any out-of-order jump and six repairs at the ports (below), laid out anew by the regular flow. Run `rel4` is one `make signoff` of 82f1d1e from an empty build folder; run `rel4_hold` ran its routed ECO again on the same build folder with the rule that keeps a hold round while setup stays met (sources of 373779e, whose stage inputs up to the routed database differ from 82f1d1e's only in a comment and in a procedure that those stages do not call; sign-off at fc45403, which adds only signoff/pending and run records; runs/rel4_hold.rst). Its sign-off ends `SIGNOFF PASS congaree_ice: 29 passed`, with signoff/pending empty, and its release run (`signoff run --release`) ends `SIGNOFF PASS congaree_ice: 30 passed` (runs/release_1_1.rst). Release 1.1 misses one requirement, which sign-off does not see: its GDS breaks the antenna rule at an SRAM input (237 on Metal4 against 200, the antenna rows below).

This commit is not release 1.1. Its flow adds an antenna diode beside every SRAM pin and a last repair after the routed ECO (Changes since release 1.1), and no layout of it is finished. Run `sram_diodes` built it at ca51fe8, on one build folder across three commits: sign-off of its final database ended `SIGNOFF PASS congaree_ice: 29 passed` (setup +0.184 ns, hold at fast +0.020 ns) and its release run `SIGNOFF PASS congaree_ice: 30 passed`, but the strict antenna count on its final GDS was never read, and its build folder is lost. Run `last_repair` (runs/last_repair.rst) builds the same sources again from an empty build folder. At this commit it has reached the routed database before the ECO, with every figure equal to sram_diodes's (0 router violations and antenna nets; setup +0.103 ns, hold at fast -0.013 ns at two endpoints in the flow's extraction), and its routed ECO had not ended when this commit was made. Its final database and GDS, the strict antenna count on that GDS, its sign-off and the own checks on it have not been produced.

| target | required | measured | run, commit |
|---|---|---|---|
| full sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 29 groups; release run (`--release`) SIGNOFF PASS, 30 groups | rel4_hold, fc45403 |
| beat rate, `+test=workload` | 100% | 100% (`FIGURE beat_rate_pct`) | rel4_hold sign-off, fc45403 |
| verdict latency, `+test=workload` | at most 6 cycles | 6 (`FIGURE verdict_latency_cycles`) | rel4_hold sign-off, fc45403 |
| testbench runs on the RTL, gate-level runs and MBIST on the final netlist | pass | 17 of 17 bench items (each repair's test among them), gate-level runs 24 of 24 | rel4_hold sign-off, fc45403 |
| final netlist against the RTL (sign-off `rtl`) | proved | 7 of 7 items; 2 of 36,927 compare points rest on random cycles | rel4_hold sign-off, fc45403 |
| equivalence of the final netlist with synthesis | proved | 6 of 6 items | rel4_hold sign-off, fc45403 |
| mutants (all, control) | 85% and 70% | 100% (30 of 30), 95% (19 of 20) | rel4_hold sign-off, fc45403 |
| line and branch coverage | 90% | 99.68% lines, 99.24% branches | rel4_hold sign-off, fc45403 |
| cells at synthesis (planned 31,000; ceiling 93,000) | 93,000 | 90,273 logic cells (sign-off `size`) | rel4_hold sign-off, fc45403 |
| outline (locked) | at most 3,216 x 2,160 um, 6,946,560 um2 | 3,216.00 x 2,158.38 um, 6,941,350 um2 | rel4_hold sign-off, fc45403 |
| setup, slow, routed, every mode | met | +0.117 ns, sign-off | rel4_hold sign-off, fc45403 |
| hold, routed, `func` and `mbist` | met | +0.039 ns at fast, +0.102 ns at slow, sign-off | rel4_hold sign-off, fc45403 |
| hold, routed, `scan_shift` | met | +0.044 ns at fast, +0.168 ns at slow, sign-off | rel4_hold sign-off, fc45403 |
| setup and hold with the metal fill extracted as grounded wires, `func` | met | setup +0.049 ns at slow, hold +0.057 ns at fast (`make check-fill-timing`) | rel4_hold own checks, fc45403 |
| slew, capacitance, fanout, port buffers | met | met, sign-off `electrical` 28 of 28 | rel4_hold sign-off, fc45403 |
| port skew and clock pin slew | 0.5 ns (1.2 ns `test_clk`), 150 ps | 0.424 ns, 94 ps, sign-off | rel4_hold sign-off, fc45403 |
| global route overflow, router violations, antenna nets | 0 | 0, 0, 0 | rel4 (global route), rel4_hold (routed ECO), fc45403 |
| LVS on the filled GDS with the SRAM layouts merged | clean | 12 of 12 items, sign-off | rel4_hold sign-off, fc45403 |
| DRC on the filled GDS with the SRAM layouts merged | clean, no waiver | clean (3 of 3 decks), sign-off | rel4_hold sign-off, fc45403 |
| static IR drop at the workload | 1.6% per rail | 7.42 mV (0.62%), sign-off | rel4_hold sign-off, fc45403 |
| power at the workload | reported | 125.18 mW (clock 37.06 mW, macros 19.26 mW, leakage 0.19 mW), sign-off | rel4_hold sign-off, fc45403 |
| macros and routed logic cells in the core | 52% | 53.83% | rel4_hold own checks, fc45403 |
| decap share of free row area | 70% | 96.47% | rel4_hold own checks, fc45403 |
| spare groups, share of logic area, reach | 1%, 150 um | 155 groups, 1.04%, farthest cell 135.9 um | rel4_hold own checks, fc45403 |
| scan shift through all 16 chains of the routed netlist | flush | all 16 flush | rel4_hold own checks, fc45403 |
| registers driving SRAM pins without asynchronous reset | all | all | rel4_hold own checks, fc45403 |
| control outputs known after reset, through the enable, three verdicts and an AHB read | all | all | rel4_hold own checks, fc45403 |
| antenna ratio in the GDS with the SRAMs' metal and gates, a driver or diode counted only from the metal that joins it (own check `antenna_strict`) | 200 (a ratio up to 220 stands) | miss: 237 on Metal4 at `u_conn_table.u_conn_w0_lo.u_macro/A_ADDR[5]`, from the finding on 2fbe2a7's GDS; the check was not run here on that GDS | rel4_hold, 2fbe2a7 |
| the same, on the routed ECO's GDS (with fill) of the layout with a diode beside every SRAM pin, before the last repair | 200 (a ratio up to 220 stands) | no SRAM pin over 200; 4 gates of two cells at 200.1 and 201.1, standing (`PASS antenna strict`) | sram_diodes, fc105e6 |
| Murphi models | no error | segments 176,493 states, pipeline 7,060,825 states | `make model`, cc876e0 |
| CI run time | about 20 minutes | 38 minutes (2,284 s), after the session had stopped | CI, 373779e |

Closed for release 1.1: every group of the sign-off (29 pass; frozen, rebuilt, levels, faults and record have nothing to judge in a run that records), the eight own checks of its time with their bad-input proofs, and the release run. Open: release 1.1's antenna miss at an SRAM input; a finished layout of this commit's flow, with the strict antenna count on its final GDS, its sign-off and its own checks; and the weaknesses and limits listed under Open below.

## Changes since release 1.1

- An antenna diode of the flow's own beside every SRAM input and every cell input that an SRAM output drives, at global route and again after the routed ECO's repairs (`macro_diodes` in flow/electrical.tcl).
- The own check `antenna_strict` (`make check-antenna`): the kit's antenna deck with a driver or diode counted only from the metal that joins it, on the final GDS with the SRAM layouts and the fill, 200 against the technology's limit and a gate up to 220 standing. Its bad-input proof (`make check-antenna-bad`) runs in CI.
- A last repair after the routed ECO (flow/eco_last.tcl), on the ECO's extraction: a buffer at each SRAM input over its slew or capacitance limit and a cell at each hold endpoint under 0.05 ns, with only the changed nets routed again. Its database is the final one.

## Changes in release 1.1

- The marker count: a jump made by an in-order segment without a framing error whose last beat is transferred seven or more edges after its first (every segment of 57 bytes or more) counts the marker bytes of any stretch exactly and keeps `lattice` (interface specification, Segments against the stream; specification, Marker count). It was first built as an ECO on release 1.0's database (runs/eco_markers.rst), which missed setup in the new logic, and is now part of the sources.
- Six repairs at the ports, each with a bench test that fails on the delivered RTL and passes on the mended one (runs/rel4.rst): a segment that does not reach an open header whose straddle slot is gone no longer gives a verdict with another session's fields; marker bytes are read only from taken lanes at or after `expected`; an AHB read of the LUN table can no longer replace the row that a segment is checked against; a core reset no longer brings back out-of-order ranges that a session write had cleared; a fabric reset no longer lets the slave reload the held transfer fields of a cut write; and after both resets a write answered ERROR no longer takes effect.
- The four-state reset check enables the block, carries three segments and an AHB read, and its bad input is the verdict queue count without reset again (with the holding register's valid as a second one).
- The interface specification states what the design does where it was wrong or silent: the latency of a one-beat segment's lost-header verdict, the AHB window after a core reset, queue room and the formation edge (design review B10, closed), reserved bits, the marker count's length rule by time, outputs after a core reset, the fabric clock's range, open headers at a reset or a session write, word 1 while a header is open, a marker cut by a loss of sync, framing segments without bytes, vendor-specific opcodes, the staging register, when `enable` takes effect, and two races.

## Open

signoff/pending is empty. What follows are weaknesses and limits of the design as built.

- Antennas through the SRAMs. Sign-off's antenna items, the flow's `check_antennas` and the kit's own antenna deck count a driver or diode that only a higher metal joins and do not see the metal and gates inside the SRAMs, so they pass release 1.1's net at 237 and sign-off cannot serve the requirement there. The own check `antenna_strict` stands in for it. It has no pending row, since no sign-off item fails. On the routed ECO's GDS of run `sram_diodes` it found no SRAM pin over 200 and four gates of two cells (a scan flop and a hold buffer on an input port) at 200.1 and 201.1, which stand only by the margin up to 220. No final GDS of this commit's flow has been counted yet.

- Hold after routing needs the routed ECO's hold round (rel4_hold: `scan_shift` -0.218 ns at slow in the flow's routed timing before it, +0.168 ns in sign-off after it), and the round costs setup: the worst slack went from +0.342 to +0.117 ns in sign-off. Hold at fast is met by 39 ps in `func` and 44 ps in `scan_shift`, the least margin of any class. The fabric registers still arrive about 0.4 ns ahead of the test clock's mean at global route, because the test clock's wire into the core clock mux detours about 2 mm through the trunk corridor. On run `sram_diodes`'s last repair, sign-off read hold at fast +0.020 ns in `func` and `mbist`, thinner still.
- Sign-off's `rtl` group is not a full proof on rel4_hold: 2 of its 36,927 compare points (the straddle store's `queue_word[127]` and `queue_word[63]`) rest on 20,000 random cycles. On rel4 the same group failed inside the full sign-off run (2,127 registers' next states differing), while the same databases pass it alone (runs/rel4_hold.rst); the cause of that one result is not known.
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

It runs `signoff run signoff/congaree_ice.toml --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching with its constraint checks, `signoff run --early` on that database, the floorplan rule check (and its bad-input test), the four-state reset simulation and the SRAM-pin reset check (each with its bad-input test), and the strict antenna check's bad-input test on three small layouts.

Other targets: `make place` (synthesis to detailed placement and the placed timing report), `make route` (spares, clock trees, global and detailed routing, the routed ECO, the last repair and the routed timing of each mode and corner), `make eco` (the same up to the last repair on the routed ECO's database, whose database 6_final.odb the GDS, netlists, views and sign-off take), `make gds netlist spef views reports` (filled GDS with the SRAM layouts, final netlists, parasitics, hand-off views, IR, fill and spare reports), `make check-layout` (utilization, decap and spares), `make check-antenna` (the antenna rule on the final GDS counted strictly, over half an hour), `make check-fill-timing` (setup and hold with the metal fill extracted, from `make fill-effect`), `make signoff` (everything from the checkout to GDS, the full sign-off run and the own checks, each held to signoff/pending), `make model` (the two Murphi models), `make check-scan` (scan shift through every chain of a netlist), `make views-check` (the abstract against the database, each mode's SDC read alone in OpenSTA, and each view of its corner). Analysis targets: `make path-groups` (slack of the floorplan's path groups, band crossings and band densities on a stage), `make correlate` (the 100 worst routed endpoints at placement, global route and routed), `make wire-rc` (the wire RC fit on a routed database, which writes flow/wire_rc.tcl), `make fill-effect` (net capacitance and timing with and without the GDS fill), `make views-arcs` (port arcs of the Liberty views against the block's own timing, build/reports/views_arcs.txt). Flow stages keep a hash of their inputs, so a new checkout of unchanged sources does not rebuild them.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, formats, registers and races, enough to verify from
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for the chip team
- `runs/release_1_1.rst`: the release record of release 1.1
- `runs/runs.rst`: the table of runs, with a record of each

## Rebuilding

From a clean checkout, with `build/` empty (a link to an empty folder serves), on a machine with 47 GB of memory and 15 cores:

    make signoff
    signoff run signoff/congaree_ice.toml --release --out build/release -j 10

`make signoff` builds every stage from the committed sources (flow stages on 6 threads, detailed route and the router of the routed ECO and the last repair on 12; the counts are pinned in flow/settings.tcl, and at those counts every stage's database repeats byte for byte), then runs the full sign-off on 5 cores with nothing beside it, the IR report, the own checks and their bad-input proofs. The hand-off views are in `build/views/` (GDS with the SRAM layouts merged and the fill, LEF abstract, Liberty and SPEF at slow, typical and fast, netlists with and without physical-only cells, one SDC for each mode), the reports (IR drop, fill, spares, decap, fill effect) in `build/flow/reports/`, and the verdict in `build/signoff/congaree_ice/report.json`.

Release 1.1 (run rel4_hold) is rebuilt by `make signoff` at the commit of its release record (runs/release_1_1.rst); every database up to the routed one is then rel4's, since no change after 82f1d1e reaches those stages, and the routed ECO is rel4_hold's. Release 1.0 (run rel3) is rebuilt by `make signoff` at commit 862061e. The marker ECO on release 1.0's routed database, which release 1.1 no longer uses, keeps its scripts, patches, make rules and sign-off configuration in `eco/markers/`, outside the build and CI; they run at commit 4c524b3, where `make signoff` is the ECO's chain (runs/eco_markers.rst).
