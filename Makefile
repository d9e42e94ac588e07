SHELL := /bin/bash
.DEFAULT_GOAL := help

# A fresh checkout dates every file anew, so each file first gets back the date of its
# content, and a stage runs again only when its inputs' content has changed.
CONTENT_DATES := $(shell python3 scripts/content_dates.py)

include flow/pfb_lane/flow.mk
include flow/pfb_top/flow.mk

.PHONY: help check cases cases-check floorplan-check floorplan-check-bad signoff-function \
  signoff signoff-top handoff own-checks own-checks-bad

-include scripts/*.mk
-include formal/*.mk

help:
	@echo "make check          landing checks (what CI runs)"
	@echo "make cases          regenerate tests/cases from the model"
	@echo "make lane-place     lane partition through placement"
	@echo "make top-place      top level through placement"
	@echo "make signoff        both levels to GDS, the sign-off command and the own checks"
	@echo "make handoff        GDS, LEF, Liberty, netlists, SPEF and resolved SDC of both levels, and their check"

check:
	python3 scripts/run_checks.py

# TEST CASES
# The cases are generated, and committed with their generators. cases-check makes them
# again in a scratch folder and compares.
cases:
	python3 model/gen_cases.py --out tests/cases
	python3 model/gen_lane_cases.py --out tests/cases

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases
	python3 model/gen_lane_cases.py --out build/cases
	diff -r -q tests/cases build/cases

# FLOORPLAN AND SCAN TARGETS
OPENROAD_PYTHON = openroad -python -exit -no_splash

floorplan-check:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py flow/pfb_lane/targets.toml \
	  $(LANE_RESULTS)/3_3_place_gp.odb flow/pfb_lane/config.mk

# The same check on a flow setting that breaks the layer target must fail.
floorplan-check-bad:
	mkdir -p build/ci
	sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' flow/pfb_lane/config.mk > build/ci/bad_config.mk
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py flow/pfb_lane/targets.toml \
	  $(LANE_RESULTS)/3_3_place_gp.odb build/ci/bad_config.mk

# SIGN-OFF
# Both levels from the checkout to GDS, then the sign-off command on each, the lane first
# because the top's levels check reads its run. The top's sign-off and the own checks then run
# side by side, as neither reads the other's results. Every step runs, and the target fails at
# the end if any of them failed. SIGNOFF_RECORD=--release makes it a release run.
SIGNOFF_RECORD ?= --record
signoff:
	$(MAKE) lane-abstract
	$(MAKE) top-final
	status=0; \
	signoff run signoff/pfb_lane.toml $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target signoff-top own-checks || status=1; \
	exit $$status

signoff-top:
	signoff run signoff/pfb_top.toml $(SIGNOFF_RECORD)

# OWN CHECKS
# What the sign-off command does not measure, on the routed databases, and each of those
# checks once on a bad input, where it must fail.
own-checks:
	status=0; \
	$(MAKE) reports || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) exception-proof || status=1; \
	$(MAKE) scan-shift-lane || status=1; \
	$(MAKE) scan-shift-top || status=1; \
	exit $$status

own-checks-bad:
	status=0; \
	for target in cell-mix-bad clock-report-bad hold-buffers-bad flat-timing-bad xcheck-bad exception-proof-bad handoff-check-bad \
	  scan-shift-lane-bad floorplan-check-bad lane-abstract-bad; do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# For each level: GDS, LEF, Liberty for each corner, netlists, SPEF for each corner and a
# resolved SDC for each mode and corner; then the check that times the hand-off alone.
handoff:
	$(MAKE) handoff-views
	$(MAKE) handoff-check
