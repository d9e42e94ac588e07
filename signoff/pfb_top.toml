include = ["signoff/pfb_top.limits.toml", "flow/pfb_top/port_budgets.toml"]
design = "design.json"
# clk_half is clk_core divided by two at the top, so the two keep a fixed phase.
related_clocks = [["clk_core", "clk_half"]]

[files]
synth = "build/pfb_top/results/asap7/pfb_top/base/1_2_yosys.v"
odb = "build/pfb_top/results/asap7/pfb_top/base/6_final.odb"
gds = "build/pfb_top/results/asap7/pfb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfb_top_shift.sdc"]

[[macro]]
name = "pfb_lane"
lef = "build/pfb_lane/abstract/pfb_lane.lef"
gds = "build/pfb_lane/results/6_final.gds"
lib = { slow = "build/pfb_lane/abstract/pfb_lane_WC.lib", typical = "build/pfb_lane/abstract/pfb_lane_TC.lib", fast = "build/pfb_lane/abstract/pfb_lane_BC.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow's own scripts after synthesis"
