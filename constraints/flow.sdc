# Placement and repair: func budgets with the test controls left free
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# The clock muxes pass test_clk or a functional clock, never both, so the two sides are never
# timed against each other. Leaving test_mode and scan_en free lets repair see the shift paths too.
set_clock_groups -logically_exclusive -group [get_clocks test_clk] -group [get_clocks {core_clk fabric_clk}]

# ports
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]
set test [at_mean_arrival test_clk]
source $constraints/interfaces.sdc
source $constraints/test_ports.sdc

source $constraints/crossings.sdc
