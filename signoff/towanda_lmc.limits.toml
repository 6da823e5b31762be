kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tap_tck"
modes = ["func", "mbist", "scan_shift", "scan_capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = "q_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ac_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "tap_*"
modes = ["func", "mbist", "scan_shift", "scan_capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# the tester's budget on every other port in the scan modes
[[timing.port]]
name = "*"
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func", "mbist", "scan_shift", "scan_capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# POWER
# 3% at 1.25 times the dense workload's power, judged at 1.0 times since static drop scales with current
[limits]
ir_drop_pct = 2.4

# every SRAM at one access per cycle
[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram_256x64 = 3.5 }

# ROUTING
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# GOALS
[[goal]]
figure = "bench_positions_per_cycle"
min = 3.2

[[goal]]
figure = "bench_latency_cycles"
max = 8

# the outline fixed at RTL freeze by 50% utilization: die 501.2 x 103.7 um
[[goal]]
figure = "die_area_um2"
max = 51962
