# Gyeongsan-DMAP channel at TAPS = 4, the derivative, from the specification
kind = "block"
kit = "asap7"
cells = 56000                   # ceiling, twice the 28,000 cells expected at TAPS = 4 (two thirds of the 42,258 of the first synthesis at TAPS = 8)

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0  # per table bank (estimate)
macro_mw.fakeram7_2048x39 = 1.5 # per line macro (estimate)

# clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.740
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# port budgets, from the mean clock arrival at the registers
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# workload figures printed by the testbench; throughput is that of TAPS = 10
[[goal]]
figure = "bench_mpixels_per_s"
min = 1188

[[goal]]
figure = "bench_latency_slack_cycles"
min = 0

# outline at 62% utilization: 24,784 um2 of macros and about 4,000 um2 of cells over the core, with the core's margin
[[goal]]
figure = "die_area_um2"
max = 49500
