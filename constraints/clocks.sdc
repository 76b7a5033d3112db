# Clocks, derates and port electrical settings shared by every mode

# clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name fabric_clk -period 10.0 [get_ports fabric_clk]
create_clock -name test_clk -period 40.0 [get_ports test_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk test_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
