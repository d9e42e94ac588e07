kind = "block"
kit = "asap7"
cells = 38000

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
name = "clk_adc"
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.040, 0.400]
against = "pin"

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "eq*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [-0.060, 0.900]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_256x32 = 0.8

[[goal]]
figure = "bench_samples_per_valid_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 174200
