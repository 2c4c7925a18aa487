kind = "block"
kit = "asap7"
cells = 30200

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk2"
modes = ["func"]
period_ns = 1.3332
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "pclk4"
modes = ["func"]
period_ns = 2.6664
uncertainty_ns = [0.008, 0.080]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "sclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "probe_*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "stall"
modes = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "egress_phase"
modes = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 1.070]
output_ns = [0.0, 1.070]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_stall_cycles"
max = 0

[[goal]]
figure = "bench_egress_words_per_pclk4"
min = 0.95

[[goal]]
figure = "bench_stall_latency_pclk"
max = 4

[[goal]]
figure = "die_area_um2"
max = 124600
