# Quick synthesis of the RTL for the scan scripts' own test database
yosys -import

set out $::env(CHECKS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $out

read_liberty -lib $cell_lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -lib $sram_views/lib/${master}_slow_1p08V_125C.lib
}

set sources $::env(RTL_FILES)
if {![llength $sources]} { error "no RTL files given" }
read_slang -D SYNTHESIS --ignore-assertions --top congaree_ice {*}$sources
setattr -unset init
hierarchy -check -top congaree_ice

synth -top congaree_ice -flatten -noabc
opt -purge

# Flops are named after their register bits, as in the flow, so that the
# synchronizer stages can be found by name.
splitnets
yosys rename -wire t:*DFF*

set dont_use {-dont_use sg13g2_dfrbp_2 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
abc -liberty $cell_lib {*}$dont_use -D 8333

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

tee -o $out/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
