# PROJECT REPORTS
# The figures that the sign-off command does not judge, from each level's routed database.
# REPORT_STAGE=4_cts runs them on an earlier database, with parasitics estimated from the
# placement instead of the extracted SPEF.
REPORT_STAGE   ?= 6_final
REPORT_CORNERS  = SS TT FF
REPORT_TARGETS  = scripts/report_targets.toml
REPORTS         = build/reports
REPORT_PYTHON   = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -python -exit -no_splash

LANE_REPORT_DB = $(LANE_RESULTS)/$(REPORT_STAGE).odb
TOP_REPORT_DB  = $(TOP_RESULTS)/$(REPORT_STAGE).odb

report_parasitics = $(if $(filter 6_final,$(REPORT_STAGE)),--spef $(1)/6_final.spef,--estimate flow/common/parasitics.tcl)

# $(call report_libs,CONFIG,CORNER) lists the Liberty files that a level's flow reads at one
# corner (SS, TT or FF), macros' views included.
orfs_corner = $(if $(filter SS,$(1)),WC,$(if $(filter TT,$(1)),TC,BC))
report_libs = $(filter-out %_LIB_FILES:,$(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(1) WORK_HOME=$(CURDIR)/$(REPORTS)/orfs print-$(call orfs_corner,$(2))_LIB_FILES))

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

reports-lane:
	status=0; \
	$(MAKE) --no-print-directory cell-mix-lane || status=1; \
	$(MAKE) --no-print-directory clock-report-lane || status=1; \
	$(MAKE) --no-print-directory hold-buffers-lane || status=1; \
	exit $$status

reports-top:
	status=0; \
	$(MAKE) --no-print-directory cell-mix-top || status=1; \
	$(MAKE) --no-print-directory clock-report-top || status=1; \
	$(MAKE) --no-print-directory hold-buffers-top || status=1; \
	exit $$status

# CELL MIX
cell-mix-lane:
	$(REPORT_PYTHON) scripts/cell_mix.py pfb_lane $(LANE_REPORT_DB) $(REPORT_TARGETS) $(REPORTS)/pfb_lane/cell_mix.txt

cell-mix-top:
	$(REPORT_PYTHON) scripts/cell_mix.py pfb_top $(TOP_REPORT_DB) $(REPORT_TARGETS) $(REPORTS)/pfb_top/cell_mix.txt

# The bad runs must fail on the figure itself, not for want of an input, so each looks for
# its FAIL line as well.
# An SLVT limit of 1% must fail on the lane.
cell-mix-bad:
	mkdir -p $(REPORTS)/bad
	rm -f $(REPORTS)/bad/cell_mix.txt
	sed 's/^slvt_pct = .*/slvt_pct = 1.0/' $(REPORT_TARGETS) > $(REPORTS)/bad/slvt_targets.toml
	! $(REPORT_PYTHON) scripts/cell_mix.py pfb_lane $(LANE_REPORT_DB) $(REPORTS)/bad/slvt_targets.toml \
	  $(REPORTS)/bad/cell_mix.txt
	grep -q '^FAIL SLVT share' $(REPORTS)/bad/cell_mix.txt

# CLOCK TREES
# One session a corner. The top reads the lane's own insertion from the lane's report at
# the same corner.
clock-report-lane:
	status=0; \
	$(foreach corner,$(REPORT_CORNERS),$(REPORT_PYTHON) scripts/clock_report.py --level pfb_lane --corner $(corner) \
	  --database $(LANE_REPORT_DB) --sdc constraints/pfb_lane_func.sdc \
	  --liberty "$(call report_libs,flow/pfb_lane/config.mk,$(corner))" $(call report_parasitics,$(LANE_RESULTS)) \
	  --targets $(REPORT_TARGETS) --report $(REPORTS)/pfb_lane/clock_$(corner).txt || status=1;) \
	exit $$status

clock-report-top:
	status=0; \
	$(foreach corner,$(REPORT_CORNERS),$(REPORT_PYTHON) scripts/clock_report.py --level pfb_top --corner $(corner) \
	  --database $(TOP_REPORT_DB) --sdc constraints/pfb_top_func.sdc \
	  --liberty "$(call report_libs,flow/pfb_top/config.mk,$(corner))" $(call report_parasitics,$(TOP_RESULTS)) \
	  --lane-report $(REPORTS)/pfb_lane/clock_$(corner).txt \
	  --targets $(REPORT_TARGETS) --report $(REPORTS)/pfb_top/clock_$(corner).txt || status=1;) \
	exit $$status

# A lane skew budget of 1 ps must fail at SS.
clock-report-bad:
	mkdir -p $(REPORTS)/bad
	rm -f $(REPORTS)/bad/clock_SS.txt
	sed 's/^skew_ps = .*/skew_ps = 1.0/' $(REPORT_TARGETS) > $(REPORTS)/bad/skew_targets.toml
	! $(REPORT_PYTHON) scripts/clock_report.py --level pfb_lane --corner SS \
	  --database $(LANE_REPORT_DB) --sdc constraints/pfb_lane_func.sdc \
	  --liberty "$(call report_libs,flow/pfb_lane/config.mk,SS)" $(call report_parasitics,$(LANE_RESULTS)) \
	  --targets $(REPORTS)/bad/skew_targets.toml --report $(REPORTS)/bad/clock_SS.txt
	grep -q '^clk_core .* skew .* FAIL' $(REPORTS)/bad/clock_SS.txt

# HOLD BUFFERS
# The launch and capture clocks do not depend on the corner, so the fast one serves.
hold-buffers-lane:
	$(REPORT_PYTHON) scripts/hold_buffers.py --level pfb_lane --corner FF \
	  --database $(LANE_REPORT_DB) --sdc constraints/pfb_lane_func.sdc \
	  --liberty "$(call report_libs,flow/pfb_lane/config.mk,FF)" $(call report_parasitics,$(LANE_RESULTS)) \
	  --targets $(REPORT_TARGETS) --report $(REPORTS)/pfb_lane/hold_buffers.txt

hold-buffers-top:
	$(REPORT_PYTHON) scripts/hold_buffers.py --level pfb_top --corner FF \
	  --database $(TOP_REPORT_DB) --sdc constraints/pfb_top_func.sdc \
	  --liberty "$(call report_libs,flow/pfb_top/config.mk,FF)" $(call report_parasitics,$(TOP_RESULTS)) \
	  --targets $(REPORT_TARGETS) --report $(REPORTS)/pfb_top/hold_buffers.txt

# A hold-buffer limit of 0% must fail on the lane.
hold-buffers-bad:
	mkdir -p $(REPORTS)/bad
	rm -f $(REPORTS)/bad/hold_buffers.txt
	sed 's/^hold_buffer_pct = .*/hold_buffer_pct = 0.0/' $(REPORT_TARGETS) > $(REPORTS)/bad/hold_targets.toml
	! $(REPORT_PYTHON) scripts/hold_buffers.py --level pfb_lane --corner FF \
	  --database $(LANE_REPORT_DB) --sdc constraints/pfb_lane_func.sdc \
	  --liberty "$(call report_libs,flow/pfb_lane/config.mk,FF)" $(call report_parasitics,$(LANE_RESULTS)) \
	  --targets $(REPORTS)/bad/hold_targets.toml --report $(REPORTS)/bad/hold_buffers.txt
	grep -q '^FAIL hold buffers' $(REPORTS)/bad/hold_buffers.txt

# FLAT TIMING
# Setup at SS, hold at every corner, in both modes, one sta session for each corner and mode.
# The netlists and parasitics are the flow's final ones. The lane links as a module, so its
# own views are left out of the top's Liberty list.
FLAT_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF    ?= $(LANE_RESULTS)/6_final.spef
FLAT_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF     ?= $(TOP_RESULTS)/6_final.spef
FLAT_STA           = sta -threads 4 -no_splash -exit scripts/flat_timing.tcl

flat_checks = $(if $(filter SS,$(1)),setup hold,hold)
flat_top_libs = $(foreach lib,$(call report_libs,flow/pfb_top/config.mk,$(1)),$(if $(findstring pfb_lane,$(notdir $(lib))),,$(lib)))

flat-timing-lane:
	mkdir -p $(REPORTS)/pfb_lane
	status=0; \
	$(foreach corner,$(REPORT_CORNERS),$(foreach mode,func shift, \
	  FLAT_CORNER=$(corner) FLAT_MODE=$(mode) FLAT_CHECKS="$(call flat_checks,$(corner))" \
	  FLAT_LIBERTY="$(call report_libs,flow/pfb_lane/config.mk,$(corner))" \
	  FLAT_NETLISTS="$(FLAT_LANE_NETLIST)" FLAT_TOP=pfb_lane FLAT_SPEF=$(FLAT_LANE_SPEF) \
	  FLAT_BLOCK= FLAT_BLOCK_SPEF= FLAT_SDC=constraints/pfb_lane_$(mode).sdc \
	  FLAT_REPORT=$(REPORTS)/pfb_lane/flat_$(corner)_$(mode) $(FLAT_STA) || status=1;)) \
	cat $(foreach corner,$(REPORT_CORNERS),$(foreach mode,func shift,$(REPORTS)/pfb_lane/flat_$(corner)_$(mode).txt)) \
	  > $(REPORTS)/pfb_lane/flat_timing.txt || status=1; \
	exit $$status

flat-timing:
	mkdir -p $(REPORTS)/pfb_top
	status=0; \
	$(foreach corner,$(REPORT_CORNERS),$(foreach mode,func shift, \
	  FLAT_CORNER=$(corner) FLAT_MODE=$(mode) FLAT_CHECKS="$(call flat_checks,$(corner))" \
	  FLAT_LIBERTY="$(call flat_top_libs,$(corner))" \
	  FLAT_NETLISTS="$(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST)" FLAT_TOP=pfb_top FLAT_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_BLOCK=pfb_lane FLAT_BLOCK_SPEF=$(FLAT_LANE_SPEF) FLAT_SDC=constraints/pfb_top_$(mode).sdc \
	  FLAT_REPORT=$(REPORTS)/pfb_top/flat_$(corner)_$(mode) $(FLAT_STA) || status=1;)) \
	cat $(foreach corner,$(REPORT_CORNERS),$(foreach mode,func shift,$(REPORTS)/pfb_top/flat_$(corner)_$(mode).txt)) \
	  > $(REPORTS)/pfb_top/flat_timing.txt || status=1; \
	exit $$status

# The lane's functional SDC with a 100 ps core clock must fail setup at SS.
flat-timing-bad:
	mkdir -p $(REPORTS)/bad
	rm -f $(REPORTS)/bad/flat_SS_func.txt
	sed 's/^create_clock -name clk_core -period 1000 /create_clock -name clk_core -period 100 /' \
	  constraints/pfb_lane_func.sdc > $(REPORTS)/bad/pfb_lane_func_fast.sdc
	grep -q 'clk_core -period 100 ' $(REPORTS)/bad/pfb_lane_func_fast.sdc
	! FLAT_CORNER=SS FLAT_MODE=func FLAT_CHECKS=setup \
	  FLAT_LIBERTY="$(call report_libs,flow/pfb_lane/config.mk,SS)" \
	  FLAT_NETLISTS="$(FLAT_LANE_NETLIST)" FLAT_TOP=pfb_lane FLAT_SPEF=$(FLAT_LANE_SPEF) \
	  FLAT_BLOCK= FLAT_BLOCK_SPEF= FLAT_SDC=$(REPORTS)/bad/pfb_lane_func_fast.sdc \
	  FLAT_REPORT=$(REPORTS)/bad/flat_SS_func $(FLAT_STA)
	grep -q '^FAIL flat setup SS func' $(REPORTS)/bad/flat_SS_func.txt
