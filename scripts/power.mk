# POWER BREAKDOWN
# Each level's routed database by group at TT, on the activity of the sign-off power check in
# build/signoff/LEVEL, which a sign-off run leaves. The bench's workload run holds set-up and
# drain cycles around its traffic, so a second power check of the same level on the window of
# valid input cycles gives the full-traffic figure beside the sign-off figure.
POWER_CORNER = TT
POWER_BUILD  = build/power
POWER_RUNS   = build/signoff
POWER_SIGNOFF_THREADS = 2

.PHONY: power-breakdown-lane power-breakdown-top power-breakdown-bad
.PRECIOUS: $(POWER_BUILD)/%/window.txt $(POWER_BUILD)/%/traffic.toml $(POWER_BUILD)/%/traffic/report.json

# TRAFFIC WINDOW
# The workload run is simulated on RTL to find its first and last valid input cycle, taken
# out of reset. The window runs from half a cycle before the first to half a cycle after the
# last, on the clock that carries the valid.
# Per level: bench top, clock, valid, reset, design file, and half the clock's period in ns
power_window_pfb_lane = pfb_lane_tb clk_core br_in_valid rst_n designs/pfb_lane.json 0.5
power_window_pfb_top  = pfb_top_tb clk_adc adc_valid rst_adc_n design.json 0.5714
power_files = $(shell python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
  print(' '.join(design['files'] + design['bench']['files']))" $(word 5,$(power_window_$(1)))) \
  $(if $(filter pfb_top,$(1)),$(wildcard macros/*.sv) $(POWER_CELL_MODELS))

# The top's clock and reset wrappers hold kit cells, which the kit's models give.
POWER_CELL_MODELS = $(addprefix -v ,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))

$(POWER_BUILD)/pfb_lane/window.txt: designs/pfb_lane.json tb/pfb_lane_tb.sv
$(POWER_BUILD)/pfb_top/window.txt: design.json tb/pfb_top_tb.sv

$(POWER_BUILD)/%/window.txt: scripts/power_window.sv
	rm -rf $(POWER_BUILD)/$*/window
	mkdir -p $(POWER_BUILD)/$*/window
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -Itb \
	  --Mdir $(POWER_BUILD)/$*/window --top-module power_window -o window \
	  -DPOWER_BENCH=$(word 1,$(power_window_$*)) -DPOWER_CLOCK=$(word 2,$(power_window_$*)) \
	  -DPOWER_VALID=$(word 3,$(power_window_$*)) -DPOWER_RESET=$(word 4,$(power_window_$*)) \
	  $(call power_files,$*) scripts/power_window.sv > $(POWER_BUILD)/$*/window/build.log
	$(POWER_BUILD)/$*/window/window +verilator+seed+1 +test=workload +period_ns=1 > $(POWER_BUILD)/$*/window/run.log
	grep -q '^BENCH PASS' $(POWER_BUILD)/$*/window/run.log
	awk -v half=$(word 6,$(power_window_$*)) '/^POWER WINDOW/ && $$3 > 0 { printf "%.3f %.3f\n", $$3 - half, $$4 + half }' \
	  $(POWER_BUILD)/$*/window/run.log > $@.new
	test -s $@.new
	mv $@.new $@

# The top's lanes take their own traffic figure, as the sign-off takes their own run's.
power_lane_mw = $(shell python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
  $(POWER_BUILD)/pfb_lane/traffic/report.json)

$(POWER_BUILD)/%/traffic.toml: $(POWER_BUILD)/%/window.txt
	read from to < $<; \
	printf 'include = ["signoff/%s.toml"]\nname = "%s"\n\n[power]\nfrom_ns = %s\nto_ns = %s\n' $* $* $$from $$to > $@
	$(if $(filter pfb_top,$*),printf 'macro_mw.pfb_lane = %s\n' $(power_lane_mw) >> $@)
	signoff validate $@

$(POWER_BUILD)/pfb_top/traffic.toml: $(POWER_BUILD)/pfb_lane/traffic/report.json
$(POWER_BUILD)/pfb_lane/traffic/report.json: $(LANE_RESULTS)/6_final.odb
$(POWER_BUILD)/pfb_top/traffic/report.json: $(TOP_RESULTS)/6_final.odb

$(POWER_BUILD)/%/traffic/report.json: $(POWER_BUILD)/%/traffic.toml
	signoff run $< --only power -j $(POWER_SIGNOFF_THREADS) --out $(POWER_BUILD)/$*/traffic
	test -f $@

# BREAKDOWN
# $(call power_breakdown,LEVEL,RUN,TRAFFIC_RUN,REPORT)
power_breakdown = $(REPORT_PYTHON) scripts/power_breakdown.py --level $(1) --corner $(POWER_CORNER) \
  --database $(call report_db,$(1)) --sdc constraints/$(1)_func.sdc \
  --liberty "$(call report_libs,flow/$(1)/config.mk,$(POWER_CORNER))" --spef $(call report_spef,$(1)) \
  --config signoff/$(1).toml --signoff-run $(2) --traffic-run $(3) --record runs/signoff.csv \
  $(if $(filter pfb_top,$(1)),--lane-run $(POWER_RUNS)/pfb_lane --lane-traffic-run $(POWER_BUILD)/pfb_lane/traffic) \
  --report $(4)

power-breakdown-lane: $(POWER_BUILD)/pfb_lane/traffic/report.json
	$(call power_breakdown,pfb_lane,$(POWER_RUNS)/pfb_lane,$(POWER_BUILD)/pfb_lane/traffic,$(REPORTS)/pfb_lane/power_breakdown.txt)

power-breakdown-top: $(POWER_BUILD)/pfb_top/traffic/report.json
	$(call power_breakdown,pfb_top,$(POWER_RUNS)/pfb_top,$(POWER_BUILD)/pfb_top/traffic,$(REPORTS)/pfb_top/power_breakdown.txt)

# A sign-off folder without its activity file must stop the lane's breakdown before any figure.
power-breakdown-bad: $(POWER_BUILD)/pfb_lane/traffic/report.json
	rm -rf $(REPORTS)/bad/power_run
	mkdir -p $(REPORTS)/bad/power_run
	cp $(POWER_RUNS)/pfb_lane/report.json $(REPORTS)/bad/power_run/
	rm -f $(REPORTS)/bad/power_breakdown.txt
	! $(call power_breakdown,pfb_lane,$(REPORTS)/bad/power_run,$(POWER_BUILD)/pfb_lane/traffic,$(REPORTS)/bad/power_breakdown.txt) \
	  2> $(REPORTS)/bad/power_breakdown.err
	grep -q '^ERROR missing file .*/activity/activity.tcl' $(REPORTS)/bad/power_breakdown.err
	test ! -f $(REPORTS)/bad/power_breakdown.txt
