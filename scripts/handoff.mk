# HAND-OFF VIEWS
# Every input can be pointed at a copy. Its commit names the commit that built it, for the
# manifest, and 'checkout' stands for this checkout's.
HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    ?= build/handoff_work
HANDOFF_LEVELS   = pfb_lane pfb_top
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift
HANDOFF_JOBS    ?= 2

HANDOFF_LANE_RESULTS         ?= $(LANE_RESULTS)
HANDOFF_LANE_RESULTS_COMMIT  ?= checkout
HANDOFF_LANE_ABSTRACT        ?= $(LANE_BUILD)/abstract
HANDOFF_LANE_ABSTRACT_COMMIT ?= checkout
HANDOFF_TOP_RESULTS          ?= $(TOP_RESULTS)
HANDOFF_TOP_RESULTS_COMMIT   ?= checkout
HANDOFF_TOP_ABSTRACT         ?= $(TOP_BUILD)/abstract
HANDOFF_TOP_ABSTRACT_COMMIT  ?= checkout
HANDOFF_CONSTRAINTS          ?= constraints

.PHONY: handoff-views handoff-files

# The top's tree is balanced to the lane's views, so the levels are built in order.
handoff-views:
	$(MAKE) lane-abstract
	$(MAKE) top-abstract
	$(MAKE) handoff-files

# $(call handoff_input,LEVEL,INPUT) gives HANDOFF_LANE_INPUT or HANDOFF_TOP_INPUT.
handoff_input = $(HANDOFF_$(if $(filter pfb_lane,$(1)),LANE,TOP)_$(2))

handoff_view_files    = $(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib)
handoff_session_files = $(1)/$(1).v $(1)/$(1)_physical.v $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef)
handoff_sdc_files     = $(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc)

handoff-files:
	rm -rf $(HANDOFF_WORK) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS) MANIFEST.txt)
	$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) --output-sync=target \
	  $(foreach level,$(HANDOFF_LEVELS),handoff-copy/$(level) $(foreach corner,$(HANDOFF_CORNERS),handoff-session/$(level)/$(corner)))
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) \
	  $(foreach level,$(HANDOFF_LEVELS), \
	    --source "$(level) routed database, GDS and flow netlist: $(call handoff_input,$(level),RESULTS)" \
	    --source "$(level) LEF and Liberty: $(call handoff_input,$(level),ABSTRACT)" \
	    --source "$(level) SDC: $(HANDOFF_CONSTRAINTS)" \
	    --files $(call handoff_input,$(level),RESULTS_COMMIT) $(level)/$(level).gds \
	    --files $(call handoff_input,$(level),ABSTRACT_COMMIT) $(call handoff_view_files,$(level)) \
	    --files checkout $(call handoff_session_files,$(level)) $(call handoff_sdc_files,$(level)) \
	    --compare $(level)/$(level).v=$(call handoff_input,$(level),RESULTS)/6_final.v \
	    $(foreach corner,$(HANDOFF_CORNERS),--compare $(level)/$(level)_$(corner).spef=$(call handoff_input,$(level),RESULTS)/6_final.spef)) \
	  --note "The Liberty files at SS, TT and FF are the flow's views at WC, TC and BC and keep the flow's library names." \
	  --note "Every SPEF is extracted in a session of its own corner, with the kit's single set of extraction rules, so the three corners share one rule set." \
	  --note "The netlists named after a level leave out the tap, fill and decap cells. The physical ones keep them, with the supply connections of every cell." \
	  --note "The SDC files source the sign-off install's sdc.tcl, which sets the port budgets against the layout's mean clock arrival."

# COPIES
handoff-copy/%: level = $*
handoff-copy/%:
	mkdir -p $(HANDOFF_DIR)/$(level)
	cp $(call handoff_input,$(level),RESULTS)/6_final.gds $(HANDOFF_DIR)/$(level)/$(level).gds
	cp $(call handoff_input,$(level),ABSTRACT)/$(level).lef $(HANDOFF_DIR)/$(level)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_input,$(level),ABSTRACT)/$(level)_$(call orfs_corner,$(corner)).lib \
	  $(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib &&) true
	cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/$(level)_$(mode).sdc) $(HANDOFF_DIR)/$(level)/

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
