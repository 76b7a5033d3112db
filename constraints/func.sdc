# Mode func: core and fabric clocks
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# mode
set_case_analysis 0 [get_ports test_mode] ;# functional clocks through the clock muxes
set_case_analysis 0 [get_ports scan_en] ;# scan muxes and clock gates in their functional state
set_case_analysis 0 [get_ports mbist_en] ;# macros on their functional ports

# ports
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]
set test [at_mean_arrival test_clk]
source $constraints/interfaces.sdc
source $constraints/test_ports.sdc

source $constraints/crossings.sdc
