# TOP LEVEL FLOW
TOP_CONFIG   = flow/pfb_top/config.mk
TOP_BUILD    = build/pfb_top
TOP_RESULTS  = $(TOP_BUILD)/results/asap7/pfb_top/base
TOP_THREADS ?= 4
# Detailed routing is most of the run, so it gets more threads. Both counts are fixed, since
# a run repeats exactly only at the same count.
TOP_ROUTE_THREADS ?= 12

include flow/common/orfs.mk

TOP_ORFS = $(ORFS_MAKE) \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) \
  FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

LANE_ABSTRACT_LEF = build/pfb_lane/abstract/pfb_lane.lef
TOP_LANE_PLAN     = $(TOP_BUILD)/lane_plan/pfb_lane.lef

.PHONY: top-lane-plan top-synth top-floorplan top-place top-grt top-final top-abstract top-early

# PLANNED LANE ABSTRACT
# Only while the lane has no abstract of its own: the lane's ports from its
# RTL, on the planned outline.
ifeq ($(wildcard $(LANE_ABSTRACT_LEF)),)
top-lane-plan: $(TOP_LANE_PLAN)
else
top-lane-plan:
endif

# The kit cells that the wrappers instantiate are read as black boxes.
TOP_KIT_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
  asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz)

$(TOP_LANE_PLAN): flow/pfb_top/lane_plan.py $(wildcard rtl/lane/*.sv) $(wildcard rtl/common/*.sv)
	mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(TOP_KIT_CELLS),read_liberty -lib $(lib);) \
	  read_slang --top pfb_lane $(filter %.sv,$^); write_json $(@D)/pfb_lane_ports.json"
	python3 flow/pfb_top/lane_plan.py --ports $(@D)/pfb_lane_ports.json \
	  --lef $@ --lib $(@D)/pfb_lane.lib

# SYNTHESIS
top-synth: top-lane-plan
	$(TOP_ORFS) synth

# FLOORPLAN
top-floorplan: top-synth
	$(TOP_ORFS) floorplan

# PLACEMENT
top-place: top-floorplan
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/pfb_top/place_report.tcl) \
	  RUN_LOG_NAME_STEM=3_place_report
	klayout -zz -rd def_file=$(TOP_BUILD)/3_place.def -rd png=$(TOP_BUILD)/place.png \
	  -rd block_lefs=$(abspath $(if $(wildcard $(LANE_ABSTRACT_LEF)),$(LANE_ABSTRACT_LEF),$(TOP_LANE_PLAN))) \
	  -rd width=800 -rd height=1600 -r flow/common/layout_picture.py

# CLOCK TREE, ROUTING AND GDS
# The trunk is balanced to the lane's insertion from its final views, so the top's tree
# waits for them. With two corners loaded the generated clk_half takes the slow corner's
# latency up to the divider at the fast corner too, so the tree stage repairs setup only.
# Hold is then repaired in sessions of one corner each, the fast one alternating with the
# slow one, which checks and repairs setup after each hold step. Global routing skips its
# own repair.
# Routing took 27.9 ps of setup from port paths and pushed 41 data pins over the 320 ps slew
# limit at SS (run T11), so the sessions repair with margins for it. A 20% slew margin did
# not hold on long bus wires to the lane pins (run T13: 108 pins, 417 ps on 230 um of M7),
# so the sessions also split every wire over 120 um, and on global routes the ingest's
# 84-load read select still came to 336 ps with it (run T14), so the margin is 30%.
TOP_REPAIR = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/repair_session.tcl) REPAIR_ODB=4_cts.odb \
  SETUP_SLACK_MARGIN=30 SLEW_MARGIN=30 REPAIR_WIRE_LIMIT=120

# top-grt stops at the repaired global routes, where a change is judged before detailed
# routing.
top-grt: top-place
	test -f $(LANE_ABSTRACT_LEF:.lef=_WC_insertion.tcl)
	$(TOP_ORFS) cts
	$(MAKE) --no-print-directory $(TOP_RESULTS)/4_repaired.stamp
	$(TOP_ORFS) $(abspath $(TOP_RESULTS))/5_1_grt.odb SKIP_INCREMENTAL_REPAIR=1
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_1_repaired.stamp

# The detailed router writes its violations after every pass (the flow's default is every
# fifth), so that scripts/drt_passes.py can say where the first passes spend their time;
# the other arguments are the ones that the flow gives this level (run T21's log).
TOP_DRT_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

# The flow does not know that the top's GDS takes in the lane's, so a newer lane GDS drops the
# merged one.
top-final: top-grt
	test $(TOP_RESULTS)/6_1_merged.gds -nt $(LANE_RESULTS)/6_final.gds || rm -f $(TOP_RESULTS)/6_1_merged.gds
	$(TOP_ORFS) finish SKIP_INCREMENTAL_REPAIR=1 NUM_CORES=$(TOP_ROUTE_THREADS) DETAILED_ROUTE_ARGS="$(TOP_DRT_ARGS)"
	$(MAKE) --no-print-directory $(TOP_RESULTS)/6_eco.stamp
	$(TOP_ORFS) finish SKIP_INCREMENTAL_REPAIR=1 NUM_CORES=$(TOP_ROUTE_THREADS)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/pfb_top/place_report.tcl) \
	  RUN_LOG_NAME_STEM=6_final_report REPORT_ODB=6_final.odb
	klayout -zz -rd def_file=$(TOP_BUILD)/6_final.def -rd png=$(TOP_BUILD)/final.png \
	  -rd block_lefs=$(abspath $(LANE_ABSTRACT_LEF)) -rd width=400 -rd height=1400 \
	  -rd outlines=1 -rd overlay=$(TOP_BUILD)/6_final_trunk.txt -r flow/common/layout_picture.py

# The sessions rewrite 4_cts.odb, and the stamp keeps a second call from repeating them.
# The first session, at the slow corner, also sets the offset between the two trunks, which
# a session with both corners cannot judge. In shift mode scan_clk drives every tree, so the
# ingest's paths from clk_adc flops to clk_core flops get a hold check there that the
# functional constraints do not make (run T9: -77 ps at SS), and sessions of the shift
# constraints repair them. The adc mux takes the scan clock from the clk_core trunk, and the
# second session, at the slow corner with the shift constraints, pads its input to the
# clk_core flops' arrival (scan_entry.tcl), since with scan_clk on a wire of its own to the
# adc mux the paths between the trees missed hold by up to 38.5 ps at FF (run T13).
$(TOP_RESULTS)/4_repaired.stamp: $(TOP_RESULTS)/4_cts.odb
	$(TOP_REPAIR) RUN_LOG_NAME_STEM=4_2_repair_WC_0 CORNERS=WC REPAIR_KIND=both \
	  SESSION_BALANCE_TCL=$(abspath flow/pfb_top/trunk_offset.tcl)
	$(TOP_REPAIR) RUN_LOG_NAME_STEM=4_2_scan_entry_WC CORNERS=WC REPAIR_KIND=hold \
	  FLOW_SDC=$(abspath constraints/pfb_top_shift.sdc) SESSION_BALANCE_TCL=$(abspath flow/pfb_top/scan_entry.tcl)
	for round in 1 2; do \
	  $(TOP_REPAIR) RUN_LOG_NAME_STEM=4_3_hold_BC_$$round CORNERS=BC REPAIR_KIND=hold || exit 1; \
	  $(TOP_REPAIR) RUN_LOG_NAME_STEM=4_3_hold_BC_shift_$$round CORNERS=BC REPAIR_KIND=hold \
	    FLOW_SDC=$(abspath constraints/pfb_top_shift.sdc) || exit 1; \
	  $(TOP_REPAIR) RUN_LOG_NAME_STEM=4_4_hold_WC_shift_$$round CORNERS=WC REPAIR_KIND=hold \
	    FLOW_SDC=$(abspath constraints/pfb_top_shift.sdc) || exit 1; \
	  $(TOP_REPAIR) RUN_LOG_NAME_STEM=4_5_repair_WC_$$round CORNERS=WC REPAIR_KIND=both || exit 1; \
	done
	touch $@

# The global routes then move hold, setup and slew from the placement's estimate where a
# wire runs far: the configuration ports into the north arm, the east strip, 433 wires over
# 120 um (run T14). Sessions on the global routes' parasitics repair slew, setup and hold at
# SS first, then hold at FF in each mode, with the global router updating the routes of what
# they change. They hold 5 ps of margin, not the 15 ps of the sessions before routing: with
# 15 ps the fast-corner session put 353 hold buffers in, some on the configuration ports'
# shared inputs, and setup at SS fell from -22.9 to -52.9 ps (run T14's fourth try). The
# stamp keeps a second call from repeating them.
TOP_GRT_REPAIR = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/repair_session.tcl) REPAIR_ODB=5_1_grt.odb \
  REPAIR_PARASITICS=global_routing SETUP_SLACK_MARGIN=30 HOLD_SLACK_MARGIN=5 SLEW_MARGIN=30 \
  REPAIR_WIRE_LIMIT=120

# The first of them also removes the hold buffers that the sessions before routing put on
# input ports' wires, ahead of their first fanout, which delay every path from the port (run
# T16: two on cfg_out_ready, 33 ps at SS, with 21 ps of hold slack left at FF, and setup from
# it -16.7 ps at SS); the fast-corner sessions then put back what hold needs.
# No slow-corner session follows the fast-corner ones here, so the first writes the nets with
# under 160 ps of setup slack at SS, and the fast-corner sessions hold those nets while they
# repair (flow/common/repair.tcl): 160 ps is the hold cell's 126 ps at SS on run T20, where
# two of them on such nets cost 119.5 and 23.5 ps of setup, and the 30 ps setup margin.
TOP_SETUP_CRITICAL = $(abspath $(TOP_RESULTS))/5_1_setup_critical.txt
# A miss left on held nets is repaired at its register pin with a plain buffer where that pin
# has 80 ps of setup slack at SS (flow/common/repair.tcl): a BUFx2's 30 ps there, the 30 ps
# margin and 20 ps for the buffer's wire.
TOP_SETUP_ENDPOINT = SETUP_ENDPOINT_PS=80
$(TOP_RESULTS)/5_1_repaired.stamp: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_GRT_REPAIR) RUN_LOG_NAME_STEM=5_1_repair_WC CORNERS=WC REPAIR_KIND=both STRIP_PORT_HOLD=1 \
	  SETUP_CRITICAL_OUT=$(TOP_SETUP_CRITICAL) SETUP_CRITICAL_PS=160
	$(TOP_GRT_REPAIR) RUN_LOG_NAME_STEM=5_1_hold_BC CORNERS=BC REPAIR_KIND=hold \
	  SETUP_CRITICAL_IN=$(TOP_SETUP_CRITICAL) $(TOP_SETUP_ENDPOINT)
	$(TOP_GRT_REPAIR) RUN_LOG_NAME_STEM=5_1_hold_BC_shift CORNERS=BC REPAIR_KIND=hold \
	  FLOW_SDC=$(abspath constraints/pfb_top_shift.sdc) SETUP_CRITICAL_IN=$(TOP_SETUP_CRITICAL) \
	  $(TOP_SETUP_ENDPOINT)
	touch $@

# ECO ON THE ROUTED DATABASE
# Hold misses that the extracted wires show are mended on the routed database
# (flow/common/eco.tcl). The last buffer of each trunk branch first takes the
# threshold-voltage flavour that brings the eight lane pins of its clock closest together at
# the worst of the three corners, from arrivals on the extraction, which see the detours of the
# trunk's routed wires that the balance before routing cannot (specification, "Lane pins on the
# routed database"). The flavours share one layout, so no wire moves. Then a register left on
# an upper level of a clock tree moves to a leaf buffer, then hold repair at FF in each mode on
# the final report's extraction, each followed by a setup check at SS in both modes against the setup before the ECO, then
# the new buffers' nets alone are routed again and the result replaces 6_1_fill.odb, from
# which the second `finish` writes the final database, extraction and GDS. Nothing is
# written where no hold miss is found. The stamp keeps a second call from repeating it; it
# is older than a new routing, which a new 5_route.odb brings.
# The margin is zero, so the stage mends misses only: on run T17 the extraction gave the
# sign-off command's worst hold at FF to the picosecond (+0.9 ps), and a margin of 3 ps
# asked for four buffers and a routing pass that sign-off did not need.
TOP_LANE_PIN_CORNERS = WC TC BC
TOP_ECO = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) ECO_LIST=6_eco_cells.txt \
  HOLD_SLACK_MARGIN=0
TOP_ECO_CHECK = for mode in func shift; do \
	  critical=; test $$1 = 2 || critical="SETUP_CRITICAL_OUT=$(abspath $(TOP_RESULTS))/6_eco_setup_critical_$$mode.txt SETUP_CRITICAL_PS=160"; \
	  $(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_check_$$1_WC_$$mode ECO_STEP=check CORNERS=WC ECO_IN=$$2 \
	    FLOW_SDC=$(abspath constraints/pfb_top_$$mode.sdc) $$critical || exit 1; \
	done
# The hold steps hold the nets that the last checks found setup-critical at SS, as the
# sessions on the global routes do. No hold step follows the third checks, which write no list.
TOP_ECO_CRITICAL = SETUP_CRITICAL_IN="$(foreach mode,func shift,$(abspath $(TOP_RESULTS))/6_eco_setup_critical_$(mode).txt)" \
  $(TOP_SETUP_ENDPOINT)

$(TOP_RESULTS)/6_eco.stamp: $(TOP_RESULTS)/5_route.odb flow/common/eco.tcl
	rm -f $(TOP_RESULTS)/6_eco_cells.txt $(TOP_RESULTS)/6_eco_setup_*.txt $(TOP_RESULTS)/6_eco.odb
	set -- 0 6_1_fill.odb; $(TOP_ECO_CHECK)
	for corner in $(TOP_LANE_PIN_CORNERS); do \
	  $(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_lane_pin_arrivals_$$corner ECO_STEP=lane_pin_arrivals CORNERS=$$corner \
	    ECO_IN=6_1_fill.odb FLOW_SDC=$(abspath constraints/pfb_top_func.sdc) || exit 1; \
	done
	$(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_lane_pins ECO_STEP=lane_pins CORNERS=WC LANE_PIN_CORNERS="$(TOP_LANE_PIN_CORNERS)" \
	  ECO_IN=6_1_fill.odb ECO_OUT=6_eco.odb FLOW_SDC=$(abspath constraints/pfb_top_func.sdc)
	$(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_clock_sinks ECO_STEP=clock_sinks CORNERS=WC \
	  ECO_IN=6_eco.odb ECO_OUT=6_eco.odb FLOW_SDC=$(abspath constraints/pfb_top_func.sdc)
	$(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_hold_BC_func ECO_STEP=hold CORNERS=BC $(TOP_ECO_CRITICAL) \
	  ECO_IN=6_eco.odb ECO_OUT=6_eco.odb FLOW_SDC=$(abspath constraints/pfb_top_func.sdc)
	set -- 1 6_eco.odb; $(TOP_ECO_CHECK)
	$(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_hold_BC_shift ECO_STEP=hold CORNERS=BC $(TOP_ECO_CRITICAL) \
	  ECO_IN=6_eco.odb ECO_OUT=6_eco.odb FLOW_SDC=$(abspath constraints/pfb_top_shift.sdc)
	set -- 2 6_eco.odb; $(TOP_ECO_CHECK)
	$(TOP_ECO) RUN_LOG_NAME_STEM=6_eco_route ECO_STEP=route CORNERS=WC ECO_IN=6_eco.odb \
	  ECO_OUT=6_1_fill.odb FLOW_SDC=$(abspath constraints/pfb_top_func.sdc) NUM_CORES=$(TOP_ROUTE_THREADS)
	touch $@

# JUDGE
# make top-judge JUDGE_ODB=5_1_grt.odb runs six judge sessions (SS, TT and FF in each mode)
# on a stage's database, two at a time, and gathers their JUDGE lines in
# build/pfb_top/judge/STAGE/summary.txt. JUDGE_PARASITICS=placement serves before global
# routing.
JUDGE_ODB        ?= 5_1_grt.odb
JUDGE_PARASITICS ?= global_routing
JUDGE_DIR         = $(TOP_BUILD)/judge/$(basename $(JUDGE_ODB))
judge_sessions    = $(foreach corner,WC TC BC,$(foreach mode,func shift,judge-session/$(corner)/$(mode)))

.PHONY: top-judge
top-judge:
	mkdir -p $(JUDGE_DIR)
	$(MAKE) --no-print-directory -k -j2 $(judge_sessions)
	cat $(JUDGE_DIR)/*.log | grep '^JUDGE' > $(JUDGE_DIR)/summary.txt
	cat $(JUDGE_DIR)/summary.txt

judge-session/%:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/judge.tcl) RUN_LOG_NAME_STEM=judge_$(subst /,_,$*) \
	  CORNERS=$(word 1,$(subst /, ,$*)) FLOW_SDC=$(abspath constraints/pfb_top_$(word 2,$(subst /, ,$*)).sdc) \
	  JUDGE_ODB=$(JUDGE_ODB) JUDGE_PARASITICS=$(JUDGE_PARASITICS) NUM_CORES=1 \
	  > $(JUDGE_DIR)/$(subst /,_,$*).log 2>&1

# Hand-off views of the routed top, from the functional SDC, one corner a session.
top-abstract: top-final
	for corner in WC TC BC; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_ODB=6_final.odb ABSTRACT_DIR=$(abspath $(TOP_BUILD))/abstract \
	    VIEW_SDC=$(abspath constraints/pfb_top_func.sdc) || exit 1; \
	done

# EARLY SIGN-OFF
# The top is not placed in CI, so its constraints are judged on the
# synthesized netlist.
top-early: top-synth
	signoff run signoff/pfb_top.toml --early $(TOP_RESULTS)/1_2_yosys.v
