kind = "block"
kit = "asap7"
cells = 144000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = "rclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "sclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[goal]]
figure = "die_area_um2"
max = 24400
