kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# PORTS
[[timing.port]]
name = "link_data*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "link_valid*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_t*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_cluster_rate_msps"
min = 480

[[goal]]
figure = "bench_latency_cycles"
max = 10

# OUTLINE
# Fixed at RTL freeze: 44% starting utilization at 5:1, die 4,598.88 x 929.88 um
# (4,276,406.5 um2). The bounds allow for rounding of the figure, and are
# narrower than one placement site column of the core.
[[goal]]
figure = "die_area_um2"
min = 4276150
max = 4276650
