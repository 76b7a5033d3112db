# Congaree-ICE

Congaree-ICE is the iSCSI PDU classification engine of a four-port 1GbE storage-array front end. It follows the TCP byte streams of up to 512 iSCSI sessions, finds every PDU header in them, and gives the buffer manager one verdict per header: session, stream offset, opcode, LUN, task tag, data length, and pass or drop with its reason. It takes one 64-bit beat per cycle at 120 MHz, carries the buffer manager's 146-bit write bus through one register stage, and is set up over a 32-bit AHB-Lite slave. The block is one flat level, `congaree_ice`, on IHP SG13G2 with 12 SRAM macros.

![routed layout](runs/chain_pass.png)

The picture is the final database of run `chain_pass` (one `make signoff` of 9a88c9b from a clean checkout): the frozen RTL in the frozen outline of 3,216.00 x 2,158.38 um, with the reworked macro rows (connection table and LUN in rows A and B facing band N, session, range and straddle macros in rows C and D facing band S) and the signal wiring of the two logic bands and the corridors between the macros.

## Targets and results

Nothing is signed off yet. RTL freeze is declared at commit 566b169 and the outline is frozen at 3,216.00 x 2,158.38 um. Run `chain_pass` is the first `make signoff` of a clean checkout (9a88c9b, build folder empty) on the current chain, routed ECO included: placement, tree, routing and ECO ran in 4 h 33 min, and its sign-off figures are in runs/chain_pass.rst. Its ECO refused its own hold round for a 1.5% setup TNS change, so it ends with the hold misses that the round had mended, and its hold stage predates the setup repair of `tree_setup`; neither fix is in it. Rows below name outline_pass where chain_pass has no figure, and runs/signoff.csv holds chain_pass's figures. Its sign-off run took 1 h 54 min on 3 cores and ended `SIGNOFF FAIL` on setup, hold and the comparison with the RTL.

| target | required | measured | run, commit |
|---|---|---|---|
| beat rate, `+test=workload` | 100% | 100% (`FIGURE beat_rate_pct`) | outline_pass sign-off, 203c016 |
| verdict latency, `+test=workload` | at most 6 cycles | 6 (`FIGURE verdict_latency_cycles`) | outline_pass sign-off, 203c016 |
| testbench runs on the RTL, gate-level runs and MBIST on the final netlist | pass | 17 of 17 bench items (gate-level runs with MBIST of every macro through its BIST port: 24 of 24 on outline_pass) | chain_pass sign-off, 9a88c9b; outline_pass sign-off, 203c016 |
| final netlist against the RTL (sign-off `rtl`) | proved | 2,689 of 10,723 registers unmatched or differing (the netlist against synthesis passes) | chain_pass, 9a88c9b |
| mutants (all, control) | 85% and 70% | 96.7%, 95% (the same two survivors) | CI, c805f55 |
| line and branch coverage | 90% | pass | outline_pass sign-off, 203c016 |
| cells at synthesis (planned 31,000; ceiling 93,000) | 93,000 | 83,417 without ABC buffers | outline_pass, 097cc47 |
| outline (locked) | at most 3,216 x 2,160 um, 6,946,560 um2 | 3,216.00 x 2,158.38 um, 6,941,350 um2 | outline_pass, 097cc47 |
| macros and routed logic cells in the core | 52% | 52.38% | chain_pass own checks, 9a88c9b |
| placed setup slack, slow, `func` | | +0.034 ns, TNS 0 (first plan's rows: -0.133 ns) | row_comparison, 097cc47 |
| setup, slow, routed, `func` and `mbist` | met | -0.169 ns, 6 endpoints, sign-off (outline_pass: -0.253 ns, 7) | chain_pass, 9a88c9b |
| setup with the fill margin (flow's extraction, slow capacitance x 1.081) | met | -0.344 ns, 111 endpoints | chain_pass, 9a88c9b |
| hold, routed, `func` and `mbist` | met | -0.038 ns at fast, 3 endpoints, sign-off | chain_pass, 9a88c9b |
| hold, routed, `scan_shift` | met | -0.434 ns at slow, 50 endpoints (AHB write data into the staging registers), sign-off; the ECO's hold round that met it was taken out | chain_pass, 9a88c9b |
| output setup and hold, every mode | met | met | outline_pass, b79ecb0 |
| port skew and clock pin slew | 0.5 ns (1.2 ns `test_clk`), 150 ps | met | outline_pass, b79ecb0 |
| slew, capacitance, fanout, port buffers | met | met, scan ports included | chain_pass, 9a88c9b |
| global route overflow, router violations, antenna nets | 0 | 0 (6 extra iterations), 0, 0 | outline_pass, b79ecb0 |
| decap share of free row area | 70% | 96.84% | chain_pass own checks, 9a88c9b |
| spare groups, share of logic area | 1% | 147 groups, 1.05% | chain_pass own checks, 9a88c9b |
| spare groups within 150 um of every cell and row point, after the routed ECO | all | farthest cell 135.8 um, farthest row point 135.9 um | chain_pass own checks, 9a88c9b |
| scan shift through all 16 chains of the routed netlist | flush | all 16 flush (2,872 shifts) | chain_pass own checks, 9a88c9b |
| registers driving SRAM pins without asynchronous reset, control outputs known after reset | all | all | chain_pass own checks, 9a88c9b |
| DRC and LVS on the filled GDS with the SRAM layouts merged | clean, no waiver | DRC clean (3 of 3 decks), LVS clean (12 of 12), sign-off | chain_pass, 9a88c9b |
| static IR drop at the workload | 1.6% per rail | VDD 6.59 mV (0.55%), VSS 7.08 mV (0.59%), sign-off | chain_pass, 9a88c9b |
| CI run time | about 20 minutes | 32 minutes with coverage, beside a sign-off run and a routed ECO | CI, c805f55 |

Closed on chain_pass and outline_pass: the frozen outline, the bench and gate-level runs with MBIST, equivalence, crossings, output budgets, port skew and clock slew, routing and antennas, the electrical items (slew, capacitance, fanout and port buffers), DRC and LVS, IR drop, decap, spares and the scan flush. Open: setup, hold and the comparison of the final netlist with the RTL. chain_pass's sign-off verdict: `SIGNOFF FAIL congaree_ice (not signed off): 25 passed; failed: rtl, electrical; open: slack` (electrical failed only on a pending row with nothing left under it, since removed).

The first full sign-off run of outline_pass passed the design, size, bench, structure, placement, antenna, equivalence, crossings, coverage, parasitics, corners, grid, power, gate-level, constraint and SDC groups, and missed setup, hold and two electrical items, each listed in signoff/pending. It was stopped by the kernel's out-of-memory killer after 82 minutes, while its DRC decks ran beside a routed ECO trial and CI, and a second run at 6 cores was stopped the same way, so neither gave a verdict or a record; the Makefile now runs sign-off on 3 cores.

## Open

- Setup at slow misses on chain_pass by 0.169 ns on sign-off's parasitics (6 endpoints, -0.36 ns in all) and by 0.344 ns with the fill margin. The worst is `seg_len[2]` into the ingress beat count, an input path that carries two hold delay cells (0.72 and 0.64 ns); the others run 25 to 32 cells deep with under 0.35 ns of wire. The time goes to size-1 gates, to fanout buffers that placement strings in chains, and to the derated clock once the tree is built, and the hold stage had repaired only its worst endpoint with no setup margin in its first hold pass. The hold stage now repairs every endpoint to a 0.5 ns margin, takes out the rebuffer chains that this leaves, and keeps 0.3 ns of setup in its first hold pass. Rebuilt on outline_pass's tree, it reads +0.048 ns with 8 endpoints under +0.3 ns (from -0.209 ns and 473), and global route -0.372 ns after its repair (from -0.911), for 0.13% more cell area (runs/tree_setup.rst). No run has yet routed it in detail.
- Hold after routing on chain_pass: `scan_shift` fails by 0.434 ns at slow on the AHB write data into the table staging registers (50 endpoints), and `func` by 38 ps at fast on three range SRAM data inputs about 1 mm from their registers. The routed ECO's hold round met hold at every corner of every mode, but cost 1.5% of setup TNS with the worst slack unchanged, and the stage's tolerance of 0.5% made it take the round out again. The tolerance is now 3% of TNS with the worst slack held to 10 ps. The fabric registers still arrive about 0.4 ns ahead of the test clock's mean at global route, because the test clock's wire into the core clock mux detours about 2 mm through the trunk corridor. `make eco-bad` now passes, since a refused round's buffers are taken out in the database itself (`remove_buffers` had stopped in the incremental global route on a net that the router had not loaded, GRT-0013).
- The final netlist against the RTL (sign-off `rtl`) failed on chain_pass with 2,689 of 10,723 registers unmatched, because synthesis named flattened flops after a parent's net or an output port. Synthesis now names each flop after its RTL register (runs/flop_names.rst), and the group passes on the synthesized netlist in 236 s; no routed run has confirmed it yet.
- The placed estimate still reads far better than global route (+0.034 ns placed, -1.33 ns at global route before repair), although the wire RC now comes from the routed extraction: nets with pins in both bands are routed at 2.26 times their box, which the placement estimate cannot see.
- Global placement of the reworked rows stopped on divergence (GPL-0323) at an overflow of 0.212 and left the rest to the detailed placer (row_comparison).
- The metal fill is drawn in the GDS alone. Its effect is measured (`make fill-effect`, 4.4% more net capacitance on second_pass, -0.36 ns of setup) and held as a margin in the flow's routed timing, but sign-off's own timing does not see it.
- The flow's own vectorless IR estimate is dropped. Its 102 mV against sign-off's 12.6 mV on second_pass came from the platform's layer resistances, which the flow then wrote over the kit's (Metal1 at 10 times, vias at a tenth of the kit's values); on outline_pass, with the kit's values, it read 1.25 to 1.85 times sign-off at every pin, as its 169 mW vectorless power against 121 mW at the workload. The IR report now places sign-off's own figures.
- Placement repair: every `repair_timing` pass ends on RSZ-0062, and `remove_buffers` removed three or four more buffers than it was given, which is not explained. ABC's buffering builds chains of up to 25 single-load buffers, which the flow keeps.
- A placement region for the tracking core placed worse and is not used (fence_placement); the placer counts macro halo blockages as fixed area inside a region (GPL-0302).
- Mutant survivors (the same two as before): the AHB request synchronizer's second stage without reset and the AHB crossing's dropped flag stuck at 0. Neither can be seen at the ports under the interface's reset rules. The bench's connection-slot picker draws a tuple again until its bucket has a free way, but it cannot spin: every stream holds one of the 512 sessions, whose picker ends the run at the 513th, so at most 512 of the 1,024 bucket slots are ever taken and a free way always remains.
- A stream of two-beat segments that each give three verdicts is slowed by `seg_ready` (two beats in three cycles once verdicts back up), as the interface specification states. The room rule leaves the formation edge unstated (B10).
- The range store's two-entry write-back queue has no overflow assertion and would drop a third entry without a sign. By the write-back timing two range write-backs arrive at least two edges apart, and a timing probe on the pipeline, straddle, random, races and errors runs never filled the second entry (1,189 range writes), but no check in the RTL or the bench guards it.
- A jump over an out-of-order stretch holding two or more markers loses the marker lattice (the interface specification, section Segments against the stream).
- Flat timing across levels does not apply: the block is one flat level.

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2` with the OpenROAD flow scripts' platform at `$FLOW_HOME/platforms/ihp-sg13g2`. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/congaree_ice.toml --only lock,design,bench,mutants,coverage`, the flow through global placement and scan stitching with its constraint checks, `signoff run --early` on that database, the floorplan rule check (and its bad-input test), the four-state reset simulation and the SRAM-pin reset check (each with its bad-input test).

Other targets: `make place` (synthesis to detailed placement and the placed timing report), `make route` (spares, clock trees, global and detailed routing, the routed ECO and the routed timing of each mode and corner), `make eco` (the same up to the routed ECO, whose database 6_final.odb the GDS, netlists, views and sign-off take), `make gds netlist spef views reports` (filled GDS with the SRAM layouts, final netlists, parasitics, hand-off views, IR, fill and spare reports), `make check-layout` (utilization, decap and spares), `make signoff` (everything from the checkout to GDS, the full sign-off run and the own checks, each held to signoff/pending), `make model` (the two Murphi models), `make check-scan` (scan shift through every chain of a netlist), `make views-check` (the abstract against the database, each mode's SDC read alone in OpenSTA, and each view of its corner). Analysis targets: `make path-groups` (slack of the floorplan's path groups, band crossings and band densities on a stage), `make correlate` (the 100 worst routed endpoints at placement, global route and routed), `make wire-rc` (the wire RC fit on a routed database, which writes flow/wire_rc.tcl), `make fill-effect` (net capacitance and timing with and without the GDS fill), `make views-arcs` (port arcs of the Liberty views against the block's own timing, build/reports/views_arcs.txt). Flow stages keep a hash of their inputs, so a new checkout of unchanged sources does not rebuild them.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, formats, registers and races, enough to verify from
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for the chip team
- `runs/runs.rst`: the table of runs, with a record of each
