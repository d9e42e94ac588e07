include = ["signoff/pfb_lane.limits.toml", "flow/pfb_lane/port_budgets.toml"]
design = "designs/pfb_lane.json"
# clk_half is clk_core divided by two at the top, so the two keep a fixed phase.
related_clocks = [["clk_core", "clk_half"]]

[files]
synth = "build/pfb_lane/results/1_2_yosys.v"
odb = "build/pfb_lane/results/6_final.odb"
gds = "build/pfb_lane/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfb_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfb_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow's own scripts after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock"
