kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "up_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_data*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_valid"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_windows_per_ms"
min = 1200

[[goal]]
figure = "die_area_um2"
max = 9851383
