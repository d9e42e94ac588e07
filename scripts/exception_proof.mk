# EXCEPTION PROOF
# The structure that the top's exceptions inside one clock rest on, read from the routed
# netlists: each lockup latch drives one SI pin that scan_en deselects, and each reset pin
# enters only its synchronizer.
PROOF_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
PROOF_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
PROOF_REPORT       ?= build/reports/pfb_top/exception_proof.txt
PROOF_BAD          ?= build/exception_proof/bad

# $(call exception_proof,TOP_NETLIST,REPORT)
exception_proof = python3 scripts/exception_proof.py --top-netlist $(1) --lane-netlist $(PROOF_LANE_NETLIST) \
  --func-sdc constraints/pfb_top_func.sdc --shift-sdc constraints/pfb_top_shift.sdc --report $(2)

.PHONY: exception-proof exception-proof-bad

exception-proof:
	$(call exception_proof,$(PROOF_TOP_NETLIST),$(PROOF_REPORT))

# The bad copy carries three faults: rst_adc_n also drives the first SE pin of the netlist, the
# first flop that takes a lockup latch straight at SI has its D and SI nets swapped, and the
# next such flop takes SE from scan_mode. Only exit code 1 counts as the expected failure, and
# each fault must show as its own FAIL line.
exception-proof-bad:
	mkdir -p $(PROOF_BAD)
	sed -z -E -e 's/\.SE\([^)]*\)/.SE(rst_adc_n)/' \
	  -e 's/\.D\(([^)]*)\),(\n +\.SE\([^)]*\),\n +\.SI\()(scan_lockup_[0-9_]+_q)\)/.D(\3),\2\1)/' \
	  -e 's/\.SE\([^)]*\)(,\n +\.SI\(scan_lockup_[0-9_]+_q\))/.SE(scan_mode)\1/' \
	  $(PROOF_TOP_NETLIST) > $(PROOF_BAD)/pfb_top.v
	test $$(diff $(PROOF_TOP_NETLIST) $(PROOF_BAD)/pfb_top.v | grep -c '^>') -eq 4
	rm -f $(PROOF_BAD)/exception_proof.txt
	$(call exception_proof,$(PROOF_BAD)/pfb_top.v,$(PROOF_BAD)/exception_proof.txt); test $$? -eq 1
	grep -q '^scan_lockup_.* FAIL the load is not the SI pin of a scan flop$$' $(PROOF_BAD)/exception_proof.txt
	grep -q '^scan_lockup_.* FAIL SE comes from port scan_mode$$' $(PROOF_BAD)/exception_proof.txt
	grep -q '^FAIL rst_adc_n .*, not the D pin of a flop' $(PROOF_BAD)/exception_proof.txt
