# Mode scan_shift: test_clk on every flop, clock gates open
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# mode
set_case_analysis 1 [get_ports test_mode] ;# test_clk on every flop, synchronizers bypassed, SRAMs off
set_case_analysis 1 [get_ports scan_en] ;# chains shift and every clock gate is open
set_case_analysis 0 [get_ports mbist_en] ;# BIST controller idle while the chains shift
# The tester keeps both resets released while it shifts, so the reset bypass carries no edge.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

# ports
source /opt/signoff/sdc.tcl
set test [at_mean_arrival test_clk]
set shift_inputs [get_ports -filter "direction == input" {seg_* vrd_* pt_in_* ahb_* test_mode scan_en scan_in* mbist_en}]
set_input_delay {*}$test -max 10.0 $shift_inputs
set_input_delay {*}$test -min 0.0 $shift_inputs
set_output_delay {*}$test -max 10.0 [all_outputs]
set_output_delay {*}$test -min 0.0 [all_outputs]
