# Clock-domain crossings and asynchronous inputs

# The AHB slave hands each access to the core through a req/ack handshake whose address and data
# are held until the synchronized request is seen. The held words must settle within one core
# period, well inside the two destination edges that the synchronizer takes.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold across the handshake is meaningless between unrelated clocks, and the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The resets are asserted asynchronously and released through a two-flop synchronizer in their
# own domain, so their release only has to reach the first stages within one period.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports fabric_rst_n]
# Hold on an asynchronous input has no meaning, and the bound above stays.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
