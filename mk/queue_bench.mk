# ==========================================================================
# queue_bench.mk -- host queue cases on the 1.3, 1.4, 1.5 and mended RTL
# ==========================================================================

# The run 'reply' of the bench goes onto copies of the 1.3, 1.4 and 1.5 RTL
# and onto rtl/, which holds the mended host queue. The 1.5 RTL is rtl/ with
# QUEUE_ROOM_PATCH taken back, the 1.4 RTL is that with QUEUE_HELD_PATCH
# taken back as well, and the 1.3 RTL is that with eco/host_queue.patch
# taken back too.
#
# Writes and readbacks at the rule must fail with ENV_QUEUE on 1.3 in every
# partition, with fresh words, with rewrites of words whose readbacks have
# replied, and with writes queued behind readbacks of words one address bit
# away. Rewrites of words whose readbacks are still queued must fail with
# ENV_QUEUE on 1.3 and 1.4, because there a write waits for the readbacks
# of its own word and the writes behind it fill the queue. The seeded
# random mix of readbacks and writes over a few words meets such rewrites
# too and must fail the same way. The room streams, two or three readbacks
# and a rewrite of each word while the host has reply room, must fail with
# ENV_QUEUE on 1.5, whose reply pause gave the room back while writes still
# waited, and a readback followed at once by seven ENV_READs must miss its
# first-word bound on 1.5, whose pause held it. Every other case of the
# run, the order cases among them, must pass on all four, and the mended RTL
# must pass the whole run.
QUEUE_BENCH_DIR   := $(BUILD)/queue/bench
QUEUE_ROOM_PATCH  := eco/host_queue_room.patch
QUEUE_HELD_PATCH  := eco/host_queue_held.patch
QUEUE_BENCH_FAULT := reply_env_queue_p0 reply_env_queue_p1 reply_env_queue_p2 reply_env_queue_p3 \
                     reply_env_reread_p0 reply_env_reread_p1 reply_env_reread_p2 reply_env_reread_p3 \
                     reply_env_one_bit_p0 reply_env_one_bit_p1 reply_env_one_bit_p2 reply_env_one_bit_p3
QUEUE_BENCH_HELD  := reply_env_rewrite_stream_p0 reply_env_rewrite_stream_p1 \
                     reply_env_rewrite_stream_p2 reply_env_rewrite_stream_p3 \
                     reply_env_reads_rewrite_p0 reply_env_reads_rewrite_p1 \
                     reply_env_reads_rewrite_p2 reply_env_reads_rewrite_p3 \
                     reply_env_rewrite \
                     reply_env_random_p0 reply_env_random_p1 reply_env_random_p2 reply_env_random_p3
QUEUE_BENCH_ROOM  := reply_env_room_stream_r2_p0 reply_env_room_stream_r2_p1 \
                     reply_env_room_stream_r2_p2 reply_env_room_stream_r2_p3 \
                     reply_env_room_stream_r3_p0 reply_env_room_stream_r3_p1 \
                     reply_env_room_stream_r3_p2 reply_env_room_stream_r3_p3
QUEUE_BENCH_BOUND := reply_first_word_table reply_first_word_preset reply_first_word_env \
                     reply_first_word_env_rule_p0 reply_first_word_env_rule_p1 \
                     reply_first_word_env_rule_p2 reply_first_word_env_rule_p3
QUEUE_BENCH_ORDER := reply_env_read_write reply_env_write_read reply_env_write_twice \
                     reply_env_reads_ahead
QUEUE_BENCH_RUN   := +test=reply +period_ns=0.6779

.PHONY: queue-bench

# Without the patches of the mended queues no older RTL can be made, so
# their absence fails the rule, also over logs of an earlier run.
$(QUEUE_ROOM_PATCH) $(QUEUE_HELD_PATCH):
	@echo "queue-bench: $@ is missing, so the older RTL cannot be made from rtl/"; exit 1

# Copy of rtl/ and tb/ with the patches taken back in the order given
define queue_bench_copy
$(QUEUE_BENCH_DIR)/$(1).log: $(BENCH_RTL) $(BENCH_TB) tb/bseq_tb.sv $(wildcard tb/*.svh) $(2) sim/kit_cells.sv
	@rm -rf $(QUEUE_BENCH_DIR)/$(1)
	@mkdir -p $(QUEUE_BENCH_DIR)/$(1)
	@cp -r rtl tb $(QUEUE_BENCH_DIR)/$(1)/
	@for patch in $(2); do \
	    patch -s -R -p1 --fuzz=0 -d $(QUEUE_BENCH_DIR)/$(1) < $$$$patch || exit 1; \
	done
	@echo "bench run reply on the $(3) RTL"
	@$(TIME) $(LIMITED) $(SIM_RUN) -I $(QUEUE_BENCH_DIR)/$(1)/tb $(addprefix $(QUEUE_BENCH_DIR)/$(1)/,$(BENCH_RTL)) \
	    $(BENCH_MODELS) $(addprefix $(QUEUE_BENCH_DIR)/$(1)/,$(BENCH_TB) tb/bseq_tb.sv) \
	    $(SIM_TOP) bseq_tb $(QUEUE_BENCH_RUN) > $$@.part 2>&1; echo "simulator exit $$$$?" >> $$@.part
	@mv $$@.part $$@
	@grep -E "^SUMMARY reply_|NOTE \[reply_env_rewrite\]|^elapsed|^simulator exit" $$@ || true
endef

$(eval $(call queue_bench_copy,release13,$(QUEUE_ROOM_PATCH) $(QUEUE_HELD_PATCH) eco/host_queue.patch,1.3))
$(eval $(call queue_bench_copy,release14,$(QUEUE_ROOM_PATCH) $(QUEUE_HELD_PATCH),1.4))
$(eval $(call queue_bench_copy,release15,$(QUEUE_ROOM_PATCH),1.5))

$(QUEUE_BENCH_DIR)/mended.log: $(BENCH_RTL) $(BENCH_TB) tb/bseq_tb.sv $(wildcard tb/*.svh) sim/kit_cells.sv
	@mkdir -p $(QUEUE_BENCH_DIR)
	@echo "bench run reply on the mended RTL"
	@$(TIME) $(LIMITED) $(SIM_RUN) -I tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tb/bseq_tb.sv \
	    $(SIM_TOP) bseq_tb $(QUEUE_BENCH_RUN) > $@.part 2>&1; echo "simulator exit $$?" >> $@.part
	@mv $@.part $@
	@grep -E "^SUMMARY reply_|NOTE \[reply_env_rewrite\]|^elapsed|^simulator exit" $@ || true

# A case counts by its SUMMARY line, so a run cut short by the watchdog or
# a crash fails here too.
queue-bench: $(QUEUE_BENCH_DIR)/release13.log $(QUEUE_BENCH_DIR)/release14.log \
             $(QUEUE_BENCH_DIR)/release15.log $(QUEUE_BENCH_DIR)/mended.log
	@status=0; \
	old=$(QUEUE_BENCH_DIR)/release13.log; held=$(QUEUE_BENCH_DIR)/release14.log; \
	paused=$(QUEUE_BENCH_DIR)/release15.log; new=$(QUEUE_BENCH_DIR)/mended.log; \
	for name in $(QUEUE_BENCH_FAULT); do \
	    grep -qE "^SUMMARY $$name +FAIL" $$old \
	        || { echo "queue-bench: $$name does not fail on the 1.3 RTL"; status=1; }; \
	    grep -q "ERROR \[$$name\] .*ERROR shows .*ENV_QUEUE" $$old \
	        || { echo "queue-bench: $$name shows no ENV_QUEUE on the 1.3 RTL"; status=1; }; \
	done; \
	for log in $$old $$held; do \
	    for name in $(QUEUE_BENCH_HELD); do \
	        grep -qE "^SUMMARY $$name +FAIL" $$log \
	            || { echo "queue-bench: $$name does not fail in $$log"; status=1; }; \
	        grep -q "ERROR \[$$name\] .*ERROR shows .*ENV_QUEUE" $$log \
	            || { echo "queue-bench: $$name shows no ENV_QUEUE in $$log"; status=1; }; \
	    done; \
	done; \
	for name in $(QUEUE_BENCH_ROOM); do \
	    grep -qE "^SUMMARY $$name +FAIL" $$paused \
	        || { echo "queue-bench: $$name does not fail on the 1.5 RTL"; status=1; }; \
	    grep -q "ERROR \[$$name\] .*ERROR shows .*ENV_QUEUE" $$paused \
	        || { echo "queue-bench: $$name shows no ENV_QUEUE on the 1.5 RTL"; status=1; }; \
	done; \
	for name in $(QUEUE_BENCH_BOUND); do \
	    grep -qE "^SUMMARY $$name +FAIL" $$paused \
	        || { echo "queue-bench: $$name does not fail on the 1.5 RTL"; status=1; }; \
	done; \
	for log in $$old $$held $$paused $$new; do \
	    grep -q "^SUMMARY" $$log || { echo "queue-bench: reply ended without a summary in $$log"; status=1; }; \
	    for name in $(QUEUE_BENCH_FAULT) $(QUEUE_BENCH_HELD) $(QUEUE_BENCH_ROOM) $(QUEUE_BENCH_BOUND) \
	                $(QUEUE_BENCH_ORDER); do \
	        grep -qE "^SUMMARY $$name " $$log || { echo "queue-bench: $$name did not run in $$log"; status=1; }; \
	    done; \
	    for name in $$(sed -n 's/^SUMMARY \([a-z0-9_]*\) .*/\1/p' $$log); do \
	        case " $(QUEUE_BENCH_FAULT) " in *" $$name "*) [ $$log = $$old ] && continue;; esac; \
	        case " $(QUEUE_BENCH_HELD) " in *" $$name "*) [ $$log = $$old -o $$log = $$held ] && continue;; esac; \
	        case " $(QUEUE_BENCH_ROOM) " in *" $$name "*) [ $$log != $$new ] && continue;; esac; \
	        case " $(QUEUE_BENCH_BOUND) " in *" $$name "*) [ $$log = $$paused ] && continue;; esac; \
	        grep -qE "^SUMMARY $$name +PASS" $$log || { echo "queue-bench: $$name fails in $$log"; status=1; }; \
	    done; \
	done; \
	grep -q "^BENCH PASS" $$new || { echo "queue-bench: reply does not pass on the mended RTL"; status=1; }; \
	grep -q "^simulator exit 0" $$new || { echo "queue-bench: the simulator failed on the mended RTL"; status=1; }; \
	for log in $$old $$held $$paused $$new; do \
	    sed -n "s/.*NOTE \[reply_env_rewrite\] \(partition [0-3]: ENV_QUEUE [a-z]*\).*/queue-bench: $$(basename $$log .log) \1/p" $$log; \
	    sed -n "s/.*NOTE \[\(reply_first_word_[a-z0-9_]*\)\] \(.*\)/queue-bench: $$(basename $$log .log) \1 \2/p" $$log; \
	done; \
	test $$status -eq 0 && echo "queue-bench: PASS (1.3, 1.4 and 1.5 RTL lose writes with ENV_QUEUE, 1.5 misses the reply bound, the mended RTL passes, order kept on all four)"; \
	exit $$status

# A core reset that rises in the host cycle of a write waiting in the RAM's
# write data register must leave that word with its old value or the
# write's, never another write's. A readback that finds the queue empty in
# entry 7 must reply no later than an idle readback while seven later ones
# wait in entries 0 to 6. Both cases read the fetch's hierarchy, so they run
# on the mended RTL alone.
QUEUE_RESET_CASES := queue_reset_head_write_p0 queue_reset_head_write_p1 \
                     queue_reset_head_write_p2 queue_reset_head_write_p3
QUEUE_FIRST_CASES := queue_first_p0 queue_first_p1 queue_first_p2 queue_first_p3

.PHONY: queue-reset-bench

$(QUEUE_BENCH_DIR)/reset.log: $(BENCH_RTL) $(BENCH_TB) tb/bseq_tb.sv $(wildcard tb/*.svh) sim/kit_cells.sv
	@mkdir -p $(QUEUE_BENCH_DIR)
	@echo "bench run queue_reset on the mended RTL"
	@$(TIME) $(LIMITED) $(SIM_RUN) $(SIM_DEFINE) QUEUE_PROBES -I tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) \
	    tb/bseq_tb.sv $(SIM_TOP) bseq_tb +test=queue_reset +period_ns=0.6779 > $@.part 2>&1; \
	    echo "simulator exit $$?" >> $@.part
	@mv $@.part $@

queue-reset-bench: $(QUEUE_BENCH_DIR)/reset.log
	@status=0; \
	for name in $(QUEUE_RESET_CASES); do \
	    grep -qE "^SUMMARY $$name +PASS" $< || { echo "queue-reset-bench: $$name did not pass"; status=1; }; \
	    grep -q "NOTE \[$$name\] reset high in the write's host cycle: 1" $< \
	        || { echo "queue-reset-bench: $$name did not meet the write's host cycle"; status=1; }; \
	done; \
	for name in $(QUEUE_FIRST_CASES); do \
	    grep -qE "^SUMMARY $$name +PASS" $< || { echo "queue-reset-bench: $$name did not pass"; status=1; }; \
	done; \
	grep -q "^BENCH PASS" $< || { echo "queue-reset-bench: the run does not pass"; status=1; }; \
	grep -q "^simulator exit 0" $< || { echo "queue-reset-bench: the simulator failed"; status=1; }; \
	test $$status -eq 0 && echo "queue-reset-bench: PASS (a core reset in the head write's host cycle keeps every word, a first readback goes ahead of later ones)"; \
	exit $$status
