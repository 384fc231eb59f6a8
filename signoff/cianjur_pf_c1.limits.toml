# Cianjur-PF C1 limits, power recovery of the 1.0 GHz grade

kind = "block"
kit = "asap7"

# twice C1's estimate of 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# macro power for the static drop, scaled from 900 MHz to 1.0 GHz
[power]
macro_mw.fakeram7_128x64 = 1.34
macro_mw.fakeregfile_64x64 = 1.12

# core clock, 1.0 GHz at SS, in function and at-speed capture
[[timing.clock]]
name = "clk"
modes = ["func", "at_speed"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

# register port clock, asynchronous
[[timing.clock]]
name = "reg_clk"
modes = ["func", "at_speed"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# scan shift and capture, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# retire stream, 40% of the period
[[timing.port]]
name = "ret*"
modes = ["func", "at_speed"]
input_ns = [0.0, 0.400]

# fill, 50% of the period
[[timing.port]]
name = "fill_*"
modes = ["func", "at_speed"]
input_ns = [0.0, 0.500]

# miss allocation, 50% of the period
[[timing.port]]
name = "miss_*"
modes = ["func", "at_speed"]
input_ns = [0.0, 0.500]

# prefetch request 45% and credit return 50% of the period
[[timing.port]]
name = "pf_*"
modes = ["func", "at_speed"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func", "at_speed"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan and test ports in function and at-speed capture
[[timing.port]]
name = "*"
modes = ["func", "at_speed"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

# every port in scan shift and capture
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# neighbouring partitions
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained request rate, requests per 100 cycles
[[goal]]
figure = "bench_issue_rate_pct"
min = 99.0

# beat at the fill port to its request at the prefetch port
[[goal]]
figure = "bench_fill_to_request_cycles"
max = 9

# the base's outline
[[goal]]
figure = "die_area_um2"
max = 21120

# power at the workload, 3% below C0's 48.66 mW
[[goal]]
figure = "power_mw"
max = 47.2
