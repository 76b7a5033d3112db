# Congaree-ICE

Congaree-ICE is the iSCSI PDU classification engine of a four-port 1GbE storage-array front end. It follows the TCP byte streams of up to 512 iSCSI sessions, finds every PDU header in them, and gives the buffer manager one verdict per header: session, stream offset, opcode, LUN, task tag, data length, and pass or drop with its reason. It takes one 64-bit beat per cycle at 120 MHz, carries the buffer manager's 146-bit write bus through one register stage, and is set up over a 32-bit AHB-Lite slave. The block is one flat level, `congaree_ice`, on IHP SG13G2 with 12 SRAM macros.

![routed layout](runs/first_route.png)

The picture is the detail-routed database of run `first_route` (RTL of commit 178cced, flow of commit 584c337): the twelve SRAM macros in four rows with the routed logic bands between them.

## Targets and results

Nothing is signed off yet. The RTL passes its testbench and mutant bars, the design has been taken through clock trees and detailed routing to a filled GDS once, and it still misses the cycle in the tracking core.

| target | required | measured | run, commit |
|---|---|---|---|
| beat rate, `+test=workload` | 100% | 100% (`FIGURE beat_rate_pct`) | bench, 24758de |
| verdict latency, `+test=workload` | at most 6 cycles | 6 (`FIGURE verdict_latency_cycles`) | bench, 24758de |
| testbench runs on the RTL | 12 of 12 pass | 12 of 12 pass | bench, 24758de |
| mutants (all, control) | 26 of 30, 14 of 20 | passed, survivors listed below | mutants, 24758de |
| line and branch coverage | 90% | passed (98.1% lines, 97.1% branches at c7ad627) | coverage, 24758de |
| placed setup slack, slow, `func` (milestone) | no worse than -0.42 ns | -8.56 ns | tracker_placement, 24758de |
| placed setup slack before the tracker rework | | -7.11 ns | third_placement, 178cced |
| worst SRAM read path, slow, placed | met | -0.16 ns before the tree | third_placement, 178cced |
| hold, slow / fast, after routing | met | -0.62 / -0.30 ns (flow's OpenRCX) | first_route, 178cced |
| setup, slow, after routing | met | -2.26 ns (flow's OpenRCX, unconfirmed) | first_route, 178cced |
| cells at synthesis (planned 31,000; ceiling 93,000) | 93,000 | 73,787 without ABC buffers | third_placement, 178cced |
| utilization (macros and cells over core, at sizing) | 52% | 52.04% (60.49% as built) | check-layout on first_route |
| decap share of free row area | 70% | 93.8% | check-layout on first_route |
| spare groups | 1%, within 150 um | 1.05%, 149.4 um | check-layout on first_route |
| router violations, antenna | 0 | 0, 0 | first_route, 178cced |
| global route overflow | 0 | 0 | first_route, 178cced |
| metal density after fill | 35% on Metal1 to Metal5 | Metal2 to Metal5 at 24 to 30%, missed | first_route, 178cced |
| registers driving SRAM pins without asynchronous reset | all | all | check-sram-pins, 24758de |
| control outputs known after reset (four-state) | all | all | check-reset, eecfdbc |
| static IR drop at the workload | 1.6% | 0.86% VDD, estimate at 0.1 activity on a placed database | reports, f046ba1 |
| setup and hold in every mode on the filled database, DRC, LVS | met, clean | full sign-off run on first_route started, see runs/first_route.rst | |

## Open

- The tracking core misses the cycle: -8.56 ns placed after the tracker's rework (24758de), with the worst paths now from the tracker's first-beat register through the straddle slot choice into the slot directory flops and the header assembler. The slot directory rework is not in yet.
- Hold after detailed routing is -0.62 ns at slow and -0.30 ns at fast; a hold ECO on the routed database is the next flow stage.
- Metal fill leaves Metal2 to Metal5 under the 35% density minimum on the routed layout.
- The routed setup figure of the flow (-2.26 ns) disagrees with its global-route estimate (-7.97 ns) and is unconfirmed.
- The spare groups reach every cell with 0.6 um to spare.
- Mutant survivors (draw at 662f7a2, 29 of 30 over all and 19 of 20 in control): the AHB request synchronizer's second stage without reset (20) and the AHB crossing's dropped flag stuck at 0 (90). Neither can be seen at the ports under the interface's reset rules: a stale second stage only holds the crossing one more edge in its wait for the request to fall, and a dropped request cannot meet a table access inside the 100 ns reset minimum. The bench's session picker loops without advancing time once all 512 sessions are taken, so only the sign-off time-out would end such a run.
- A stream of two-beat segments that each give three verdicts is slowed by `seg_ready` (two beats in three cycles once verdicts back up), as the interface specification states; it lost a verdict before the fix of B9.
- Under a long `vrd_ready` stall the block takes 12 one-verdict segments where the specification allows 13 (B7). The eviction-age fault B8 is fixed, and `+test=straddle` checks it.
- A jump over an out-of-order stretch holding two or more markers loses the marker lattice (the interface specification, section Segments against the stream).
- The specification describes the range write-back holding register as one entry; the range store holds two.
- The hand-off Liberty views, abstract and SPEF have been built only on a placed database; the scan shift simulation has not yet run on a routed netlist. RTL freeze is not declared.
- Flat timing across levels does not apply: the block is one flat level.

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2` with the OpenROAD flow scripts' platform at `$FLOW_HOME/platforms/ihp-sg13g2`. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/congaree_ice.toml --only lock,design,bench,mutants`, the flow through global placement and scan stitching with its constraint checks, `signoff run --early` on that database, the floorplan rule check (and its bad-input test), the four-state reset simulation and the SRAM-pin reset check (each with its bad-input test).

Other targets: `make place` (synthesis to detailed placement and the placed timing report), `make route` (spares, clock trees, global and detailed routing), `make gds netlist spef views reports` (filled GDS with the SRAM layouts, final netlists, parasitics, hand-off views, IR, fill and spare reports), `make check-layout` (utilization, decap and spares), `make signoff` (everything from the checkout to GDS, the full sign-off run and the own checks, each held to signoff/pending), `make model` (the two Murphi models), `make check-scan` (scan shift through every chain of a netlist). Flow stages keep a hash of their inputs, so a new checkout of unchanged sources does not rebuild them.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, formats, registers and races, enough to verify from
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for the chip team
- `runs/runs.rst`: the table of runs, with a record of each
