kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = ["hdr*"]
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["pbw_in_*"]
modes = ["func"]
input_ns = [0.0, 5.7]

[[timing.port]]
name = ["pbw_out_*"]
modes = ["func"]
output_ns = [0.0, 5.7]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_keys_per_kcycle"
min = 500

[[goal]]
figure = "bench_max_lookup_latency"
max = 28

[[goal]]
figure = "bench_min_bus_latency"
min = 6

[[goal]]
figure = "bench_max_bus_latency"
max = 6

# Outline of the second partition arrangement, at 50% partition utilization: 6301.84 x 2170 um.
[[goal]]
figure = "die_area_um2"
max = 13680000
