# ==========================================================================
# ci.mk -- the test command of the README
# ==========================================================================

SIGNOFF ?= signoff
CI_OUT  := $(BUILD)/ci

.PHONY: ci ci-model ci-bench ci-route ci-early
.PHONY: ci-spare ci-spare-flow ci-spare-route ci-metal-edits

ci: ci-model host-queue-search host-queue-search-case host-queue-reach ci-bench credit-checks queue-bench queue-reset-bench ci-flow ci-route equiv ci-early ci-spare gds-repeat gds-repeat-case

# reference model, generated tables and the corner of the views runs
ci-model:
	$(PYTHON) -m pytest -q model/tests
	$(PYTHON) scripts/gen_sine_table.py --check
	$(PYTHON) scripts/gen_burst_cases.py --check
	$(MAKE) --no-print-directory view-corner-cases

# bench, coverage and mutants on the RTL
ci-bench:
	$(SIGNOFF) run signoff/bseq_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench

# constraints and taps of every placed level
ci-early: ci-flow
	$(SIGNOFF) run signoff/bseq_part.toml --early $(BUILD)/bseq_part/place/bseq_part.def --out $(CI_OUT)/early_part
	$(SIGNOFF) run signoff/bseq_top.toml --early $(BUILD)/bseq_top/place/bseq_top.def --out $(CI_OUT)/early_top

# router markers, unrouted nets and final slack of every routed level
ci-route: ci-flow
	$(PYTHON) scripts/check_route.py bseq_part
	$(PYTHON) scripts/check_route.py bseq_top

# --------------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------------

# The spare insertion of both levels runs through its held routing to the
# final databases, which the route check and the proofs read. The edit
# lists of both rehearsals are written from their patches.
ci-spare: ci-spare-route equiv-part-spare equiv-top-spare ci-metal-edits spare-report-cases spare-edits-cases

ci-spare-flow: ci-flow
	$(MAKE) --no-print-directory spare-part-final spare-part-views spare-top-final

ci-spare-route: ci-spare-flow
	$(PYTHON) scripts/check_route.py bseq_part --build $(BUILD)/spare --name bseq_part-spare
	$(PYTHON) scripts/check_route.py bseq_top --build $(BUILD)/spare --name bseq_top-spare

ci-metal-edits: ci-spare-flow
	$(MAKE) --no-print-directory metal-part-edits metal-top-edits
