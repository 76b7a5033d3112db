# Congaree-ICE

Congaree-ICE is the iSCSI PDU classification engine of a four-port 1GbE storage-array front end. It follows the TCP byte streams of up to 512 iSCSI sessions, finds every PDU header in them, and gives the buffer manager one verdict per header: session, stream offset, opcode, LUN, task tag, data length, and pass or drop with its reason. It takes one 64-bit beat per cycle at 120 MHz, carries the buffer manager's 146-bit write bus through one register stage, and is set up over a 32-bit AHB-Lite slave. The block is one flat level, `congaree_ice`, on IHP SG13G2 with 12 SRAM macros.

![placed layout](runs/timing_placement.png)

The picture is the placed database of run `timing_placement` (commit f0be6e5): the twelve SRAM macros in four rows, rows B and C one row height apart, with the power grid over the logic bands between them.

## Targets and results

Nothing is signed off. The RTL passes its testbench, mutant and coverage bars and CI passes. The design has been taken from RTL to a filled GDS and through a full sign-off run once (`first_signoff`, on the layout of 178cced); the route of the current placement had not ended at the time of writing (`slot_route`). The tracking core still misses the cycle by about 3 ns after placement, so the milestone of -0.42 ns is open and RTL freeze is not declared.

| target | required | measured | run, commit |
|---|---|---|---|
| beat rate, `+test=workload` | 100% | 100% (`FIGURE beat_rate_pct`) | CI, 32f3fdc |
| verdict latency, `+test=workload` | at most 6 cycles | 6 (`FIGURE verdict_latency_cycles`) | CI, 32f3fdc |
| testbench runs on the RTL | 12 of 12 pass | 12 of 12 pass, 24 s | CI, 32f3fdc |
| mutants (all, control) | 85% | 29 of 30, 19 of 20 (96.7%, 95%) | CI, 32f3fdc |
| line and branch coverage | 90% | 99.45% lines, 98.99% branches | coverage, 32f3fdc |
| placed setup slack, slow, `func` (milestone) | no worse than -0.42 ns | -3.07 ns, TNS -1,444 ns | timing_placement, f0be6e5 |
| placed setup slack before the timing rework | | -3.82 ns, TNS -1,750 ns | slot_placement, 0d92277 |
| worst SRAM read path, slow, placed | met | +0.07 ns before the tree | timing_placement, f0be6e5 |
| hold before repair, slow / fast, placed | reported | -0.54 / -0.22 ns | timing_placement, f0be6e5 |
| cells at synthesis (planned 31,000; ceiling 93,000) | 93,000 | 79,542 without ABC buffers | timing_placement, f0be6e5 |
| cell area sizing the die, macro area | | 1,288,855 um2, 1,746,498 um2, die 3,019 x 2,011 um at 51.97% | timing_placement, f0be6e5 |
| setup, slow, routed, sign-off | met | -10.35 ns (old tracker) | first_signoff, 178cced |
| hold, slow / typ / fast, routed, sign-off | met | -0.15 / -0.18 / -0.21 ns | first_signoff, 178cced |
| global route overflow, router violations, antenna nets | 0 | 0, 0, 0 | first_route, 178cced |
| decap share of free row area | 70% | 93.8% | check-layout on first_route |
| spare groups | 1%, within 150 um | 1.05%, 149.4 um | check-layout on first_route |
| metal density after fill | kit deck clean | no marker (Metal2 to Metal5 at 43, 42, 40, 38%) | fill of d7a880b on the first_route GDS |
| crossings, structure | pass | 8 of 8, 7 of 7 | sign-off groups on the first_route layout, 026e68c |
| VDD to VSS shorts, NW.b1 | none | 1 short, 4 NW.b1 clusters: rows B and C abutted | first_signoff, 178cced; floorplan gap from 0d92277 |
| scan shift through all 16 chains of the routed netlist | flush | all flush once the chain ports' nets are named after their ports | scan report and stitch fix, 0d92277 |
| registers driving SRAM pins without asynchronous reset | all | all | CI, 32f3fdc |
| control outputs known after reset (four-state) | all | all | CI, 32f3fdc |
| static IR drop at the workload | 1.6% | 0.91% (10.9 mV) | first_signoff, 178cced |
| power at the workload | | 121 mW | first_signoff, 178cced |
| CI run time | about 20 minutes | 24 minutes | CI, 32f3fdc |

## Open

- The tracking core misses the cycle. Placed at slow it gives -3.07 ns (f0be6e5), with the worst paths from the tracker's beat flag into the header assembler's length field (39 levels) and from the sequence register into the expected-sequence sum of the segment end. The out-of-context estimate of the same RTL is about -0.5 ns, so most of the loss is wire across band S. The second part of the timing rework (387b1ec) has not been placed yet.
- RTL freeze is not declared, because the milestone above needs more RTL changes, and coverage is therefore not yet in CI.
- The first full sign-off run (runs/first_signoff.rst) failed structure, crossings, electrical, slack, clocks, LVS, routing, DRC and rtl, and the record. Since then the crossing and structure entries pass on the same layout, the metal fill passes the kit's density deck, and the floorplan gap removes the cause of the two shorts and the NWell misses; these three have not yet been seen clean by sign-off on a routed layout. signoff/pending lists each miss of that run whose cause is still present or whose fix has not yet been seen on a routed layout, with its figure; the rtl mismatch is left out, since its cause (layout and RTL from different commits) does not apply to a run of one design.
- Electrical and clock misses of the first routed layout: slew and capacitance after routing on weak drivers whose wires detour around the macro rows, port skew of 0.62 ns against 0.5 on the `core_clk` port registers (a late branch through the channel between macro rows), output setup on `vrd_*` from the verdict queue's holding flag, recovery on the counter resets. The placement now builds a balanced tree for each synchronized reset and leaves out buf_1 (recovery +5 ns on the estimate); the port skew is not fixed.
- Hold after routing: the ECO stage on the routed database (flow/eco.tcl) met hold in every mode and corner on the first route's database, but made slow setup 1.4 ns worse and its antenna round was not shown clean, so it is not yet in the chain that `make signoff` runs.
- The tree builder now clones the core clock mux for the clock gates and puts test clock balancing buffers inside the register tree (runs/slot_route.rst); the flow follows it, but the core tree's latency rose from 3.0 to 3.45 ns.
- Mutant survivors (CI at 32f3fdc): the AHB request synchronizer's second stage without reset and the AHB crossing's dropped flag stuck at 0. Neither can be seen at the ports under the interface's reset rules: a stale second stage only holds the crossing one more edge in its wait for the request to fall, and a dropped request cannot meet a table access inside the 100 ns reset minimum. The bench's session picker loops without advancing time once all 512 sessions are taken, so only the sign-off time-out would end such a run.
- A stream of two-beat segments that each give three verdicts is slowed by `seg_ready` (two beats in three cycles once verdicts back up), as the interface specification states; it lost a verdict before the fix of B9. The room rule leaves the formation edge unstated (B10).
- A jump over an out-of-order stretch holding two or more markers loses the marker lattice (the interface specification, section Segments against the stream).
- The specification describes the range write-back holding register as one entry; the range store holds two.
- Three shortcuts of the timing rework rely on values being dead and have no assertion: the remaining count after a lost jump, the slot value when its valid bit is low, and a CRC tail index above 8.
- The spare groups reach every cell with 0.6 um to spare. The metal fill stands 0.42 um from signal wires on Metal2 and Metal3 and is not in the extracted parasitics.
- The hand-off Liberty views, abstract and SPEF have been built only on a placed database.
- Flat timing across levels does not apply: the block is one flat level.

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2` with the OpenROAD flow scripts' platform at `$FLOW_HOME/platforms/ihp-sg13g2`. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/congaree_ice.toml --only lock,design,bench,mutants`, the flow through global placement and scan stitching with its constraint checks, `signoff run --early` on that database, the floorplan rule check (and its bad-input test), the four-state reset simulation and the SRAM-pin reset check (each with its bad-input test).

Other targets: `make place` (synthesis to detailed placement and the placed timing report), `make route` (spares, clock trees, global and detailed routing, and the routed timing of each mode and corner), `make eco` (repair on the routed database and an incremental reroute, not yet taken by the GDS), `make gds netlist spef views reports` (filled GDS with the SRAM layouts, final netlists, parasitics, hand-off views, IR, fill and spare reports), `make check-layout` (utilization, decap and spares), `make signoff` (everything from the checkout to GDS, the full sign-off run and the own checks, each held to signoff/pending), `make model` (the two Murphi models), `make check-scan` (scan shift through every chain of a netlist). Flow stages keep a hash of their inputs, so a new checkout of unchanged sources does not rebuild them.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, formats, registers and races, enough to verify from
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for the chip team
- `runs/runs.rst`: the table of runs, with a record of each
