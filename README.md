# Congaree-ICE

Congaree-ICE is the iSCSI PDU classification engine of a four-port 1GbE storage-array front end. It follows the TCP byte streams of up to 512 iSCSI sessions, finds every PDU header in them, and gives the buffer manager one verdict per header: session, stream offset, opcode, LUN, task tag, data length, and pass or drop with its reason. It takes one 64-bit beat per cycle at 120 MHz, carries the buffer manager's 146-bit write bus through one register stage, and is set up over a 32-bit AHB-Lite slave. The block is one flat level, `congaree_ice`, on IHP SG13G2 with 12 SRAM macros.

![placed layout](runs/first_placement.png)

The picture is the placed database of run `first_placement`.

## Targets and results

Nothing is signed off yet. The design is at the first placed run, and the RTL does not meet the cycle.

| target | required | measured | run, commit |
|---|---|---|---|
| placed setup slack, slow, `func` | no worse than -0.42 ns (milestone) | -9.96 ns | first_placement, 219d5b8 |
| setup and hold, every mode, filled database | met | not routed yet | |
| cells (planned 31,000, ceiling 62,000 locked, 93,000 at synthesis) | 62,000 | 70,461 without ABC buffers | first_placement, 219d5b8 |
| utilization (macros and cells over core) | 52% | 51.97% at sizing | first_placement, 219d5b8 |
| beat rate, `+test=workload` | 100% | see below | |
| verdict latency, `+test=workload` | at most 6 cycles | see below | |
| static IR drop at the workload | 1.6% | not run | |
| antenna, density, DRC, LVS | clean | not run | |
| decap share, spares | 70%, 1% within 150 um | not built | |

## Open

- The PDU tracker and straddle store are about 90 logic levels deep and miss the cycle by about 10 ns.
- The design holds about twice the planned cells, most of them flops of the straddle slot directory.
- Clock tree, routing, fill, GDS and the full sign-off run are not built yet.

## Using it

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS signs off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2` with the OpenROAD flow scripts' platform at `$FLOW_HOME/platforms/ihp-sg13g2`. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/congaree_ice.toml --only lock,design,bench,mutants`, the flow through global placement and scan stitching with its constraint checks, `signoff run --early` on that database, the floorplan rule check (and its bad-input test), and the four-state reset simulation (and its bad-input test).

Other targets: `make place` (synthesis to detailed placement and the placed timing report), `make model` (the two Murphi models), `make check-scan` (scan shift through every chain of a netlist).

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, formats, registers and races, enough to verify from
- `doc/design_review.rst`: the review findings and what covers each
- `doc/models.rst`: the Murphi models and what they found
- `doc/integration.rst`: notes for the chip team
- `runs/runs.rst`: the table of runs, with a record of each
