# ==========================================================================
# ci.mk -- the test command of the README
# ==========================================================================

SIGNOFF ?= signoff
CI_OUT  := $(BUILD)/ci

.PHONY: ci ci-model ci-bench ci-route ci-early ci-eco ci-eco-bench ci-eco-flow ci-eco-route
.PHONY: ci-spare ci-spare-flow ci-spare-route ci-metal-edits
.PHONY: ci-cut ci-cut-bench ci-cut-flow ci-cut-route ci-cut-metal

ci: ci-model ci-bench ci-flow ci-route equiv ci-early ci-eco ci-spare ci-cut

# reference model, generated tables and the corner of the views runs
ci-model:
	$(PYTHON) -m pytest -q model/tests
	$(PYTHON) scripts/gen_sine_table.py --check
	$(PYTHON) scripts/gen_burst_cases.py --check
	$(MAKE) --no-print-directory eco-design-check cut-eco-design-check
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
# ECO of the top
# --------------------------------------------------------------------------

# The ECO's stages run up to its final database, which the route check and
# the proof read. Its GDS, views and picture are left to make signoff.
ci-eco: ci-eco-bench eco-bench ci-eco-route equiv-top-eco

# bench, coverage and mutants on the patched RTL; eco-bench shows that the
# new cases fail on the 1.0 RTL
ci-eco-bench:
	$(MAKE) --no-print-directory eco-src eco-design
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench_eco

ci-eco-flow: ci-flow
	$(MAKE) --no-print-directory eco-src eco-top-synth eco-top-final

ci-eco-route: ci-eco-flow
	$(PYTHON) scripts/check_route.py bseq_top --build $(BUILD)/eco --name bseq_top-eco

# --------------------------------------------------------------------------
# Spares of release 1.2
# --------------------------------------------------------------------------

# The spare insertion of both levels runs through its held routing to the
# final databases, which the route check and the proofs read. The edit
# lists of both rehearsals are written from their patches.
ci-spare: ci-spare-route equiv-part-spare equiv-top-spare ci-metal-edits spare-report-cases spare-edits-cases

ci-spare-flow: ci-eco-flow
	$(MAKE) --no-print-directory spare-part-final spare-part-views spare-top-final

ci-spare-route: ci-spare-flow
	$(PYTHON) scripts/check_route.py bseq_part --build $(BUILD)/spare --name bseq_part-spare
	$(PYTHON) scripts/check_route.py bseq_top --build $(BUILD)/spare --name bseq_top-spare

ci-metal-edits: ci-spare-flow
	$(MAKE) --no-print-directory metal-part-edits metal-top-edits

# --------------------------------------------------------------------------
# Release 1.3
# --------------------------------------------------------------------------

# The step-0 cut change runs through its ECO's final database, which the
# route check reads. The RTL is proved against its synthesis and that
# against the ECO's final database.
# Its bench, coverage and mutants run on the patched RTL,
# with the cases and credit checks of its own bench. The third metal-only
# attempt is mapped and read on estimates again, and two merges of the
# partition with spares must give one GDS. The cone compare must refute and
# copy an end that differs on none of its patterns (make eco-cones-case).
# The fetch cycle model must catch
# each mutant of the release and held RTL and find the forms as patched
# clean (make fetch-cycle-cases, about 80 s). Its sweeps stay out, since
# their underrun counts are findings, not a verdict.
ci-cut: ci-cut-bench cut-bench cut-bench-checks ci-cut-route equiv-top-cut ci-cut-metal gds-repeat gds-repeat-case eco-cones-case \
        fetch-cycle-cases

ci-cut-bench:
	$(MAKE) --no-print-directory cut-eco-src cut-eco-design
	$(SIGNOFF) run signoff/bseq_top_cut.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench_cut

ci-cut-flow: ci-spare-flow
	$(MAKE) --no-print-directory cut-eco-src cut-eco-synth cut-eco-final

ci-cut-route: ci-cut-flow
	$(PYTHON) scripts/check_route.py bseq_top --build $(BUILD)/cut_eco --name bseq_top-cut

ci-cut-metal: ci-spare-flow
	$(MAKE) --no-print-directory metal-cut-src metal-cut-design
	$(MAKE) --no-print-directory metal-cut-estimate CUT_ATTEMPT=3
