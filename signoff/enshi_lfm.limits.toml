kind = "block"
kit = "ihp-sg13g2"
cells = 31000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "bist"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "s_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "s_axil_*"
modes = ["func", "bist"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "axi_rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 8.68]

[[timing.port]]
name = "core_rst_n"
modes = ["func", "bist"]
input_ns = [0.0, 4.34]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 8.7]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_pixel_rate_permille"
min = 1000

[[goal]]
figure = "bench_max_latency_clocks"
max = 4840

[[goal]]
figure = "latency_spread_clocks"
value = "bench_max_latency_clocks - bench_min_latency_clocks"
max = 0

# Outline fixed at RTL freeze: a 2544.4 x 1696.3 um core at 56 % utilization and 1.5:1, with the
# flow's 11.52 um and 11.34 um margins, about 2567.4 x 1719.0 um of die. The window allows for
# rounding the core to whole sites and rows.
[[goal]]
figure = "die_area_um2"
min = 4395000
max = 4431000
