include = "signoff/congaree_ice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# SRAM views are the kit's own, the same that the flow reads.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Resets: asserted at once, released through the two-flop synchronizer of their own domain.
# scan_shift needs no entry, since test_clk clocks every flop there and the resets are held high.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "mbist"]
reason = "outside reset pins, released through a two-flop synchronizer in each domain"

# AHB to core handshake (u_ahb_slave in the fabric domain, u_ahb_crossing in the core domain).
# The request and acknowledge are levels that cross through sync_2ff, and the transfer fields and
# read data are held while they do. Synthesis names each flop after the RTL register it holds.
[[crossing]]
scheme = "synchroniser"
from = ["*u_ahb_slave.xfer_req*", "*xfer_ack*", "*core_in_reset*"]
modes = ["func", "mbist"]
reason = "request, acknowledge and core-reset levels of the AHB handshake, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["*xfer_write*", "*xfer_kind*", "*xfer_table*", "*xfer_index*", "*xfer_word*", "*xfer_wdata*", "*xfer_rdata*"]
modes = ["func", "mbist"]
reason = "transfer fields and read data, loaded no later than the edge that raises the request or acknowledge, held until the far side has taken them, and bounded to one core period, so they settle before the synchronized level enables the capture"

[[crossing]]
scheme = "static"
from = ["mbist_en"]
reason = "a static mode pin, held by case analysis in every mode; the BIST controller still takes it through a sync_2ff"

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "every transfer is decoded from its own address, so SEQ is served like NONSEQ and BUSY like IDLE (interface specification, section AHB-Lite slave)"

# Scan flops replace every flop after synthesis, and the flow stitches the chains in layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
