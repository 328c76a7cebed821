# Campobasso-DPD three-channel derivative (HIDDEN = 3) sign-off limits, from the block
# implementation specification, which accepts 3 to 6 hidden channels
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells, twice the estimate of about 48,600 (81,000 less the
# about 40% that three hidden channels remove), because synthesis settings alone move
# the count by half
cells = 97200

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis
[power.macro_mw]
fakeram7_64x256 = 4.0
fakeram_256x64 = 1.5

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
