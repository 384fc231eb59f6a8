# Cianjur-PF limits

kind = "block"
kit = "asap7"

# twice the planned 49,000 cells
cells = 98000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# macro power for the static drop
[power]
macro_mw.fakeram7_128x64 = 1.2
macro_mw.fakeregfile_64x64 = 1.0

# core clock, 900 MHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

# register port clock, asynchronous
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# scan shift and capture, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# retire stream
[[timing.port]]
name = "ret*"
modes = ["func"]
input_ns = [0.0, 0.445]

# fill
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.555]

# miss allocation
[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.555]

# prefetch request and credit return
[[timing.port]]
name = "pf_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.500]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.500]

# every port in the test modes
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

# outline, 1.6:1 at 53% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 21120
