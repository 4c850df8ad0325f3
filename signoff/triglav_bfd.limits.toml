# Triglav-BFD: the specification's limits, common to both power variants

kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed instances

[routing]
top_layer = "M7"                     # M8 and M9 carry power only

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 1.0416                   # 960 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 4.0                      # 250 MHz, asynchronous
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 5.0                      # 200 MHz from the test controller
uncertainty_ns = [0.008, 0.150]

# Ports by interface, functional and BIST modes
[[timing.port]]
name = ["rpt_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["mtx_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["reg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Ports in the scan modes: scan pins and every other port against the shift clocks
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput of the sustained workload, 4x4 MU at grouping 4, with LANES = 2
[[goal]]
figure = "bench_cycles_per_group"
max = 18.0

# Outline at RTL freeze: 53% utilization at the floorplan gives a 3:2 core of
# 328.64 x 218.97 um inside a die of 332.964 x 223.290 um
[[goal]]
figure = "die_area_um2"
max = 74400.0
