kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.1

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[power]
workload = "test=full_load"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "aclk"
modes = ["func", "mbist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "evt_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "adc_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "corr_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_sample_cycles"
max = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 20

[[goal]]
figure = "die_area_um2"
max = 10438500
