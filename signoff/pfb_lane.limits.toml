kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_samples_per_valid_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 10850
