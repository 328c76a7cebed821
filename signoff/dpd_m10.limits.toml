# Campobasso-DPD ten-macro derivative sign-off limits, from the block implementation
# specification, with each capture record in two 256x256 macros instead of eight 256x64
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells, twice the estimate of about 48,000 (revision B's 46,527 with
# the capture's staging registers and lane select), because synthesis settings alone move
# the count by half
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis: the specification's 4 mW per 64x256 macro, and for a 256x256
# capture macro the 1.5 mW of each of the four 256x64 macros whose bits it holds at the same
# write rate per bit
[power.macro_mw]
fakeram7_64x256 = 4.0
fakeram7_256x256 = 6.0

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.356336
uncertainty_ns = [0.010, 0.041]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 2.712672
uncertainty_ns = [0.010, 0.081]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# Ports: boundary driver and load for every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sample input, clk_div4
[[timing.port]]
name = "tx_in_*"
modes = ["func"]
input_ns = [0.0, 1.085]

# PA feedback input, clk_div4
[[timing.port]]
name = "fb_in_*"
modes = ["func"]
input_ns = [0.0, 1.220]

# Predistorted output, clk_div4
[[timing.port]]
name = "tx_out_*"
modes = ["func"]
output_ns = [0.0, 1.356]

# AHB-Lite, hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

# Every port in scan shift, scan_clk
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Stream throughput and latency from the testbench's sustained workload
[[goal]]
figure = "bench_throughput_msps"
min = 368.6

[[goal]]
figure = "bench_max_latency_samples"
max = 11

[[goal]]
figure = "latency_spread_samples"
value = "bench_max_latency_samples - bench_min_latency_samples"
max = 0
