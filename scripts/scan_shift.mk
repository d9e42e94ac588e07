# SCAN SHIFT SIMULATION
# Every chain of a level is shifted through its netlist with a random stream. The netlist is
# the flow's own for the stage, or one written from the stage's database where the flow
# wrote none.
SCAN_BUILD  := build/scan_shift
SCAN_STAGE  ?= 6_final
scan_netlist = $(firstword $(wildcard $(1)/$(SCAN_STAGE).v) $(SCAN_BUILD)/$(2)/$(2)_$(SCAN_STAGE).v)

SCAN_LANE_NETLIST = $(call scan_netlist,$(LANE_RESULTS),pfb_lane)
SCAN_LANE_CHAINS  = $(LANE_BUILD)/reports/scan_chains.txt
SCAN_TOP_NETLIST  = $(call scan_netlist,$(TOP_RESULTS),pfb_top)
SCAN_TOP_CHAINS   = $(subst /results/,/reports/,$(TOP_RESULTS))/scan_chains.txt

.PHONY: scan-shift-lane scan-shift-lane-bad scan-shift-top

$(SCAN_BUILD)/pfb_lane/pfb_lane_$(SCAN_STAGE).v: $(LANE_RESULTS)/$(SCAN_STAGE).odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	openroad -exit -no_splash $(@D)/write_netlist.tcl

$(SCAN_BUILD)/pfb_top/pfb_top_$(SCAN_STAGE).v: $(TOP_RESULTS)/$(SCAN_STAGE).odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	openroad -exit -no_splash $(@D)/write_netlist.tcl

# In shift mode the lane gets the shift clock on both of its clock pins.
SCAN_LANE_ARGS = --top pfb_lane --clock clk_core --clock clk_half --chains $(SCAN_LANE_CHAINS)

scan-shift-lane: $(SCAN_LANE_NETLIST)
	python3 scripts/scan_shift.py --out $(SCAN_BUILD)/lane --netlist $< $(SCAN_LANE_ARGS)

# The first SI pin of the netlist is tied low, which cuts one chain. Only exit code 1, a
# chain that fails, counts as the expected failure.
scan-shift-lane-bad: $(SCAN_LANE_NETLIST)
	mkdir -p $(SCAN_BUILD)/lane-bad
	sed '0,/\.SI([^)]*)/s//.SI(1\x27b0)/' $< > $(SCAN_BUILD)/lane-bad/pfb_lane.v
	test $$(diff $< $(SCAN_BUILD)/lane-bad/pfb_lane.v | grep -c '^>') -eq 1
	python3 scripts/scan_shift.py --out $(SCAN_BUILD)/lane-bad --netlist $(SCAN_BUILD)/lane-bad/pfb_lane.v \
	  $(SCAN_LANE_ARGS); test $$? -eq 1

# Top chain k runs through chain k mod 2 of lane k / 2 and then through the top's own
# segment, which starts on the lockup latch behind the lane. The scan clock reaches every
# tree through the clock muxes once scan_mode is 1.
SCAN_TOP_LANES = u_lane0:0=0,1=1 u_lane1:0=2,1=3 u_lane2:0=4,1=5 u_lane3:0=6,1=7 \
  u_lane4:0=8,1=9 u_lane5:0=10,1=11 u_lane6:0=12,1=13 u_lane7:0=14,1=15

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
	python3 scripts/scan_shift.py --out $(SCAN_BUILD)/top --top pfb_top \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_LANE_NETLIST) \
	  --model macros/fakeregfile_128x64.sv --model macros/fakeram7_256x32.sv \
	  --clock scan_clk --set scan_mode=1 \
	  $(foreach lane,$(SCAN_TOP_LANES),--chains $(SCAN_LANE_CHAINS):$(lane)) --chains $(SCAN_TOP_CHAINS)
