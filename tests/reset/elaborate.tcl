# Elaborates the RTL into plain Verilog that Icarus reads, keeping every register and reset
yosys -import

set sources [split [string trim $::env(RESET_SOURCES)]]
set output $::env(RESET_ELABORATED)
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# kit cells and macros stay black boxes, simulated from the kit's models
read_liberty -lib $cells
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty -lib $srams/${master}_typ_1p20V_25C.lib
}

read_slang --ignore-assertions --top congaree_ice {*}$sources
hierarchy -check -top congaree_ice
yosys proc
opt_clean
write_verilog -noattr $output
