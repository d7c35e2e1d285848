kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[power]
workload = "test=virus"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "tck"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "cam*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_max_drain_cycles"
max = 1700

[[goal]]
figure = "bench_max_kilosample_cycles"
max = 2000

[[goal]]
figure = "die_area_um2"
max = 8018600
