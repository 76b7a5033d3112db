Integration notes
=================

Congaree-ICE has one instance on the chip, between the TCP offload block to its west and the buffer manager to its east. It is hardened as one flat level, ``congaree_ice``, with no inner partition, so flat timing across levels does not apply to it. The chip times it from its Liberty and SDC views, or flat from its netlist and SPEF.

Views
-----

The views are not built yet at this stage. The table lists what the hand-off will contain, built by the repository's Makefile from the final filled database.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the final filled layout with the SRAM layouts merged
   * - LEF
     - abstract with the outline, signal pins, the ten supply taps on TopMetal2 and obstructions on every layer up to TopMetal2
   * - Liberty
     - one per corner: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V)
   * - netlist
     - gate-level Verilog with the scan chains stitched
   * - SPEF
     - parasitics of the final layout, one per extraction corner
   * - SDC
     - one per mode: ``func``, ``scan_shift`` and ``mbist``

Reports of IR drop, fill and spare cells go with the views.

Outline and pins
----------------

The block is a 3:2 rectangle with its long side east-west and a core of about 2,590 x 1,725 um. The outline is fixed at RTL freeze. Signals use Metal1 to Metal5, and the block's own grid uses Metal5, TopMetal1 and TopMetal2, so the chip should route nothing across it.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - edge
     - where
     - pins
   * - west
     - north half
     - ``seg_valid``, ``seg_ready``, ``seg_src_ip``, ``seg_dst_ip``, ``seg_src_port``, ``seg_dst_port``, ``pt_in_*``
   * - west
     - south half
     - ``seg_data``, ``seg_last``, ``seg_seq``, ``seg_len``
   * - east
     - north half
     - ``pt_out_*``
   * - east
     - south half
     - ``vrd_*``
   * - north
     - near x = 800 um
     - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``
   * - north
     - near x = 1,670 um
     - ``core_clk``, ``test_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_*``

Pins are on Metal3 on the west and east edges and on Metal2 on the north edge. The south edge has no signal pins.

Port budgets. Every port is timed with a ``sg13g2_buf_4`` driver and a 10 fF load. The chip must keep its side of each path within the outside delay.

============================ ================ ===================
interface                    clock            outside, in / out
============================ ================ ===================
segment stream               ``core_clk``     3.3 / 3.3 ns
verdict stream               ``core_clk``     4.2 / 4.2 ns
pass-through                 ``core_clk``     3.75 / 3.75 ns
AHB-Lite                     ``fabric_clk``   5.0 / 5.0 ns
test and BIST control        own clock        25% / 25% of the period
============================ ================ ===================

Supply
------

The supply enters only at five taps per rail on TopMetal2, and all ten must be connected to the chip grid.

====== ============ ============
rail   north edge   south edge
====== ============ ============
VDD    3            2
VSS    2            3
====== ============ ============

Inside the block, static IR drop is held within 2% per rail at 1.25 times the peak workload, measured from the taps. The drop of the chip grid up to the taps adds to it, so the chip must budget its own share on top.

Pass-through
------------

The buffer manager's 146-bit write bus (128 data, 16 check, valid, last) crosses the block from ``pt_in_*`` on the west edge to ``pt_out_*`` on the east edge through exactly one register stage on ``core_clk``. The two neighbours rely on that latency and must not add or remove a stage around it. The register's flops are on the block's scan chains. Each half has the 3.75 ns budget above. Cycle behaviour and reset are in the interface specification, section Pass-through.

Clocks and resets
-----------------

============== =========== =====================================================
input          rate        note
============== =========== =====================================================
``core_clk``   120 MHz     pipeline, tables, MBIST
``fabric_clk`` 100 MHz     AHB-Lite slave, asynchronous to ``core_clk``
``test_clk``   25 MHz      scan shift, used only while ``test_mode`` is 1
============== =========== =====================================================

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted asynchronously, alone or together. Each must be held low for at least 100 ns. The block releases them through its own synchronizers, which ``test_mode`` bypasses, so in test the pins act directly. The full rules are in the interface specification, section Resets.

AHB-Lite slave
--------------

The slave decodes a 20-bit address window of 1 MB, and the chip's decoder drives ``ahb_hsel`` for that window. Transfers must be 32 bits wide and word-aligned. Addresses in the window outside the register and table regions get an ERROR response. The map is in the interface specification, section AHB-Lite slave.

Scan and MBIST
--------------

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are in the core domain and chain 15 in the fabric domain. The chip's test controller drives ``test_mode`` and ``scan_en`` and shifts on ``test_clk`` at 25 MHz. With ``test_mode`` at 1 the SRAMs are disabled. Chain lengths will be known once the chains are stitched.

``mbist_en`` is a static mode pin. While it is 1 the block takes no segments and tests all twelve macros at 120 MHz on ``core_clk``. ``mbist_done`` and ``mbist_fail`` give the result, and the per-macro fail bits can be read over AHB. The SRAM contents are undefined after a test, so software loads the tables again. Details are in the interface specification, section Memory BIST.

Not yet delivered
-----------------

At this stage no view is built. The RTL, the layout, the timing figures and the IR, fill and spare-cell reports are still to come, and every size in these notes is the floorplan estimate.
