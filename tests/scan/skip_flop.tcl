# Bad input for the scan shift: chain 3 bypasses its middle flop
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
}
read_db $::env(SCAN_INPUT_DB)
set block [ord::get_db_block]

# walk the chain from its port
set net [[$block findBTerm scan_in\[3\]] getNet]
set chain {}
while 1 {
  set next {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
  }
  if {$next eq ""} break
  lappend chain $next
  set net [[$next findITerm Q] getNet]
}
if {[llength $chain] < 3} { error "chain 3 has [llength $chain] flops" }

set middle [expr {[llength $chain] / 2}]
set before [lindex $chain [expr {$middle - 1}]]
set after [lindex $chain [expr {$middle + 1}]]
set scan_input [$after findITerm SCD]
$scan_input disconnect
$scan_input connect [[$before findITerm Q] getNet]
puts "skip_flop: chain 3 now bypasses [[lindex $chain $middle] getName]"

write_verilog $::env(SCAN_OUTPUT_NETLIST)
