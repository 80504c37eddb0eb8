# ==========================================================================
# bench_checks.mk -- bench runs with checks bound into the design
# ==========================================================================

BENCH_CHECK_DIR    := $(BUILD)/bench_checks
BENCH_RTL          := $(shell $(PYTHON) scripts/design_files.py designs/bseq_top.json)
BENCH_TB           := tb/bseq_tb_pkg.sv tb/lane_driver.sv tb/reply_sink.sv tb/dac_monitor.sv
BENCH_MODELS        = sim/kit_cells.sv $(sort $(wildcard sim/macros/*.v))
BENCH_RUNS         := $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/bseq_top.json'))['bench']['plusargs']))")
CREDIT_CHECKS      := tb/credit_checks.sv
CREDIT_CHECK_MISSES :=

.PHONY: credit-checks

# --------------------------------------------------------------------------
# Credit checks in every run
# --------------------------------------------------------------------------

# Sign-off's bench may not reach into the design, so the checks that bind
# to the fetch and the channels run here, in each run of the bench. A run
# passes with BENCH PASS, or when the cases that fail are exactly its
# listed misses. The simulator must also end without a failed assertion,
# which it marks by its exit status.
credit-checks: $(BENCH_RTL) $(BENCH_TB) tb/bseq_tb.sv $(CREDIT_CHECKS) $(wildcard tb/*.svh)
	@mkdir -p $(BENCH_CHECK_DIR); status=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_CHECK_DIR)/checks_$$run.log; \
	    $(LIMITED) $(SIM_RUN) -I tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(CREDIT_CHECKS) tb/bseq_tb.sv \
	        $(SIM_TOP) bseq_tb +test=$$run +period_ns=0.6779 > $$log 2>&1; \
	    code=$$?; \
	    result="$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)"; \
	    peak="$$(sed -n 's/^FIGURE stale_max //p' $$log | tail -1)"; \
	    marks="$$(sed -n 's/^FIGURE late_marks //p' $$log | tail -1)"; \
	    overloaded="$$(sed -n 's/^FIGURE overloaded_cycles //p' $$log | tail -1)"; \
	    lead="$$(sed -n 's/^FIGURE first_lead_min //p' $$log | tail -1)"; \
	    failed="$$(sed -n 's/^SUMMARY \([a-z0-9_]*\) *FAIL.*/\1/p' $$log | sort | tr '\n' ' ')"; \
	    listed="$$(for name in $(CREDIT_CHECK_MISSES); do grep -qE "^SUMMARY $$name " $$log && echo $$name; done | sort | tr '\n' ' ')"; \
	    checks="$$(grep -cE '^[0-9]+ ERROR \[[a-z0-9_]*\] (partition [0-3] |credit checks:)' $$log)"; \
	    verdict=fail; \
	    test "$$result" = "BENCH PASS" -a -z "$$listed" && verdict=pass; \
	    if [ "$$result" = "BENCH FAIL" -a -n "$$listed" -a "$$failed" = "$$listed" ]; then \
	        verdict="pass but for the listed misses ($$(echo $$listed))"; \
	    fi; \
	    echo "credit-checks: $$run $${result:-no verdict}, $$verdict, credit check errors $$checks, simulator exit $$code, largest stale $${peak:-none}, late gates $${marks:-none}, overloaded cycles $${overloaded:-none}, smallest first-word lead $${lead:-none}"; \
	    test "$$verdict" != fail -a $$code -eq 0 || status=1; \
	done; \
	exit $$status
