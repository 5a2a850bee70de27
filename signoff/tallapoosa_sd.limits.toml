# Tallapoosa-SD sign-off limits, from the requirements

kind = "block"
kit = "asap7"

# ceiling at twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for power and IR analysis, active every cycle
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0

# 1.4 GHz in the functional and BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# QR stream from the adjacent unit
[[timing.port]]
name = "qr_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# prior port from the decoder across the SoC
[[timing.port]]
name = "pri_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# LLR port to the decoder across the SoC
[[timing.port]]
name = "llr_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# one vector per eight cycles over a three-pass window
[[goal]]
figure = "bench_cycles_per_vector"
max = 8.0

# March tests of all macros
[[goal]]
figure = "bench_bist_cycles"
max = 20000

# outline fixed at RTL freeze 2: die 316.17 x 212.22 um, 66% utilization at 3:2
[[goal]]
figure = "die_area_um2"
min = 67096.6
max = 67098.6
