kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# west edge
[[timing.port]]
name = ["cell_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["credit_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.415]

# east edge
[[timing.port]]
name = ["slot_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.335]

[[timing.port]]
name = ["resp_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.335]

# north edge: AHB-Lite on the fabric clock
[[timing.port]]
name = ["h*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# north edge: scan, timed in shift only
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port: neighbour's driver and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput and slot latency, from the workload's FIGURE lines
[[goal]]
figure = "bench_enqueue_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_dequeue_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_slot_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_slot_latency_spread_cycles"
max = 0

# outline, frozen with the RTL: 343.44 x 171.72 um at 63% starting utilization
[[goal]]
figure = "die_area_um2"
min = 58975.0
max = 58976.0

[[goal]]
figure = "die_width_um"
min = 343.43
max = 343.45

[[goal]]
figure = "die_height_um"
min = 171.71
max = 171.73
