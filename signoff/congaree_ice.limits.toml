# Congaree-ICE sign-off limits, from the block's requirements.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; the ceiling is twice that, since synthesis settings alone move the count by half.
cells = 62000

[limits]
# 2% static drop at 1.25 times the peak workload; drop is linear in current, so 1.6% at the workload itself.
ir_drop_pct = 1.6

[routing]
# Signals on Metal1 to Metal5; the grid on Metal5, TopMetal1 and TopMetal2.
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
# Every layer inside the density rule windows, after fill.
density = true

# Clocks. Setup uncertainty is 3% of the period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "scan_shift", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func", "scan_shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["test_clk"]
modes = ["func", "scan_shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Clocks that the constraints derive from the ones above.
[[timing.clock]]
name = ["*"]
modes = ["func", "scan_shift", "mbist"]
uncertainty_ns = [0.05, 0.25]

# Port budgets of the functional interfaces, in the modes where their clocks run.
[[timing.port]]
name = ["seg_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["vrd_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["pt_in_*", "pt_out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Test and BIST control, and every port in scan shift: a quarter of the clock's period.
[[timing.port]]
name = ["*"]
modes = ["func", "scan_shift", "mbist"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: one beat per cycle with a new segment lookup every two cycles, from the workload run.
[[goal]]
figure = "bench_beat_rate_pct"
min = 100.0

# A verdict leaves at most 6 cycles after the beat that completes its header.
[[goal]]
figure = "bench_verdict_latency_cycles"
max = 6

# Outline, fixed at RTL freeze: macros and routed logic cells (without fill, decap, antenna diodes
# and spares) fill 52% of a 3:2 core of 3,168 x 2,112 um, in a die of 3,216 x 2,160 um with its
# margins. It never grows.
[[goal]]
figure = "die_width_um"
max = 3216.0

[[goal]]
figure = "die_height_um"
max = 2160.0

[[goal]]
figure = "die_area_um2"
max = 6946560
