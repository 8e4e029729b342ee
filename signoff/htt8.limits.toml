kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "sync"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "cand*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_throughput_mhits"
min = 20.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 20

[[goal]]
figure = "die_area_um2"
max = 4791000
