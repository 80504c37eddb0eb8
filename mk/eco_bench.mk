# ==========================================================================
# eco_bench.mk -- ECO bench cases on the 1.0 RTL and the patched RTL
# ==========================================================================

# The bench patches alone go onto a copy of the 1.0 RTL, and every patch
# onto a second copy. The run 'limits' must fail with UNDERRUN on the first
# and pass on the second, which shows that the new cases see the fault.
ECO_BENCH_DIR   := $(BUILD)/eco/bench
ECO_RTL_PATCHES := $(filter-out eco/bench_%,$(ECO_PATCHES))
ECO_TB_PATCHES  := $(filter eco/bench_%,$(ECO_PATCHES))
ECO_BENCH_RTL   := $(shell $(PYTHON) scripts/design_files.py designs/bseq_top.json)
ECO_BENCH_TB    := tb/bseq_tb_pkg.sv tb/lane_driver.sv tb/reply_sink.sv tb/dac_monitor.sv tb/bseq_tb.sv
ECO_BENCH_MODELS = sim/kit_cells.sv $(sort $(wildcard sim/macros/*.v))
ECO_BENCH_RUN   := +test=limits +period_ns=0.6779

.PHONY: eco-bench

define eco_bench_copy
$(ECO_BENCH_DIR)/$(1).log: $(ECO_BENCH_RTL) $(wildcard tb/*.sv tb/*.svh) $(2) \
                           $(wildcard tests/cases/bursts/*.txt) sim/kit_cells.sv
	@rm -rf $(ECO_BENCH_DIR)/$(1)
	@mkdir -p $(ECO_BENCH_DIR)/$(1)
	@cp -r rtl tb $(ECO_BENCH_DIR)/$(1)/
	@for patch in $(2); do \
	    patch -s -p1 --fuzz=0 -d $(ECO_BENCH_DIR)/$(1) < $$$$patch || exit 1; \
	done
	@echo "bench run limits on the $(3)"
	@$(LIMITED) $(SIM_RUN) -I $(ECO_BENCH_DIR)/$(1)/tb $(addprefix $(ECO_BENCH_DIR)/$(1)/,$(ECO_BENCH_RTL)) \
	    $(ECO_BENCH_MODELS) $(addprefix $(ECO_BENCH_DIR)/$(1)/,$(ECO_BENCH_TB)) \
	    $(SIM_TOP) bseq_tb $(ECO_BENCH_RUN) > $$@.part 2>&1; true
	@mv $$@.part $$@
	@grep -E "^SUMMARY" $$@ || true
endef

$(eval $(call eco_bench_copy,old,$(ECO_TB_PATCHES),1.0 RTL))
$(eval $(call eco_bench_copy,patched,$(ECO_TB_PATCHES) $(ECO_RTL_PATCHES),patched RTL))

eco-bench: $(ECO_BENCH_DIR)/old.log $(ECO_BENCH_DIR)/patched.log
	@status=0; \
	grep -q "^BENCH PASS" $(ECO_BENCH_DIR)/patched.log \
	    || { echo "eco-bench: limits fails on the patched RTL"; status=1; }; \
	grep -q "^BENCH FAIL" $(ECO_BENCH_DIR)/old.log && grep -q "ERROR shows UNDERRUN" $(ECO_BENCH_DIR)/old.log \
	    || { echo "eco-bench: limits shows no UNDERRUN on the 1.0 RTL"; status=1; }; \
	test $$status -eq 0 && echo "eco-bench: PASS (1.0 RTL fails, patched RTL passes)"; \
	exit $$status

# The partition's RTL is the release's, so its mutant draw is too. This
# run gives that draw the patched bench and the patched level above.
ECO_PART_BENCH := $(BUILD)/eco/part_bench

.PHONY: eco-part-mutants

eco-part-mutants: $(ECO_SRC)/patches.txt scripts/eco_design.py
	@rm -rf $(ECO_PART_BENCH)
	@mkdir -p $(ECO_PART_BENCH)
	@$(PYTHON) scripts/eco_design.py designs/bseq_part.json $(ECO_PART_BENCH)/bseq_part.json \
	    --root $(ECO_SRC) --data $(ECO_DATA)
	@sed -e 's|^design = .*|design = "$(ECO_PART_BENCH)/bseq_part.json"|' signoff/bseq_part.toml \
	    > $(ECO_PART_BENCH)/bseq_part.toml
	$(SIGNOFF) run $(ECO_PART_BENCH)/bseq_part.toml --only design,bench,coverage,mutants \
	    --out $(ECO_PART_BENCH)/run
