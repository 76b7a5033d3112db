# Synthesized netlist of the patched copy as JSON for the cone copy
yosys -import
source [file dirname [info script]]/../../flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty -lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master [lsort -unique [dict values $macro_masters]] {
  read_liberty -lib $sram_views/lib/${master}_slow_1p08V_125C.lib
}

read_verilog $::env(NETLIST_IN)
hierarchy -check -top $design
write_json $::env(NETLIST_JSON)
