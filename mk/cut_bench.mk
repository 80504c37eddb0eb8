# ==========================================================================
# cut_bench.mk -- step-0 cut cases on the 1.2 RTL and the 1.3 RTL
# ==========================================================================

# The run 'limits' of the 1.3 bench goes onto a copy of the 1.2 RTL and onto
# the patched copy, with the open case (+open), the review cases (+review)
# and the cases of the overload switch (+switch). On the 1.2 RTL it must
# fail with UNDERRUN from limits_cut_step0 and from each review case, and
# every step-0 cut case must fail. On the patched RTL every case must pass
# but the open one and the listed misses, which must fail. The cases over
# the bandwidth rule must pass on both. The credit checks read signals that
# only the 1.3 fetch has, so the 1.2 copy is built without them.
CUT_BENCH_DIR    := $(BUILD)/cut/bench
CUT_RTL_PATCHES  := $(filter-out eco/bench_%,$(CUT_PATCHES))
CUT_TB_PATCHES   := $(filter eco/bench_%,$(CUT_PATCHES))
CUT_BENCH_NEW    := limits_cut_step0 limits_cut_of_cut limits_cut_at_rule limits_cut_host \
                    limits_cut_reset limits_cut_ahead limits_cut_late limits_cut_rule_host
CUT_BENCH_REVIEW := limits_review_h1 limits_review_h2 limits_review_h3 limits_review_h4 \
                    limits_review_l1 limits_review_l3
CUT_BENCH_OPEN   := limits_tag_alias_cut

# The cuts of h3 beside pending gates of other steps and those of h1 in
# partition 2 run in sign-off's limits too, and fail like the review cases
# on the 1.2 RTL. The short leads and the slow pairs pass on both RTLs and
# run with +review.
CUT_BENCH_STEP   := limits_pending_step limits_first_words
CUT_BENCH_LEAD   := limits_short_lead limits_slow_order

# Over the bandwidth rule only the youngest gate may lose words, on 1.2 by
# the age order and on 1.3 by the overload switch back to it. Mixed steps
# at the rule must not count as over it. The next gate's first words over
# the rule are only required of the patched RTL, because 1.2 also loses a
# word of the second youngest gate in two of those schedules.
CUT_BENCH_RULE   := limits_over_rule limits_youngest_lost limits_mixed_at_rule limits_step1_lost
CUT_BENCH_SWITCH := limits_next_over_rule

# Six step-0 gates beside a step-5 gate are over the rule by 1/32 word,
# which the fetch's overload test leaves out. The need order plays them in
# full, and the age order of 1.2 loses a word of the youngest gate.
CUT_BENCH_SLOW   := limits_step5_beside_rule

# listed misses of the patched RTL
CUT_BENCH_MISSES :=

# The review, switch, short-lead and slow cases take the run to about 206 us,
# past the bench's default watchdog of 150 us.
CUT_BENCH_RUN    := +test=limits +open +review +switch +watchdog_us=220 +period_ns=0.6779

.PHONY: cut-bench

define cut_bench_copy
$(CUT_BENCH_DIR)/$(1).log: $(ECO_BENCH_RTL) $(wildcard tb/*.sv tb/*.svh) $(2) \
                           $(wildcard tests/cases/bursts/*.txt) sim/kit_cells.sv
	@rm -rf $(CUT_BENCH_DIR)/$(1)
	@mkdir -p $(CUT_BENCH_DIR)/$(1)
	@cp -r rtl tb $(CUT_BENCH_DIR)/$(1)/
	@for patch in $(2); do \
	    patch -s -p1 --fuzz=0 -d $(CUT_BENCH_DIR)/$(1) < $$$$patch || exit 1; \
	done
	@echo "bench run limits on the $(3)"
	@$(LIMITED) $(SIM_RUN) -I $(CUT_BENCH_DIR)/$(1)/tb $(addprefix $(CUT_BENCH_DIR)/$(1)/,$(ECO_BENCH_RTL)) \
	    $(ECO_BENCH_MODELS) $(addprefix $(CUT_BENCH_DIR)/$(1)/,$(4)) \
	    $(SIM_TOP) bseq_tb $(CUT_BENCH_RUN) > $$@.part 2>&1; true
	@mv $$@.part $$@
	@grep -E "^SUMMARY|^FIGURE" $$@ || true
endef

$(eval $(call cut_bench_copy,old,$(CUT_TB_PATCHES) $(ECO_RTL_PATCHES),1.2 RTL,$(ECO_BENCH_TB)))
$(eval $(call cut_bench_copy,patched,$(CUT_TB_PATCHES) $(CUT_RTL_PATCHES),patched RTL,$(filter-out tb/bseq_tb.sv,$(ECO_BENCH_TB)) $(CUT_BENCH) tb/bseq_tb.sv))

# A case counts by its SUMMARY line, so that a run cut short by the
# watchdog or a crash fails here too.
cut-bench: $(CUT_BENCH_DIR)/old.log $(CUT_BENCH_DIR)/patched.log
	@status=0; \
	grep -q "ERROR \[limits_cut_step0\] .*ERROR shows .*UNDERRUN" $(CUT_BENCH_DIR)/old.log \
	    || { echo "cut-bench: limits_cut_step0 shows no UNDERRUN on the 1.2 RTL"; status=1; }; \
	for name in $(CUT_BENCH_NEW) $(CUT_BENCH_OPEN) $(CUT_BENCH_REVIEW); do \
	    grep -qE "^SUMMARY $$name +FAIL" $(CUT_BENCH_DIR)/old.log \
	        || { echo "cut-bench: $$name does not fail on the 1.2 RTL"; status=1; }; \
	done; \
	for name in $(CUT_BENCH_STEP) $(CUT_BENCH_SLOW); do \
	    grep -qE "^SUMMARY $$name +FAIL" $(CUT_BENCH_DIR)/old.log \
	        || { echo "cut-bench: $$name does not fail on the 1.2 RTL"; status=1; }; \
	done; \
	for name in $(CUT_BENCH_REVIEW) $(CUT_BENCH_STEP) $(CUT_BENCH_SLOW); do \
	    grep -q "ERROR \[$$name\] .*ERROR shows .*UNDERRUN" $(CUT_BENCH_DIR)/old.log \
	        || { echo "cut-bench: $$name shows no UNDERRUN on the 1.2 RTL"; status=1; }; \
	    grep -qE "^SUMMARY $$name +PASS" $(CUT_BENCH_DIR)/patched.log \
	        || { echo "cut-bench: $$name does not pass on the patched RTL"; status=1; }; \
	done; \
	for name in $(CUT_BENCH_RULE) $(CUT_BENCH_LEAD); do \
	    grep -qE "^SUMMARY $$name +PASS" $(CUT_BENCH_DIR)/old.log \
	        || { echo "cut-bench: $$name does not pass on the 1.2 RTL"; status=1; }; \
	done; \
	for name in $(CUT_BENCH_OPEN) $(CUT_BENCH_MISSES); do \
	    grep -qE "^SUMMARY $$name +FAIL" $(CUT_BENCH_DIR)/patched.log \
	        || { echo "cut-bench: open case or miss $$name does not fail on the patched RTL"; status=1; }; \
	done; \
	grep -q "^SUMMARY" $(CUT_BENCH_DIR)/patched.log \
	    || { echo "cut-bench: limits ended without a summary on the patched RTL"; status=1; }; \
	for name in $$(sed -n 's/^SUMMARY \([a-z0-9_]*\) .*/\1/p' $(CUT_BENCH_DIR)/patched.log); do \
	    case " $(CUT_BENCH_OPEN) $(CUT_BENCH_MISSES) " in *" $$name "*) continue;; esac; \
	    grep -qE "^SUMMARY $$name +PASS" $(CUT_BENCH_DIR)/patched.log \
	        || { echo "cut-bench: $$name fails on the patched RTL"; status=1; }; \
	done; \
	for name in $(CUT_BENCH_NEW) $(CUT_BENCH_REVIEW) $(CUT_BENCH_RULE) $(CUT_BENCH_SWITCH) \
	            $(CUT_BENCH_SLOW) $(CUT_BENCH_STEP) $(CUT_BENCH_LEAD); do \
	    grep -qE "^SUMMARY $$name " $(CUT_BENCH_DIR)/patched.log \
	        || { echo "cut-bench: $$name did not run on the patched RTL"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "cut-bench: PASS (1.2 RTL fails, patched RTL passes but for $(words $(CUT_BENCH_OPEN)) open case and $(words $(CUT_BENCH_MISSES)) misses)"; \
	exit $$status

# --------------------------------------------------------------------------
# Credit checks in every run
# --------------------------------------------------------------------------

# Sign-off's bench may not reach into the design, so the checks that bind
# to the fetch and the channels run here, in each of the twelve runs of the
# 1.3 bench on the patched RTL. A run passes with BENCH PASS, or when the
# cases that fail are exactly its listed misses. The simulator must also end
# without a failed assertion, which it marks by its exit status.
CUT_CHECK_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/bseq_top.json'))['bench']['plusargs']))")

CUT_CHECK_MISSES := $(CUT_BENCH_MISSES)

.PHONY: cut-bench-checks

cut-bench-checks: $(CUT_BENCH_DIR)/patched.log
	@status=0; \
	for run in $(CUT_CHECK_RUNS); do \
	    log=$(CUT_BENCH_DIR)/checks_$$run.log; \
	    $(LIMITED) $(SIM_RUN) -I $(CUT_BENCH_DIR)/patched/tb $(addprefix $(CUT_BENCH_DIR)/patched/,$(ECO_BENCH_RTL)) \
	        $(ECO_BENCH_MODELS) $(addprefix $(CUT_BENCH_DIR)/patched/,$(filter-out tb/bseq_tb.sv,$(ECO_BENCH_TB)) $(CUT_BENCH) tb/bseq_tb.sv) \
	        $(SIM_TOP) bseq_tb +test=$$run +period_ns=0.6779 > $$log 2>&1; \
	    code=$$?; \
	    result="$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)"; \
	    peak="$$(sed -n 's/^FIGURE stale_max //p' $$log | tail -1)"; \
	    marks="$$(sed -n 's/^FIGURE late_marks //p' $$log | tail -1)"; \
	    overloaded="$$(sed -n 's/^FIGURE overloaded_cycles //p' $$log | tail -1)"; \
	    lead="$$(sed -n 's/^FIGURE first_lead_min //p' $$log | tail -1)"; \
	    failed="$$(sed -n 's/^SUMMARY \([a-z0-9_]*\) *FAIL.*/\1/p' $$log | sort | tr '\n' ' ')"; \
	    listed="$$(for name in $(CUT_CHECK_MISSES); do grep -qE "^SUMMARY $$name " $$log && echo $$name; done | sort | tr '\n' ' ')"; \
	    checks="$$(grep -cE '^[0-9]+ ERROR \[[a-z0-9_]*\] (partition [0-3] |credit checks:)' $$log)"; \
	    verdict=fail; \
	    test "$$result" = "BENCH PASS" -a -z "$$listed" && verdict=pass; \
	    if [ "$$result" = "BENCH FAIL" -a -n "$$listed" -a "$$failed" = "$$listed" ]; then \
	        verdict="pass but for the listed misses ($$(echo $$listed))"; \
	    fi; \
	    echo "cut-bench-checks: $$run $${result:-no verdict}, $$verdict, credit check errors $$checks, simulator exit $$code, largest stale $${peak:-none}, late gates $${marks:-none}, overloaded cycles $${overloaded:-none}, smallest first-word lead $${lead:-none}"; \
	    test "$$verdict" != fail -a $$code -eq 0 || status=1; \
	done; \
	exit $$status
