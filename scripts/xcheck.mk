# FOUR-STATE RESET CHECK
XCHECK_BUILD := build/xcheck
XCHECK_BAD := $(XCHECK_BUILD)/bad

.PHONY: xcheck xcheck-bad

xcheck:
	python3 scripts/xcheck.py --out $(XCHECK_BUILD)

# The broken copy lets neither the stop nor the restart reach the divider, so the divider
# never leaves X. Only exit code 1, an unknown found by the bench, counts as the expected
# failure. A copy that sed left unchanged, or a check that could not run, fails this target.
xcheck-bad:
	mkdir -p $(XCHECK_BAD)
	sed -e 's/if (stop_request) begin/if (0) begin/' -e 's/else if (restart_request) begin/else if (0) begin/' \
	  rtl/top/pfb_clock_unit.sv > $(XCHECK_BAD)/pfb_clock_unit.sv
	test $$(diff rtl/top/pfb_clock_unit.sv $(XCHECK_BAD)/pfb_clock_unit.sv | grep -c '^>') -eq 2
	python3 scripts/xcheck.py --out $(XCHECK_BAD) \
	  --replace rtl/top/pfb_clock_unit.sv=$(XCHECK_BAD)/pfb_clock_unit.sv; test $$? -eq 1
