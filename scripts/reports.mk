# PROJECT REPORTS
# The figures that the sign-off command does not judge, from each level's routed database.
# REPORT_STAGE=4_cts runs them on an earlier database, with parasitics estimated from the
# placement instead of the extracted SPEF.
REPORT_STAGE   ?= 6_final
REPORT_CORNERS  = SS TT FF
REPORT_TARGETS  = scripts/report_targets.toml
REPORTS         = build/reports
REPORT_PYTHON   = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -python -exit -no_splash

# Each level's database and parasitics can be pointed elsewhere on the command line.
LANE_REPORT_DB   = $(LANE_RESULTS)/$(REPORT_STAGE).odb
LANE_REPORT_SPEF = $(LANE_RESULTS)/6_final.spef
TOP_REPORT_DB    = $(TOP_RESULTS)/$(REPORT_STAGE).odb
TOP_REPORT_SPEF  = $(TOP_RESULTS)/6_final.spef

report_db         = $(if $(filter pfb_lane,$(1)),$(LANE_REPORT_DB),$(TOP_REPORT_DB))
report_spef       = $(if $(filter pfb_lane,$(1)),$(LANE_REPORT_SPEF),$(TOP_REPORT_SPEF))
report_parasitics = $(if $(filter 6_final,$(REPORT_STAGE)),--spef $(call report_spef,$(1)),--estimate flow/common/parasitics.tcl)

# $(call report_libs,CONFIG,CORNER) lists the Liberty files that a level's flow reads at one
# corner (SS, TT or FF), macros' views included.
orfs_corner = $(if $(filter SS,$(1)),WC,$(if $(filter TT,$(1)),TC,BC))
report_libs = $(filter-out %_LIB_FILES:,$(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(CURDIR)/$(REPORTS)/orfs print-$(call orfs_corner,$(2))_LIB_FILES))

# $(call level_inputs,LEVEL,CORNER) gives a level's database, functional SDC, Liberty and
# parasitics at one corner.
level_inputs = --level $(1) --corner $(2) --database $(call report_db,$(1)) --sdc constraints/$(1)_func.sdc \
  --liberty "$(call report_libs,flow/$(1)/config.mk,$(2))" $(call report_parasitics,$(1))

.PHONY: reports reports-lane reports-top cell-mix-lane cell-mix-top cell-mix-bad \
  clock-report-lane clock-report-top clock-report-bad hold-buffers-lane hold-buffers-top \
  hold-buffers-bad flat-timing-lane flat-timing flat-timing-bad

# The top's clock report reads the lane's, so the levels run in order.
reports:
	status=0; \
	$(MAKE) --no-print-directory reports-lane || status=1; \
	$(MAKE) --no-print-directory reports-top || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	exit $$status

reports-lane reports-top: reports-%:
	status=0; \
	$(MAKE) --no-print-directory cell-mix-$* || status=1; \
	$(MAKE) --no-print-directory clock-report-$* || status=1; \
	$(MAKE) --no-print-directory hold-buffers-$* || status=1; \
	exit $$status

# CELL MIX
# $(call cell_mix,LEVEL,TARGETS,REPORT)
cell_mix = $(REPORT_PYTHON) scripts/cell_mix.py $(1) $(call report_db,$(1)) $(2) $(3)

cell-mix-lane cell-mix-top: cell-mix-%:
	$(call cell_mix,pfb_$*,$(REPORT_TARGETS),$(REPORTS)/pfb_$*/cell_mix.txt)

# The bad runs must fail on the figure itself, not for want of an input, so each looks for
# its FAIL line as well.
# $(call bad_limit,KEY,VALUE,FILE) writes the targets with one limit changed to bad/FILE.
bad_limit = mkdir -p $(REPORTS)/bad && sed 's/^$(1) = .*/$(1) = $(2)/' $(REPORT_TARGETS) > $(REPORTS)/bad/$(3)

# An SLVT limit of 1% must fail on the lane.
cell-mix-bad:
	$(call bad_limit,slvt_pct,1.0,slvt_targets.toml)
	rm -f $(REPORTS)/bad/cell_mix.txt
	! $(call cell_mix,pfb_lane,$(REPORTS)/bad/slvt_targets.toml,$(REPORTS)/bad/cell_mix.txt)
	grep -q '^FAIL SLVT share' $(REPORTS)/bad/cell_mix.txt

# CLOCK TREES
# One session a corner. The top reads the lane's own insertion from the lane's report at
# the same corner.
# $(call clock_report,LEVEL,CORNER,TARGETS,REPORT)
clock_report = $(REPORT_PYTHON) scripts/clock_report.py $(call level_inputs,$(1),$(2)) \
  $(if $(filter pfb_top,$(1)),--lane-report $(REPORTS)/pfb_lane/clock_$(2).txt) --targets $(3) --report $(4)

clock-report-lane clock-report-top: clock-report-%:
	status=0; \
	$(foreach corner,$(REPORT_CORNERS),$(call clock_report,pfb_$*,$(corner),$(REPORT_TARGETS),$(REPORTS)/pfb_$*/clock_$(corner).txt) \
	  || status=1;) \
	exit $$status

# A lane skew budget of 1 ps must fail at SS.
clock-report-bad:
	$(call bad_limit,skew_ps,1.0,skew_targets.toml)
	rm -f $(REPORTS)/bad/clock_SS.txt
	! $(call clock_report,pfb_lane,SS,$(REPORTS)/bad/skew_targets.toml,$(REPORTS)/bad/clock_SS.txt)
	grep -q '^clk_core .* skew .* FAIL' $(REPORTS)/bad/clock_SS.txt

# HOLD BUFFERS
# The launch and capture clocks do not depend on the corner, so the fast one serves.
# $(call hold_buffers,LEVEL,TARGETS,REPORT)
hold_buffers = $(REPORT_PYTHON) scripts/hold_buffers.py $(call level_inputs,$(1),FF) --targets $(2) --report $(3)

hold-buffers-lane hold-buffers-top: hold-buffers-%:
	$(call hold_buffers,pfb_$*,$(REPORT_TARGETS),$(REPORTS)/pfb_$*/hold_buffers.txt)

# A hold-buffer limit of 0% must fail on the lane.
hold-buffers-bad:
	$(call bad_limit,hold_buffer_pct,0.0,hold_targets.toml)
	rm -f $(REPORTS)/bad/hold_buffers.txt
	! $(call hold_buffers,pfb_lane,$(REPORTS)/bad/hold_targets.toml,$(REPORTS)/bad/hold_buffers.txt)
	grep -q '^FAIL hold buffers' $(REPORTS)/bad/hold_buffers.txt

# FLAT TIMING
# Setup and hold at every corner, in both modes, one sta session for each corner and mode.
# The netlists and parasitics are the flow's final ones. The lane links as a module, so its
# own views are left out of the Liberty list.
FLAT_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF    ?= $(LANE_RESULTS)/6_final.spef
FLAT_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF     ?= $(TOP_RESULTS)/6_final.spef

# A top session holds about 5 GB, so two run side by side on two threads each.
FLAT_JOBS = 2
FLAT_STA  = sta -threads 2 -no_splash -exit scripts/flat_timing.tcl

flat_libs = $(foreach lib,$(call report_libs,flow/$(1)/config.mk,$(2)),$(if $(findstring pfb_lane,$(notdir $(lib))),,$(lib)))
flat_pfb_lane = FLAT_NETLISTS="$(FLAT_LANE_NETLIST)" FLAT_SPEF=$(FLAT_LANE_SPEF) FLAT_BLOCK= FLAT_BLOCK_SPEF=
# At the top, the paths into the lanes' data inputs from the commutator are reported on
# their own, every lane together.
flat_pfb_top  = FLAT_NETLISTS="$(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST)" FLAT_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BLOCK=pfb_lane FLAT_BLOCK_SPEF=$(FLAT_LANE_SPEF) FLAT_THROUGH="commutator_to_lanes u_lane*/br_in_*"

# $(call flat_timing,LEVEL,CORNER,MODE,CHECKS,SDC,REPORT)
flat_timing = FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_CHECKS="$(4)" FLAT_LIBERTY="$(call flat_libs,$(1),$(2))" \
  FLAT_TOP=$(1) $(flat_$(1)) FLAT_SDC=$(5) FLAT_REPORT=$(6) $(FLAT_STA)

# flat-session/LEVEL/CORNER/MODE
flat_sessions = $(foreach corner,$(REPORT_CORNERS),$(foreach mode,func shift,flat-session/$(1)/$(corner)/$(mode)))
flat-session/%: level = $(word 1,$(subst /, ,$*))
flat-session/%: corner = $(word 2,$(subst /, ,$*))
flat-session/%: mode = $(word 3,$(subst /, ,$*))

flat-session/%:
	$(call flat_timing,$(level),$(corner),$(mode),setup hold,constraints/$(level)_$(mode).sdc,$(REPORTS)/$(level)/flat_$(corner)_$(mode))

# $(call flat_level,LEVEL) runs the sessions and gathers their reports in flat_timing.txt.
flat_level = mkdir -p $(REPORTS)/$(1); \
  status=0; \
  $(MAKE) --no-print-directory -k -j$(FLAT_JOBS) --output-sync=target $(call flat_sessions,$(1)) || status=1; \
  cat $(foreach corner,$(REPORT_CORNERS),$(foreach mode,func shift,$(REPORTS)/$(1)/flat_$(corner)_$(mode).txt)) \
    > $(REPORTS)/$(1)/flat_timing.txt || status=1; \
  exit $$status

flat-timing-lane:
	+$(call flat_level,pfb_lane)

flat-timing:
	+$(call flat_level,pfb_top)

# $(call flat_bad,LEVEL,PERIOD,REPORT) times LEVEL at SS in func with a core clock of PERIOD ps,
# where the timing must fail.
flat_bad = mkdir -p $(REPORTS)/bad && rm -f $(REPORTS)/bad/$(3).txt && \
  sed 's/^create_clock -name clk_core -period 1000 /create_clock -name clk_core -period $(2) /' \
    constraints/$(1)_func.sdc > $(REPORTS)/bad/$(1)_func_fast.sdc && \
  grep -q 'clk_core -period $(2) ' $(REPORTS)/bad/$(1)_func_fast.sdc && \
  ! $(call flat_timing,$(1),SS,func,setup,$(REPORTS)/bad/$(1)_func_fast.sdc,$(REPORTS)/bad/$(3))

# The lane with a 100 ps core clock must fail setup at SS, and the top with a 500 ps one the
# paths into the lanes.
flat-timing-bad:
	$(call flat_bad,pfb_lane,100,flat_SS_func)
	grep -q '^FAIL flat setup SS func' $(REPORTS)/bad/flat_SS_func.txt
	$(MAKE) --no-print-directory flat-timing-through-bad

.PHONY: flat-timing-through-bad
flat-timing-through-bad:
	$(call flat_bad,pfb_top,500,flat_top_SS_func)
	grep -q '^FAIL flat setup SS func  through commutator_to_lanes' $(REPORTS)/bad/flat_top_SS_func.txt

# DETAILED ROUTING BY PASS
# The top's detailed router's time, violations and memory by pass, and where each pass's
# violations stand (scripts/drt_passes.py), from the routing log and the per-pass reports.
TOP_DRT_LOG = $(TOP_BUILD)/logs/asap7/pfb_top/base/5_2_route.log
TOP_DRT_RPT = $(TOP_BUILD)/reports/asap7/pfb_top/base/5_route_drc.rpt
.PHONY: drt-passes-top
drt-passes-top:
	mkdir -p $(REPORTS)/pfb_top
	python3 scripts/drt_passes.py --log $(TOP_DRT_LOG) --report $(TOP_DRT_RPT) --def $(TOP_BUILD)/6_final.def \
	  --lef $(LANE_ABSTRACT_LEF) $(foreach lef,fakeregfile_128x64 fakeram7_256x32,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef) \
	  --passes 3 --out $(REPORTS)/pfb_top/drt_passes.txt
