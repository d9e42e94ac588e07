SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/pfb_lane/flow.mk
include flow/pfb_top/flow.mk

.PHONY: help check cases cases-check floorplan-check floorplan-check-bad signoff-function

help:
	@echo "make check          landing checks (what CI runs)"
	@echo "make cases          regenerate tests/cases from the model"
	@echo "make lane-place     lane partition through placement"
	@echo "make top-place      top level through placement"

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
