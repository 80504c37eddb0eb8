# ==========================================================================
# queue_bench.mk -- host queue cases on the 1.3 RTL and the 1.4 RTL
# ==========================================================================

# The run 'reply' of the bench goes onto a copy of the 1.3 RTL and onto the
# RTL of 1.4. Writes and readbacks at the rule must fail with ENV_QUEUE on
# 1.3 in every partition and pass on 1.4, with fresh words, with rewrites of
# words whose readbacks have replied, and with writes queued behind
# readbacks of words one address bit away. The order cases must pass
# on both, and so must the rewrites ahead of the reply, which judge the
# order alone and report ENV_QUEUE. Every other case of the run must pass on
# both too.
QUEUE_BENCH_DIR   := $(BUILD)/queue/bench
QUEUE_BENCH_FAULT := reply_env_queue_p0 reply_env_queue_p1 reply_env_queue_p2 reply_env_queue_p3 \
                     reply_env_reread_p0 reply_env_reread_p1 reply_env_reread_p2 reply_env_reread_p3 \
                     reply_env_one_bit_p0 reply_env_one_bit_p1 reply_env_one_bit_p2 reply_env_one_bit_p3
QUEUE_BENCH_ORDER := reply_env_read_write reply_env_write_read reply_env_write_twice \
                     reply_env_reads_ahead
QUEUE_BENCH_LIMIT := reply_env_rewrite
QUEUE_BENCH_RUN   := +test=reply +period_ns=0.6779

.PHONY: queue-bench

# The RTL of 1.3 is that of the release with eco/host_queue.patch taken
# back, and runs the same bench.
$(QUEUE_BENCH_DIR)/old.log: $(BENCH_RTL) $(BENCH_TB) tb/bseq_tb.sv $(wildcard tb/*.svh) eco/host_queue.patch sim/kit_cells.sv
	@rm -rf $(QUEUE_BENCH_DIR)/old
	@mkdir -p $(QUEUE_BENCH_DIR)/old
	@cp -r rtl tb $(QUEUE_BENCH_DIR)/old/
	@patch -s -R -p1 --fuzz=0 -d $(QUEUE_BENCH_DIR)/old < eco/host_queue.patch
	@echo "bench run reply on the 1.3 RTL"
	@$(TIME) $(LIMITED) $(SIM_RUN) -I $(QUEUE_BENCH_DIR)/old/tb $(addprefix $(QUEUE_BENCH_DIR)/old/,$(BENCH_RTL)) \
	    $(BENCH_MODELS) $(addprefix $(QUEUE_BENCH_DIR)/old/,$(BENCH_TB) tb/bseq_tb.sv) \
	    $(SIM_TOP) bseq_tb $(QUEUE_BENCH_RUN) > $@.part 2>&1; echo "simulator exit $$?" >> $@.part
	@mv $@.part $@
	@grep -E "^SUMMARY reply_env|NOTE \[reply_env_rewrite\]|^elapsed|^simulator exit" $@ || true

$(QUEUE_BENCH_DIR)/patched.log: $(BENCH_RTL) $(BENCH_TB) tb/bseq_tb.sv $(wildcard tb/*.svh) sim/kit_cells.sv
	@mkdir -p $(QUEUE_BENCH_DIR)
	@echo "bench run reply on the 1.4 RTL"
	@$(TIME) $(LIMITED) $(SIM_RUN) -I tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tb/bseq_tb.sv \
	    $(SIM_TOP) bseq_tb $(QUEUE_BENCH_RUN) > $@.part 2>&1; echo "simulator exit $$?" >> $@.part
	@mv $@.part $@
	@grep -E "^SUMMARY reply_env|NOTE \[reply_env_rewrite\]|^elapsed|^simulator exit" $@ || true

# A case counts by its SUMMARY line, so a run cut short by the watchdog or
# a crash fails here too.
queue-bench: $(QUEUE_BENCH_DIR)/old.log $(QUEUE_BENCH_DIR)/patched.log
	@status=0; \
	old=$(QUEUE_BENCH_DIR)/old.log; new=$(QUEUE_BENCH_DIR)/patched.log; \
	for name in $(QUEUE_BENCH_FAULT); do \
	    grep -qE "^SUMMARY $$name +FAIL" $$old \
	        || { echo "queue-bench: $$name does not fail on the 1.3 RTL"; status=1; }; \
	    grep -q "ERROR \[$$name\] .*ERROR shows .*ENV_QUEUE" $$old \
	        || { echo "queue-bench: $$name shows no ENV_QUEUE on the 1.3 RTL"; status=1; }; \
	done; \
	for log in $$old $$new; do \
	    grep -q "^SUMMARY" $$log || { echo "queue-bench: reply ended without a summary in $$log"; status=1; }; \
	    for name in $(QUEUE_BENCH_FAULT) $(QUEUE_BENCH_ORDER) $(QUEUE_BENCH_LIMIT); do \
	        grep -qE "^SUMMARY $$name " $$log || { echo "queue-bench: $$name did not run in $$log"; status=1; }; \
	    done; \
	    for name in $$(sed -n 's/^SUMMARY \([a-z0-9_]*\) .*/\1/p' $$log); do \
	        case " $(QUEUE_BENCH_FAULT) " in *" $$name "*) [ $$log = $$old ] && continue;; esac; \
	        grep -qE "^SUMMARY $$name +PASS" $$log || { echo "queue-bench: $$name fails in $$log"; status=1; }; \
	    done; \
	done; \
	grep -q "^BENCH PASS" $$new || { echo "queue-bench: reply does not pass on the 1.4 RTL"; status=1; }; \
	grep -q "^simulator exit 0" $$new || { echo "queue-bench: the simulator failed on the 1.4 RTL"; status=1; }; \
	for log in $$old $$new; do \
	    sed -n "s/.*NOTE \[$(QUEUE_BENCH_LIMIT)\] \(partition [0-3]: ENV_QUEUE [a-z]*\).*/queue-bench: $$(basename $$log .log) \1/p" $$log; \
	done; \
	test $$status -eq 0 && echo "queue-bench: PASS (1.3 RTL loses writes at the rule with ENV_QUEUE, 1.4 RTL passes, order kept on both)"; \
	exit $$status
