# INGEST WRITE-HOLD PROOF
INGEST_PROOF_BUILD := build/ingest_proof

.PHONY: ingest-proof ingest-proof-bad

# sby exits 0 only on PASS. A failed, undecided or timed-out proof or an error fails the target.
ingest-proof:
	sby -f -d $(INGEST_PROOF_BUILD)/equal formal/ingest_hold.sby equal

# With clk_core free to stall, the same assertion must fail, and so must the comparison of the
# two copies' outputs. Only exit code 2, a counterexample, counts, and its trace must be there.
ingest-proof-bad:
	for task in stall differ; do \
	  sby -f -d $(INGEST_PROOF_BUILD)/$$task formal/ingest_hold.sby $$task; \
	  test $$? -eq 2 || exit 1; \
	  test -s $(INGEST_PROOF_BUILD)/$$task/engine_0/trace.vcd || exit 1; \
	done
