# Congaree-ICE

Congaree-ICE is the iSCSI PDU classification engine of a four-port 1GbE storage-array front end. It follows the TCP byte streams of up to 512 iSCSI sessions, finds every PDU header in them, and gives the buffer manager one verdict per header: session, stream offset, opcode, LUN, task tag, data length, and pass or drop with its reason. It takes one 64-bit beat per cycle at 120 MHz, carries the buffer manager's 146-bit write bus through one register stage, and is set up over a 32-bit AHB-Lite slave. The block is one flat level, `congaree_ice`, on IHP SG13G2 with 12 SRAM macros.

![placed layout](runs/second_placement.png)

The picture is the placed database of run `second_placement` (commit e8fcf23): the twelve SRAM macros in four rows with the logic bands between them, under the power grid.

## Targets and results

Nothing is signed off yet. The RTL passes its testbench, and the placed design misses the cycle in the tracking core.

| target | required | measured | run, commit |
|---|---|---|---|
| beat rate, `+test=workload` | 100% | 100% (`FIGURE beat_rate_pct`) | bench, 55db6c2 |
| verdict latency, `+test=workload` | at most 6 cycles | 6 (`FIGURE verdict_latency_cycles`) | bench, 55db6c2 |
| testbench runs on the RTL | 12 of 12 pass | 12 of 12 pass | bench, 55db6c2 |
| placed setup slack, slow, `func` (milestone) | no worse than -0.42 ns | -6.54 ns | second_placement, e8fcf23 |
| worst SRAM read path, slow, placed | met | +0.14 ns | second_placement, e8fcf23 |
| hold, slow / fast, placed, before hold repair | met after repair | -0.39 / -0.15 ns | second_placement, e8fcf23 |
| cells at synthesis (planned 31,000; ceiling 93,000) | 93,000 | 73,293 without ABC buffers | second_placement, e8fcf23 |
| utilization (macros and cells over core) | 52% | 51.99% at sizing | second_placement, e8fcf23 |
| registers driving SRAM pins without asynchronous reset | all | all (2,094) | check-sram-pins, 56f6b17 |
| control outputs known after reset (four-state) | all | all | check-reset, eecfdbc |
| setup and hold in every mode on the filled database | met | not routed yet | |
| static IR drop at the workload | 1.6% | not run | |
| antenna, density, DRC, LVS | clean | not run | |
| decap share, spares | 70%, 1% within 150 um | not built | |
| mutants (all, control) | 26 of 30, 14 of 20 | 25 of 30, 18 of 20 | mutants, 55db6c2 (tb/pending) |

## Open

- The tracking core misses the cycle by 6.5 ns in the straddle slot directory (allocation and the 64-way field select), and the range widening added since lengthens the tracker's record path.
- The design holds more than twice the planned cells, most of them flops of the slot directory and tie cells for flops without reset.
- The mutant check catches 25 of 30 over all modules, one short of the bar; the five survivors are listed in tb/pending.
- Under a long `vrd_ready` stall the block takes 12 one-verdict segments where the specification allows 13, and one eviction case does not take the header opened earliest (doc/design_review.rst, B7 and B8).
- `+test=races` with seeds 4 and 5, outside the twelve runs, misses the latency bound on a no-connection verdict.
- A jump over an out-of-order stretch holding two or more markers loses the marker lattice (the interface specification, section Segments against the stream).
- Clock tree, routing, fill, GDS, the full sign-off run and the hand-off views are not built yet.
- Flat timing across levels does not apply: the block is one flat level.

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2` with the OpenROAD flow scripts' platform at `$FLOW_HOME/platforms/ihp-sg13g2`. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/congaree_ice.toml --only lock,design,bench,mutants`, the flow through global placement and scan stitching with its constraint checks, `signoff run --early` on that database, the floorplan rule check (and its bad-input test), the four-state reset simulation and the SRAM-pin reset check (each with its bad-input test).

Other targets: `make place` (synthesis to detailed placement and the placed timing report), `make model` (the two Murphi models), `make check-scan` (scan shift through every chain of a netlist).

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, formats, registers and races, enough to verify from
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for the chip team
- `runs/runs.rst`: the table of runs, with a record of each
