# Scan stitch of the placed test database
set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $sram_views/lef/$master.lef
  read_liberty $sram_views/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(SCAN_INPUT_DB)

source flow/scan_stitch.tcl

write_db $::env(SCAN_OUTPUT_DB)
write_verilog [file rootname $::env(SCAN_OUTPUT_DB)].v
