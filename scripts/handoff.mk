# HAND-OFF VIEWS
# Every input can be pointed at a copy. Its commit names the commit that built it, for the
# manifest, and 'checkout' stands for this checkout's. HANDOFF_RUN names the run that built
# the databases, for the resolved SDC's header.
HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    ?= build/handoff_work
HANDOFF_LEVELS   = pfb_lane pfb_top
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift
HANDOFF_JOBS    ?= 2
HANDOFF_RUN     ?= no run named

HANDOFF_LANE_RESULTS         ?= $(LANE_RESULTS)
HANDOFF_LANE_RESULTS_COMMIT  ?= checkout
HANDOFF_LANE_ABSTRACT        ?= $(LANE_BUILD)/abstract
HANDOFF_LANE_ABSTRACT_COMMIT ?= checkout
HANDOFF_TOP_RESULTS          ?= $(TOP_RESULTS)
HANDOFF_TOP_RESULTS_COMMIT   ?= checkout
HANDOFF_TOP_ABSTRACT         ?= $(TOP_BUILD)/abstract
HANDOFF_TOP_ABSTRACT_COMMIT  ?= checkout
HANDOFF_CONSTRAINTS          ?= constraints

.PHONY: handoff-views handoff-files handoff-sdc handoff-check handoff-check-bad

# The top's tree is balanced to the lane's views, so the levels are built in order.
handoff-views:
	$(MAKE) lane-abstract
	$(MAKE) top-abstract
	$(MAKE) handoff-files

# $(call handoff_input,LEVEL,INPUT) gives HANDOFF_LANE_INPUT or HANDOFF_TOP_INPUT.
handoff_input = $(HANDOFF_$(if $(filter pfb_lane,$(1)),LANE,TOP)_$(2))

# $(call handoff_commit,COMMIT) gives the commit, with 'checkout' as this checkout's.
handoff_commit = $(if $(filter checkout,$(1)),$(shell git rev-parse --short HEAD),$(1))

# $(call handoff_kit_libs,LEVEL,CORNER): the Liberty files of the kit that a level's timing
# reads at one corner, which are all but the lane's own views.
handoff_kit_libs = $(foreach lib,$(call report_libs,flow/$(1)/config.mk,$(2)),$(if $(findstring pfb_lane,$(notdir $(lib))),,$(lib)))

handoff_view_files    = $(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib)
handoff_session_files = $(1)/$(1).v $(1)/$(1)_physical.v $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef)
handoff_sdc_files     = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(mode)_$(corner).sdc))
handoff_cases         = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(level)/$(corner)/$(mode))))

handoff-files:
	rm -rf $(HANDOFF_WORK) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS) MANIFEST.txt)
	$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) --output-sync=target \
	  $(foreach level,$(HANDOFF_LEVELS),handoff-copy/$(level) $(foreach corner,$(HANDOFF_CORNERS),handoff-session/$(level)/$(corner))) \
	  $(addprefix handoff-reference/,$(handoff_cases))
	$(MAKE) --no-print-directory handoff-sdc
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) \
	  $(foreach level,$(HANDOFF_LEVELS), \
	    --source "$(level) routed database, GDS and flow netlist: $(call handoff_input,$(level),RESULTS)" \
	    --source "$(level) LEF and Liberty: $(call handoff_input,$(level),ABSTRACT)" \
	    --source "$(level) SDC: $(HANDOFF_CONSTRAINTS), resolved with the clock arrivals of $(HANDOFF_RUN)" \
	    --files $(call handoff_input,$(level),RESULTS_COMMIT) $(level)/$(level).gds \
	    --files $(call handoff_input,$(level),ABSTRACT_COMMIT) $(call handoff_view_files,$(level)) \
	    --files checkout $(call handoff_session_files,$(level)) $(call handoff_sdc_files,$(level)) \
	    --compare $(level)/$(level).v=$(call handoff_input,$(level),RESULTS)/6_final.v \
	    $(foreach corner,$(HANDOFF_CORNERS),--compare $(level)/$(level)_$(corner).spef=$(call handoff_input,$(level),RESULTS)/6_final.spef)) \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),--liberty $(level)/$(level)_$(corner).lib)) \
	  $(foreach corner,$(HANDOFF_CORNERS),--kit-liberty $(corner) "$(firstword $(call handoff_kit_libs,pfb_lane,$(corner)))") \
	  --note "The Liberty views at SS, TT and FF are the flow's views of its WC, TC and BC corners and keep the flow's library names; the table below the notes gives each file's library name, process, voltage and temperature." \
	  --note "The SRAMs have only the kit's typical views (0.7 V, 25 C), which every corner reads with the SDC's 10% derate, so their timing is an estimate." \
	  --note "Every SPEF is extracted in a session of its own corner, with the kit's single set of extraction rules, so the three corners share one rule set." \
	  --note "The netlists named after a level leave out the tap, fill and decap cells. The physical ones keep them, with the supply connections of every cell." \
	  --note "Each SDC holds one mode at one corner. Its port budgets are numbers, counted from the clock arrival that the routed layout gives at that corner, so it reads with nothing outside this folder; constraints/ in the project holds the sources, which the sign-off command reads." \
	  --note "make handoff-check times each level, mode and corner from this folder and the kit's Liberty alone, and compares with the project's timing of the routed database."

# RESOLVED SDC
# One file a level, mode and corner, from the SDC of constraints/ and the reference session's
# clock arrivals.
handoff-sdc: $(addprefix handoff-sdc/,$(handoff_cases))

handoff-sdc/%: level = $(word 1,$(subst /, ,$*))
handoff-sdc/%: corner = $(word 2,$(subst /, ,$*))
handoff-sdc/%: mode = $(word 3,$(subst /, ,$*))
handoff-sdc/%:
	python3 scripts/resolve_sdc.py --sdc $(HANDOFF_CONSTRAINTS)/$(level)_$(mode).sdc \
	  --arrivals $(HANDOFF_WORK)/$(level)/arrivals_$(corner)_$(mode).txt --corner $(corner) \
	  --source "Clock arrivals from $(call handoff_input,$(level),RESULTS)/6_final.odb (SHA-256 $$(sha256sum $(call handoff_input,$(level),RESULTS)/6_final.odb | cut -c1-16)...)" \
	  --source "and its SPEF, built by $(HANDOFF_RUN) at commit $(call handoff_commit,$(call handoff_input,$(level),RESULTS_COMMIT))." \
	  --out $(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc

# REFERENCE SESSIONS
# One openroad session a level, corner and mode: the project's own timing of the routed
# database with the SDC of constraints/, and the clock arrivals for the resolved SDC. The SPEF
# is the flow's, which the hand-off's copies match apart from their date line.
handoff-reference/%: level = $(word 1,$(subst /, ,$*))
handoff-reference/%: corner = $(word 2,$(subst /, ,$*))
handoff-reference/%: mode = $(word 3,$(subst /, ,$*))
handoff-reference/%:
	mkdir -p $(HANDOFF_WORK)/$(level)
	$(call orfs,$(abspath flow/$(level)/config.mk),$(abspath $(HANDOFF_WORK)/$(level)),1) run \
	  RUN_SCRIPT=$(abspath flow/common/handoff_reference.tcl) RUN_LOG_NAME_STEM=reference_$(corner)_$(mode) \
	  CORNERS=$(call orfs_corner,$(corner)) HANDOFF_SCRIPTS=$(abspath scripts) \
	  HANDOFF_ODB=$(abspath $(call handoff_input,$(level),RESULTS))/6_final.odb \
	  HANDOFF_SPEF=$(abspath $(call handoff_input,$(level),RESULTS))/6_final.spef \
	  HANDOFF_SDC=$(abspath $(HANDOFF_CONSTRAINTS)/$(level)_$(mode).sdc) \
	  HANDOFF_FIGURES=$(abspath $(HANDOFF_WORK)/$(level))/reference_$(corner)_$(mode).txt \
	  HANDOFF_ARRIVALS=$(abspath $(HANDOFF_WORK)/$(level))/arrivals_$(corner)_$(mode).txt > /dev/null \
	  || { echo "reference session failed, see $(HANDOFF_WORK)/$(level)/logs/reference_$(corner)_$(mode).log"; exit 1; }

# CHECK
# One sta session a level, corner and mode reads the hand-off folder and the kit's Liberty
# alone, and scripts/handoff_compare.py compares its timing with the reference session's.
HANDOFF_CHECK_DIR    ?= $(HANDOFF_DIR)
HANDOFF_CHECK_REPORT ?= build/reports/handoff_check.txt
HANDOFF_CHECK_JOBS   ?= 2
HANDOFF_CHECK_STA     = sta -threads 2 -no_splash -exit scripts/handoff_check.tcl

# $(call handoff_check_session,LEVEL,CORNER,MODE,FOLDER,FIGURES)
handoff_check_session = CHECK_TOP=$(1) CHECK_NETLIST=$(4)/$(1)/$(1).v CHECK_SPEF=$(4)/$(1)/$(1)_$(2).spef \
  CHECK_SDC=$(4)/$(1)/$(1)_$(3)_$(2).sdc CHECK_FIGURES=$(5) \
  CHECK_LIBERTY="$(call handoff_kit_libs,$(1),$(2)) $(if $(filter pfb_top,$(1)),$(4)/pfb_lane/pfb_lane_$(2).lib)" \
  $(HANDOFF_CHECK_STA)

# $(call handoff_check_case,LEVEL,CORNER,MODE,FOLDER,PREFIX) times one case from FOLDER, with
# the session's log and figures at PREFIX.log and PREFIX.figures, and writes its PASS or FAIL
# line to PREFIX.txt. A session that fails is a FAIL.
handoff_check_case = rm -f $(5).txt $(5).figures; \
  if $(call handoff_check_session,$(1),$(2),$(3),$(4),$(5).figures) > $(5).log 2>&1; then \
    python3 scripts/handoff_compare.py --name "$(1) $(2) $(3)" \
      --reference $(HANDOFF_WORK)/$(1)/reference_$(2)_$(3).txt --check $(5).figures > $(5).txt; \
  else \
    echo "FAIL hand-off timing $(1) $(2) $(3): the timing session failed, see $(5).log" > $(5).txt; false; \
  fi

handoff-check:
	mkdir -p $(dir $(HANDOFF_CHECK_REPORT))
	$(MAKE) --no-print-directory -k -j$(HANDOFF_CHECK_JOBS) --output-sync=target \
	  $(addprefix handoff-check/,$(handoff_cases)); \
	status=$$?; \
	cat $(foreach case,$(handoff_cases),$(HANDOFF_WORK)/check/$(subst /,_,$(case)).txt) > $(HANDOFF_CHECK_REPORT) || status=1; \
	cat $(HANDOFF_CHECK_REPORT); \
	exit $$status

handoff-check/%: level = $(word 1,$(subst /, ,$*))
handoff-check/%: corner = $(word 2,$(subst /, ,$*))
handoff-check/%: mode = $(word 3,$(subst /, ,$*))
handoff-check/%:
	mkdir -p $(HANDOFF_WORK)/check
	$(call handoff_check_case,$(level),$(corner),$(mode),$(HANDOFF_CHECK_DIR),$(HANDOFF_WORK)/check/$(level)_$(corner)_$(mode))

# Two bad hand-offs must fail: the top's functional SDC at SS without the generated clock,
# and the lane's functional SDC at SS with one output budget 50 ps larger. Each is a folder of
# links to the hand-off with that one file changed.
HANDOFF_BAD = build/reports/bad/handoff

# $(call handoff_bad_case,NAME,LEVEL,FAULT,PATTERN) checks a copy of the hand-off whose
# functional SDC at SS has FAULT (scripts/bad_sdc.py), and wants a FAIL line matching PATTERN.
handoff_bad_case = cp -rs $(abspath $(HANDOFF_DIR))/. $(HANDOFF_BAD)/$(1) && \
  rm $(HANDOFF_BAD)/$(1)/$(2)/$(2)_func_SS.sdc && \
  python3 scripts/bad_sdc.py $(3) $(HANDOFF_DIR)/$(2)/$(2)_func_SS.sdc $(HANDOFF_BAD)/$(1)/$(2)/$(2)_func_SS.sdc && \
  ! { $(call handoff_check_case,$(2),SS,func,$(HANDOFF_BAD)/$(1),$(HANDOFF_BAD)/$(1)); } && \
  cat $(HANDOFF_BAD)/$(1).txt && grep -q '^FAIL hand-off timing $(2) SS func$(4)' $(HANDOFF_BAD)/$(1).txt

handoff-check-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	$(call handoff_bad_case,no_generated_clock,pfb_top,drop-generated-clock,)
	$(call handoff_bad_case,budget,pfb_lane,widen-output-budget,: .*endpoint)

# COPIES
handoff-copy/%: level = $*
handoff-copy/%:
	mkdir -p $(HANDOFF_DIR)/$(level)
	cp $(call handoff_input,$(level),RESULTS)/6_final.gds $(HANDOFF_DIR)/$(level)/$(level).gds
	cp $(call handoff_input,$(level),ABSTRACT)/$(level).lef $(HANDOFF_DIR)/$(level)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_input,$(level),ABSTRACT)/$(level)_$(call orfs_corner,$(corner)).lib \
	  $(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib &&) true

# SESSIONS
# One openroad session a level and corner, with that corner's Liberty, extracts the SPEF. The
# SS session also writes the netlists.
handoff-session/%: level = $(word 1,$(subst /, ,$*))
handoff-session/%: corner = $(word 2,$(subst /, ,$*))
handoff-session/%:
	$(call orfs,$(abspath flow/$(level)/config.mk),$(abspath $(HANDOFF_WORK)/$(level)),1) run \
	  RUN_SCRIPT=$(abspath flow/common/handoff.tcl) RUN_LOG_NAME_STEM=handoff_$(corner) \
	  CORNERS=$(call orfs_corner,$(corner)) HANDOFF_CORNER=$(corner) HANDOFF_NETLISTS=$(if $(filter SS,$(corner)),1,0) \
	  HANDOFF_ODB=$(abspath $(call handoff_input,$(level),RESULTS))/6_final.odb \
	  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(level)) > /dev/null \
	  || { echo "handoff session failed, see $(HANDOFF_WORK)/$(level)/logs/handoff_$(corner).log"; exit 1; }
