# Bad input for the scan stitch: one fabric flop clocked from a data net
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
}
read_db $::env(SCAN_INPUT_DB)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match u_ahb_slave.* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} { error "no scan flop in u_ahb_slave" }
set inst [$block findInst [lindex [lsort $names] 0]]
set clock [$inst findITerm CLK]
$clock disconnect
$clock connect [[$inst findITerm D] getNet]
puts "bad_clock: [$inst getName] is clocked by [[$clock getNet] getName]"

write_db $::env(SCAN_OUTPUT_DB)
