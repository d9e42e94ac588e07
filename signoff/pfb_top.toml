include = ["signoff/pfb_top.limits.toml", "flow/pfb_top/port_budgets.toml"]
design = "design.json"
# clk_half is clk_core divided by two at the top, so the two keep a fixed phase.
related_clocks = [["clk_core", "clk_half"]]
# The top holds eight lanes and nine SRAMs, so each tool gets three times its time-out.
patience = 3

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock or returns from a lane"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.overflow_toggle", "u_ingest.read_gray", "u_ingest.read_idle", "u_ingest.write_bin[3]", "u_ingest.write_gray", "u_ingest.write_hold", "u_reset_ctrl.g_core_copy[8].u_stage.q"]
reason = "FIFO Gray pointers (synthesis keeps the top bit of the write pointer once, as write_bin[3]), the read idle and write hold flags, the overflow toggle and the core reset copy of the north arm, each into a two-flop pfb_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_ctrl.u_core_pin_sync.sync_q"]
reason = "the core reset pin enters only its two-flop synchronizer, for assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_reset_ctrl.u_adc_pin_sync.sync_q"]
reason = "the ADC reset pin enters only its two-flop synchronizer, for assertion and release"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.store"]
to = ["u_ingest.out_data", "u_ingest.out_valid"]
reason = "FIFO words, read on clk_core two cycles after the synchronized write pointer shows them"
