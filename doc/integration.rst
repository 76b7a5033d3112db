Integration notes
=================

Congaree-ICE has one instance on the chip, between the TCP offload block to its west and the buffer manager to its east, with its AHB-Lite slave on the fabric bus. It is hardened as one flat level, ``congaree_ice``, in IHP SG13G2 with 12 SRAM macros and no inner partition, so flat timing across levels does not apply to it. The chip times it from its Liberty and SDC views, or flat from its netlist and SPEF.

The figures below come from run ``outline_pass``, the frozen RTL of 566b169 in the frozen outline, unless a row names another run. Its placement ran at 097cc47, its clock tree and routing at b79ecb0, and its finish stage, GDS and views at 203c016. That database is not signed off and has had no repair after detailed routing (see Status).

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item (outline_pass)
     - value
   * - die
     - 3,216.00 x 2,158.38 um, 6,941,350 um2, origin at the south-west corner
   * - core
     - 6,600 sites by 559 rows, 3,168.00 x 2,113.02 um, from (24.00, 22.68) um
   * - site and row
     - 0.48 x 3.78 um
   * - signal routing
     - Metal2 to Metal5, with Metal1 inside the cells
   * - supply grid
     - Metal1 followpins, Metal5 over the macro rows, TopMetal1 and TopMetal2 over the core
   * - abstract obstruction
     - the whole die on Metal1 to TopMetal2

The chip routes nothing across the block. The abstract LEF blocks every layer from Metal1 to TopMetal2 over the whole die, apart from the pins, because the block's own grid and the SRAMs leave no free tracks.

Pins
----

Signal pins sit on the west, east and north edges and are 0.20 x 0.72 um, reaching 0.72 um into the die. The west and east pins are on Metal3 at a pitch of 1.26 um, in the two logic bands between the macro rows. The north pins are in the openings of the two corridors between the macros of row A. The south edge carries only supply taps.

.. list-table::
   :header-rows: 1
   :widths: 9 20 11 48 12

   * - edge
     - span (outline_pass)
     - layer
     - pins
     - count
   * - west
     - y 1,429 to 1,735 um
     - Metal3
     - ``seg_valid``, ``seg_ready``, ``seg_src_ip``, ``seg_dst_ip``, ``seg_src_port``, ``seg_dst_port``, ``pt_in_*``
     - 244
   * - west
     - y 832 to 974 um
     - Metal3
     - ``seg_data``, ``seg_last``, ``seg_seq``, ``seg_len``
     - 113
   * - east
     - y 1,429 to 1,612 um
     - Metal3
     - ``pt_out_*``
     - 146
   * - east
     - y 816 to 974 um
     - Metal3
     - ``vrd_*``
     - 126
   * - north
     - x 1,138 to 1,213 um
     - Metal2 (79), Metal4 (17)
     - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``
     - 96
   * - north
     - x 2,003 to 2,078 um
     - Metal2
     - ``core_clk``, ``test_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``
     - 40

The pin groups and their regions are set in flow/settings.tcl and placed by the floorplan stage. The 96 pins of the western opening do not fit its 76 um on one layer at the 0.96 um minimum spacing, so the pin placer puts 17 of them (``fabric_clk``, ``fabric_rst_n``, ``ahb_hwrite`` and 14 bits of ``ahb_hwdata``) on Metal4.

Port budgets
------------

Every port is timed with a ``sg13g2_buf_4`` driver and a 10 fF load, and the chip keeps its side of each path within the outside delay. In the standalone SDC views the outside delays count from the clock at the port.

============================ ================ ===================
interface                    clock            outside, in / out
============================ ================ ===================
segment stream               ``core_clk``     3.3 / 3.3 ns
verdict stream               ``core_clk``     4.2 / 4.2 ns
pass-through                 ``core_clk``     3.75 / 3.75 ns
AHB-Lite                     ``fabric_clk``   5.0 / 5.0 ns
test and BIST control        own clock        25% / 25% of the period
============================ ================ ===================

In ``func`` and ``mbist`` the scan and BIST ports count against ``core_clk`` (2.083 ns), except ``scan_in[15]`` and ``scan_out[15]``, which count against ``fabric_clk`` (2.5 ns). ``test_mode`` and ``scan_en`` count against ``test_clk`` (10 ns). In ``scan_shift`` every port counts against ``test_clk`` with 10 ns outside. Hold budgets are zero on every port.

The connection table takes its bucket address straight from the segment pins, without a register. The west neighbour must therefore change ``seg_valid`` and the 4-tuple only just after ``core_clk`` edges, also while ``core_rst_n`` falls.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 11 13 62

   * - clock
     - period
     - uncertainty, setup / hold
     - relation
   * - ``core_clk``
     - 8.333 ns
     - 0.25 / 0.05 ns
     - pipeline, tables, counters and MBIST
   * - ``fabric_clk``
     - 10.0 ns
     - 0.30 / 0.05 ns
     - AHB-Lite slave, asynchronous to ``core_clk``
   * - ``test_clk``
     - 40.0 ns
     - 1.2 / 0.05 ns
     - scan shift, on every flop while ``test_mode`` is 1, logically exclusive with the other two

The only paths between ``core_clk`` and ``fabric_clk`` are the AHB request and acknowledge handshake with its held fields, and the copy of the core reset that the slave reads. Each level enters the other domain through a two-flop synchronizer, and every path between the domains is bounded to 8.333 ns with hold cut. The chip must not add a timing relation between the two clocks.

A clock mux per domain (a ``sg13g2_mux2_2``, not a glitch-free mux) selects ``test_clk`` while ``test_mode`` is 1. We change ``test_mode`` only while both resets are asserted or the clocks are stopped, so that no runt pulse reaches the flops.

Insertion delay from the clock pin to the registers, after the clock tree on placement parasitics (outline_pass, clock tree report):

============== =============== ============= ============= =============
clock          domain          slow, mean    typ, mean     fast, mean
============== =============== ============= ============= =============
``core_clk``   core            3.36 ns       2.27 ns       1.62 ns
``fabric_clk`` fabric          0.97 ns       0.62 ns       0.42 ns
``test_clk``   core            3.98 ns       2.72 ns       1.97 ns
``test_clk``   fabric          4.14 ns       2.70 ns       1.89 ns
============== =============== ============= ============= =============

The spread across the core registers is 0.45 ns at slow. In ``scan_shift`` a chain of 20 buffers ahead of the fabric mux's test input brings the 96 fabric registers to the core registers' arrival. The Liberty views are written with propagated clocks on the routed tree.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. They may be asserted asynchronously, alone or together and at any time, and each must be held low for at least 100 ns (12 ``core_clk`` cycles, and 5 to 10 ``fabric_clk`` cycles at 50 to 100 MHz). The block releases each through a two-flop synchronizer in its own domain. ``seg_ready``, ``vrd_valid`` and ``pt_out_valid`` are 0 from the assertion of a core reset until the third rising ``core_clk`` edge after the release. While the fabric domain is in reset and for two ``fabric_clk`` cycles after, the slave answers OKAY with zero read data and ignores transfers. The full rules are in the interface specification, section Resets.

With ``test_mode`` at 1 the synchronizers are bypassed and the reset pins act directly. The tester holds both resets high while it shifts, and ``scan_shift`` is timed that way.

Modes and constraints
---------------------

Sign-off times three modes, each fixed by case analysis on the test pins. The standalone SDC of each mode is written from the same constraints.

.. list-table::
   :header-rows: 1
   :widths: 13 10 10 10 22 35

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - other case values
     - what runs
   * - ``func``
     - 0
     - 0
     - 0
     -
     - ``core_clk`` and ``fabric_clk``
   * - ``scan_shift``
     - 1
     - 1
     - 0
     - ``core_rst_n`` 1, ``fabric_rst_n`` 1
     - ``test_clk`` on every flop, clock gates open, SRAMs disabled
   * - ``mbist``
     - 0
     - 0
     - 1
     -
     - ``core_clk`` at 120 MHz, every macro on its BIST port

The standalone SDC files leave out the block's driving cell, port loads and derates, since the chip brings its own, and mark every clock propagated. Port budgets in them count from the clock at the port. In ``func`` and ``mbist`` they carry the crossings' 8.333 ns bounds (10.0 ns from ``fabric_rst_n``) and the cut hold paths between the core and fabric clocks.

Scan
----

The block has full scan with 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are in the core domain and chain 15 in the fabric domain, so no chain crosses between the two clock trees. The chains are stitched in layout after placement.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains (outline_pass)
     - domain
     - flops each
     - ports
   * - 0 to 6, 8 to 14
     - core
     - 702
     - ``scan_in[i]``, ``scan_out[i]``
   * - 7
     - core
     - 690
     - ``scan_in[7]``, ``scan_out[7]``
   * - 15
     - fabric
     - 96
     - ``scan_in[15]``, ``scan_out[15]``

The chains hold all 10,614 functional flops. The 147 spare flops stay off the chains. To shift, the tester sets ``test_mode`` and ``scan_en`` to 1, keeps both resets high and clocks ``test_clk`` at up to 25 MHz. The longest chain takes 702 shifts, or 28.1 us at 25 MHz. While ``test_mode`` is 1 the SRAMs are disabled, so shift does not write them, and ``scan_en`` forces every clock gate on. A shift simulation of the routed netlist flushed all 16 chains (outline_pass own checks).

Memory BIST
-----------

``mbist_en`` is a static mode pin. While it is 1 the block takes no segments and runs a March C- test on all twelve macros through their BIST ports on ``core_clk``, with a checkerboard and a solid background, followed by a bit-mask pass. The sequence is:

1. With the core reset released, raise ``mbist_en`` and hold it. The block drops ``seg_ready`` once ``mbist_en`` has passed its two-flop synchronizer, so the segment stream stops.
2. Wait for ``mbist_done``. The controller's sequence takes about 14,350 ``core_clk`` cycles (about 120 us), and the interface bounds it at 40,000 cycles.
3. Read ``mbist_fail``, which is 1 if any macro failed. The per-macro fail bits can be read over AHB in ``MBIST_FAIL``.
4. Lower ``mbist_en``. ``mbist_done`` and ``mbist_fail`` return to 0, the fail bits stay readable until the next test or core reset, and the SRAM contents are undefined, so software writes the connection, session and LUN mask tables again.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - result
     - meaning
   * - ``mbist_done`` (pin, ``STATUS`` bit 0)
     - the test has ended, held until ``mbist_en`` falls
   * - ``mbist_fail`` (pin, ``STATUS`` bit 1)
     - at least one macro failed, valid while ``mbist_done`` is 1
   * - ``MBIST_FAIL`` bits 11:0
     - one bit per macro: conn_w0_lo, conn_w0_hi, conn_w1_lo, conn_w1_hi, sess_0, sess_1, sess_2, sess_3, ooo_0, ooo_1, strad, lun

Table accesses over AHB while ``mbist_en`` is 1 have no defined result. The rules are in the interface specification, section Memory BIST.

AHB-Lite slave
--------------

The slave decodes a 20-bit address window of 1 MB, and the chip's decoder drives ``ahb_hsel`` for that window. Transfers must be 32 bits wide and word-aligned. Every access crosses into the core domain, so ``ahb_hreadyout`` is low for up to 16 ``fabric_clk`` cycles while no session write waits. Addresses in the window outside the register and table regions get an ERROR response, as do accesses while the core domain is in reset. The map is in the interface specification, section AHB-Lite slave.

Pass-through
------------

The buffer manager's 146-bit write bus (128 data, 16 check, valid, last) crosses the block from ``pt_in_*`` on the west edge to ``pt_out_*`` on the east edge through exactly one register stage on ``core_clk``. The two neighbours rely on that latency and must not add or remove a stage around it. The register's flops are on the scan chains, ``pt_out_valid`` is reset low, and the other 145 bits hold while ``pt_in_valid`` is 0.

On outline_pass the placer put the 146 register flops near the east edge (x from 2,484 to 3,168 um), so the input half carries about 3 mm of buffered route and the output half very little. Neither half is among the failing paths of that run. Cycle behaviour and reset are in the interface specification, section Pass-through.

Supply
------

The supply enters only at five taps per rail on TopMetal2, each 40 x 10 um at the die edge, and all ten must be connected to the chip grid. The tap positions are those of outline_pass.

====== ===================================== ========================
rail   north edge, tap centres x (um)        south edge, x (um)
====== ===================================== ========================
VDD    549, 1,629, 2,709                     1,089, 2,169
VSS    1,059, 2,139                          519, 1,599, 2,679
====== ===================================== ========================

The drop inside the block is sign-off's static analysis of the workload, fed at the ten taps. ``make signoff`` places its figures in ``build/flow/reports/ir.txt``, with each worst pin, the drop at 1.25 times the workload and the share of the limit.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - IR drop from the taps, static, at the workload
     - limit
     - VDD
     - VSS
   * - second_pass (older RTL, 123.9 mW)
     - 1.6% per rail
     - 8.81 mV (0.73%), 11.0 mV at 1.25 times
     - 12.64 mV (1.05%), 15.8 mV at 1.25 times, 21 um north of row B
   * - outline_pass (121 mW)
     - 1.6% per rail
     - not reported, the run was stopped
     - 7.57 mV (0.63%), 9.5 mV at 1.25 times, 21 um north of row B
   * - chain_pass
     - 1.6% per rail
     - 6.59 mV (0.55%), 8.2 mV at 1.25 times
     - 7.08 mV (0.59%), 8.9 mV at 1.25 times

The block's limit is 2% per rail at 1.25 times the peak workload, which sign-off holds as 1.6% (19.2 mV) at the workload itself. The drop in the chip's grid from its supply to the taps adds to the block's, so the chip keeps its own share to its total allowance less the block's figure, which on the runs above is at most 1.05% of 1.2 V (12.6 mV) at the workload.

Spare cells
-----------

Spare groups are for metal-only fixes. Each group holds seven cells, and every group has the same contents.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - role
     - cell
     - connection as left in the layout
   * - flop
     - ``sg13g2_sdfrbpq_1``
     - ``CLK`` on the core clock tree, ``RESET_B`` high, ``D``, ``SCD`` and ``SCE`` low, output open
   * - nand
     - ``sg13g2_nand2_2``
     - inputs high, output open
   * - nor
     - ``sg13g2_nor2_2``
     - inputs high, output open
   * - inv
     - ``sg13g2_inv_4``
     - input high, output open
   * - buf
     - ``sg13g2_buf_4``
     - input high, output open
   * - tiehi
     - ``sg13g2_tiehi``
     - drives the group's net ``spare_<group>_high``
   * - tielo
     - ``sg13g2_tielo``
     - drives the group's net ``spare_<group>_low``

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - figure (outline_pass, spare-cell report of the final database)
     - value
   * - groups
     - 147 (137 on the lattice, 4 added for reach, 6 added for the area share)
   * - cells, area
     - 1,029 cells, 18,403.5 um2, 125.2 um2 a group
   * - share of the logic cell area (1,753,614 um2)
     - 1.05%, against 1%
   * - farthest logic cell from a group centre
     - 135.8 um, against 150 um
   * - farthest point of the core rows from a group centre
     - 135.9 um, against 150 um

The cells are named ``spare_<group>_<role>``, for example ``spare_40_nand``. To use one, we cut its inputs from the tie net where the tie wire meets the pin, route the new nets to the pins and route its output to the loads. Every spare input pin is met on Metal1 and Via1, so a fix changes only Metal1 to Metal5 and Via1 to Via4, and the layers below Metal1 stay as they are.

Views
-----

``make views`` writes the hand-off views from the final filled database into ``build/views``, and ``make views-check`` checks them. Each Liberty model is written in a session of its own with only its corner loaded, so that no corner takes another's delays. The SPEF is extracted once with the platform's nominal model and written for each corner with the capacitance scaled as sign-off scales it (1.12 at slow, 1.0 at typical, 0.88 at fast). The metal fill is not in it. The SDC views carry no driving cell, load or derate, so the chip supplies its own.

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 26 18

   * - view
     - file
     - corner
     - contents
     - how it was checked
   * - GDS
     - ``congaree_ice.gds``
     - all
     - the final layout with the SRAM layouts merged and metal fill
     - the kit's density deck (``make gds``) and sign-off's DRC and LVS
   * - LEF
     - ``congaree_ice.lef``
     - all
     - abstract with the outline, the signal pins, five taps per rail on TopMetal2 as the only supply pins, and the whole die obstructed from Metal1 to TopMetal2
     - ``make views-check``: size against the die, every pin's shapes, layer, direction and use against the database's terminals, every signal pin on a die edge, supply pins on TopMetal2 alone, obstructions on every layer
   * - Liberty
     - ``congaree_ice_slow.lib``
     - slow, 1.08 V, 125 C
     - timing model from the slow SPEF and the ``func`` SDC view
     - ``make views-check`` (corner and source), ``make views-arcs`` (arcs against the block's own timing, see below)
   * - Liberty
     - ``congaree_ice_typ.lib``
     - typical, 1.20 V, 25 C
     - timing model from the typical SPEF and the ``func`` SDC view
     - as the slow model
   * - Liberty
     - ``congaree_ice_fast.lib``
     - fast, 1.32 V, -40 C (SRAMs -55 C)
     - timing model from the fast SPEF and the ``func`` SDC view
     - as the slow model
   * - netlist with physical-only cells
     - ``congaree_ice.v``
     - all
     - every instance, fill, decap and antenna cells included, with the scan chains stitched
     - sign-off's LVS and equivalence read the same database
   * - netlist without physical-only cells
     - ``congaree_ice_logic.v``
     - all
     - the same without fill, decap and antenna cells, spare cells kept, for gate-level simulation
     - ``make views-check`` (no physical-only cell left), sign-off's gate-level runs with MBIST, and the scan flush
   * - SPEF
     - ``congaree_ice_slow.spef``, ``congaree_ice_typ.spef``, ``congaree_ice_fast.spef``
     - one file a corner
     - parasitics of the final layout
     - ``make views-check`` (each file's capacitance scaling)
   * - SDC
     - ``congaree_ice.sdc``, ``congaree_ice_scan_shift.sdc``, ``congaree_ice_mbist.sdc``
     - one file a mode
     - modes ``func``, ``scan_shift`` and ``mbist``, every figure written out and the mode's case values included
     - ``make views-check``: each file read alone in OpenSTA with the logic netlist, no computed figure or sourced file, the case values of the mode, no unconstrained endpoint

Port arcs against the block. ``make views-arcs`` times every port at slow and fast once in a session with the full database and its SPEF and once in a session with the LEF and Liberty views, both from the ``func`` SDC view. On outline_pass after the routed ECO trial, input setup and hold and the longest clock-to-output agree within 0.2 ps at both corners on all 432 inputs and 324 outputs. The shortest clock-to-output does not. The model writes one table per output arc, taken from its slowest path, so the 125 ``vrd_*`` outputs, which also have much shorter paths, are given a minimum clock-to-output up to 1.65 ns late at slow and 0.66 ns late at fast (``vrd_itt[18]``). Hold at the chip's registers behind ``vrd_*`` must therefore be timed flat, from ``congaree_ice_logic.v`` and the SPEF, or against a minimum clock-to-output of 3.03 ns at slow and 1.29 ns at fast (``vrd_lun[0]``, outline_pass).

``make reports`` adds the IR, fill, spare-cell and scan-chain reports.

Limitations of the function
---------------------------

The block leaves the following out or limits it. Each is stated as a port rule in the interface specification.

* A jump over an out-of-order stretch counts the marker bytes of any stretch exactly when it is made by an in-order segment without a framing error whose last beat is transferred seven or more edges after its first (every segment of 57 bytes or more). A segment whose last beat comes earlier, or one with a framing error, counts exactly only a stretch with at most one marker. With two or more, the session gives one lost-header verdict, clears ``lattice`` and leaves sync, and it stays out of sync until software writes the session again (section Segments against the stream).
* Out-of-order data is recorded as ranges and not parsed, so a header inside a range that the tracker jumps over is reported lost.
* At most 64 headers can be open across segment ends. A 65th evicts the one opened earliest, whose session reports it lost at its next segment (section Headers across segments).
* Only IPv4 is decoded. Data segments are not inspected, and the data digest is skipped without a check.
* LUN checks cover the first level of the SAM LUN and LUNs below 64, for opcodes 0x01, 0x02 and 0x05.
* A first beat is never taken in the cycle right after a one-beat segment. A run of more than six two-beat segments that each give three verdicts is taken at two beats in three cycles (section Segment stream).
* The out-of-order ranges cannot be read or written over AHB. A session write clears them.
* The SRAM contents are undefined after a memory BIST run, and table accesses during one have no defined result.

Status
------

Release 1.1 (the marker count and six repairs at the ports, laid out anew from release 1.0's outline and scripts) is signed off: run rel4_hold, run rel4's database (one ``make signoff`` of commit 82f1d1e from an empty build folder) with the routed ECO run again, passes every group of the sign-off and every own check (runs/rel4_hold.rst). The release run passes on its build (runs/release_1_1.rst). The views described above are release 1.1's, from rel4_hold. Release 1.0 (run rel3, runs/release_1_0.rst) is signed off as well; in it every jump over a stretch with two or more markers loses the lattice.

Release 1.1's GDS breaks the kit's antenna rule at one SRAM input when the rule is measured with the metal and gates inside the SRAMs and a driver or diode counts only from the metal that joins it: the net into ``u_conn_table.u_conn_w0_lo.u_macro/A_ADDR[5]`` reaches a cumulative ratio of 237 on Metal4 against 200 (a finding on commit 2fbe2a7's GDS). Sign-off and the kit's own antenna deck do not see it. The flow after release 1.1 places an antenna diode beside every SRAM input and every cell input that an SRAM drives and ends with a last repair after the routed ECO, and the own check ``antenna_strict`` runs the strict count on the final GDS. No layout of that flow is finished with the strict count read (runs/last_repair.rst), so the hand-off views are still release 1.1's.
