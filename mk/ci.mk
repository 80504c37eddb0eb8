# ==========================================================================
# ci.mk -- the test command of the README
# ==========================================================================

SIGNOFF ?= signoff
CI_OUT  := $(BUILD)/ci

.PHONY: ci ci-model ci-bench ci-route ci-early

ci: ci-model ci-bench ci-flow ci-route equiv ci-early

# reference model and generated table
ci-model:
	$(PYTHON) -m pytest -q model/tests
	$(PYTHON) scripts/gen_sine_table.py --check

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
