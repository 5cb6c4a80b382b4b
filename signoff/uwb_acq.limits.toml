# UWB preamble acquisition engine: limits from the block's requirements
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # supply straps on M8 and M9

[power]
macro_mw.fakeram7_128x64 = 3.0     # coherent sample buffer macro
macro_mw.fakeram_256x128 = 6.0     # detector statistic macro

# Compute clock, functional mode: 1.125 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# Same clock in scan shift: 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Test ports, every mode: 30% of the clock period outside the block
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 30]
output_pct = [0, 30]

# Sample and configuration link from the receive sequencer (west)
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

# Report interface (east)
[[timing.port]]
name = ["report_ready"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["report_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

# Channel-estimate feedthrough, south to north
[[timing.port]]
name = ["feedthrough_in*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["feedthrough_out*"]
modes = ["func"]
output_ns = [0.0, 0.445]

# Functional ports during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# Drivers and loads at every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: each pass is 128 cycles plus its stalls, in every run
[[goal]]
figure = "bench_pass_cycles"
min = 128
max = 128

[[goal]]
figure = "bench_min_pass_cycles"
min = 128

[[goal]]
figure = "bench_max_pass_cycles"
max = 128

[[goal]]
figure = "bench_grid_cycles"
max = 1024

# Outline, fixed at RTL freeze: a 1.2:1 core at 52% utilization at the start of placement
# (core 218.376 x 181.980 um, die 220.968 x 184.140 um)
[[goal]]
figure = "die_area_um2"
min = 40689
max = 40690

[[goal]]
figure = "die_width_um"
min = 220.96
max = 220.98

[[goal]]
figure = "die_height_um"
min = 184.13
max = 184.15
