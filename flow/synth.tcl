# Synthesis to the slow corner, flat, register names kept
yosys -import
source [file dirname [info script]]/settings.tcl

set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# libraries
read_liberty -lib $cell_lib
foreach master [lsort -unique [dict values $macro_masters]] {
  read_liberty -lib $sram_views/lib/${master}_slow_1p08V_125C.lib
}

# design
set sources $::env(RTL_FILES)
if {![llength $sources]} { error "no RTL files given" }
read_slang -D SYNTHESIS --ignore-assertions --top $design -G OOO_RANGES=$ooo_ranges {*}$sources
setattr -unset init
hierarchy -check -top $design

# Each flop takes the name of the register bit it holds, so that later stages and the
# equivalence proofs can match them by name. The wires that registers drive are marked before
# synthesis, while each is still the register's own net; afterwards a flattened register's net
# also goes by the names of the ports it leaves by, and rename -wire would take whichever of
# them clean-up kept (a parent's net or an output port). flow/flop_names.py picks the marked
# name; flops without one (memories, recoded state machines) keep rename -wire's name.
select -set register_nets {t:$*dff*} {t:$*dlatch*} %u %x:+\[Q\] w:* %i
setattr -set rtl_register 1 @register_nets
select -clear

# generic synthesis
synth -top $design -flatten -noabc
write_json $out/flops.json
exec python3 [file dirname [info script]]/flop_names.py $out/flops.json $out/flop_names.ys >@ stdout
script $out/flop_names.ys
file delete $out/flops.json
opt -purge
splitnets
yosys rename -wire t:*DFF*

# mapping
set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
abc -script [file dirname [info script]]/abc.script -liberty $cell_lib {*}$dont_use -constr $constraints -D $synth_clock_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# reports
tee -o $reports/synth_stat.txt stat -liberty $cell_lib
tee -o $reports/synth_stat_unbuffered.txt stat -liberty $cell_lib t:* t:sg13g2_buf_* %d

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
