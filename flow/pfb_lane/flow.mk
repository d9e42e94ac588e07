include flow/common/orfs.mk

LANE_BUILD := build/pfb_lane
LANE_RESULTS := $(LANE_BUILD)/results
LANE_FLOW = $(call orfs,flow/pfb_lane/config.mk,$(LANE_BUILD),8)

.PHONY: lane-synth lane-floorplan lane-place lane-gpl-check lane-final lane-abstract lane-early

lane-synth:
	$(LANE_FLOW) synth

lane-floorplan: lane-synth
	$(LANE_FLOW) floorplan

lane-place: lane-floorplan
	$(LANE_FLOW) place
	$(LANE_FLOW) run RUN_SCRIPT=flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_place_report \
	  REPORT_ODB=3_place.odb REPORT_IMAGE=$(LANE_BUILD)/place.png

# CI: synthesis, floorplan and global placement, then the checks on that database, which
# need one corner only.
lane-gpl-check: lane-floorplan
	$(LANE_FLOW) $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_FLOW) run RUN_SCRIPT=flow/common/gpl_check.tcl RUN_LOG_NAME_STEM=3_3_place_check \
	  CORNERS=WC CHECK_ODB=3_3_place_gp.odb

# Clock tree, routing, fill and GDS, then the report and picture of the routed lane.
lane-final: lane-place
	$(LANE_FLOW) finish
	$(LANE_FLOW) run RUN_SCRIPT=flow/common/place_report.tcl RUN_LOG_NAME_STEM=6_final_report \
	  REPORT_ODB=6_final.odb REPORT_IMAGE=$(LANE_BUILD)/final.png REPORT_IMAGE_WIDTH=600

# Views for the top: one LEF, and one Liberty file per corner, each written in a session
# that has only that corner loaded. LANE_ABSTRACT_ODB=3_place.odb gives early views from
# the placed lane, which the top may use up to its placement.
# The views are written aside first, and a view whose content has not changed keeps its file
# and date: the top's stages read them, and after make signoff the views written again by
# make handoff rebuilt the whole top from synthesis (run T15).
LANE_ABSTRACT_ODB ?= 6_final.odb
lane-abstract: $(if $(filter 6_final.odb,$(LANE_ABSTRACT_ODB)),lane-final,lane-place)
	rm -rf $(LANE_BUILD)/abstract_new
	for corner in WC TC BC; do \
	  $(LANE_FLOW) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_ODB=$(LANE_ABSTRACT_ODB) ABSTRACT_DIR=$(LANE_BUILD)/abstract_new || exit 1; \
	done
	mkdir -p $(LANE_BUILD)/abstract
	for view in $(LANE_BUILD)/abstract_new/*; do \
	  cmp -s $$view $(LANE_BUILD)/abstract/$$(basename $$view) || cp $$view $(LANE_BUILD)/abstract/ || exit 1; \
	done

# The check in view_checks.tcl, on models moved by 1 ps at their largest slew, must stop the
# view at the slow corner.
.PHONY: lane-abstract-bad
lane-abstract-bad:
	rm -rf $(LANE_BUILD)/abstract_bad $(LANE_BUILD)/logs/abstract_bad.log
	! $(LANE_FLOW) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_bad \
	  CORNERS=WC ABSTRACT_ODB=$(LANE_ABSTRACT_ODB) ABSTRACT_DIR=$(LANE_BUILD)/abstract_bad VIEW_CHECK_OFFSET_PS=1
	grep -q 'view checks: .* differs from its slacks by' $(LANE_BUILD)/logs/abstract_bad.log
	test ! -e $(LANE_BUILD)/abstract_bad/pfb_lane_WC.lib

# CI: the early sign-off on the globally placed database that lane-gpl-check leaves.
lane-early: lane-floorplan
	$(LANE_FLOW) $(LANE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/pfb_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb
