# ==========================================================================
# fetch_cycle.mk -- cycle model of the envelope fetch and its cases
# ==========================================================================

FORM                 ?= release
FETCH_CYCLE_DIR      := $(BUILD)/fetch_cycle
FETCH_CYCLE_MODEL    := model/fetch_cycle
FETCH_CYCLE_STUBS    := $(addprefix $(FETCH_CYCLE_MODEL)/stubs/,bseq_pkg.sv clock_gate.sv sram_256x128.sv)
FETCH_CYCLE_BENCH    := $(FETCH_CYCLE_MODEL)/testbench.cpp
FETCH_CYCLE_SOURCES  := $(FETCH_CYCLE_STUBS) $(FETCH_CYCLE_BENCH) $(wildcard $(FETCH_CYCLE_MODEL)/*.py)
FETCH_CYCLE_CASES    := tests/cases/fetch_cycle
FETCH_CYCLE_RUNS     := 200
FETCH_CYCLE_TARGETS  := 6.0,5.0
FETCH_CYCLE_KINDS    := edge,burst,allcut,nocut,short,newburst,steps,full
FETCH_CYCLE_OVER     := 200
FETCH_CYCLE_JOBS     ?= $(THREADS)

# A form is a copy of rtl/ with the RTL patch of 1.1 and the form's own
FETCH_CYCLE_FORMS          := release tick slack held need
FETCH_CYCLE_PATCH_release  := eco/step0_cut.patch
FETCH_CYCLE_PATCH_tick     := rehearsal/cut_need_tick.patch
FETCH_CYCLE_PATCH_slack    := rehearsal/cut_need_slack.patch
FETCH_CYCLE_PATCH_held     := rehearsal/cut_eco_held.patch
FETCH_CYCLE_PATCH_need     := rehearsal/cut_need_order.patch
FETCH_CYCLE_DEFINE_release := FORM_RELEASE
FETCH_CYCLE_DEFINE_tick    := FORM_TICK
FETCH_CYCLE_DEFINE_slack   := FORM_SLACK
FETCH_CYCLE_DEFINE_held    := FORM_HELD
FETCH_CYCLE_DEFINE_need    := FORM_NEED

# 1 build folder, 2 testbench define, 3 envelope_fetch.sv (1 and 3 absolute)
FETCH_CYCLE_BUILD = $(SIM_VERILATE) $(SIM_VERILATE_BUILD) $(SIM_VERILATE_JOBS) 4 $(SIM_TOP) envelope_fetch \
                    $(SIM_VERILATE_CXX) -D$(2) $(abspath $(FETCH_CYCLE_STUBS)) $(3) \
                    $(abspath $(FETCH_CYCLE_BENCH)) $(SIM_VERILATE_DIR) $(1)/obj \
                    $(SIM_VERILATE_EXE) testbench > $(1)/build.log 2>&1 \
                    || { tail -20 $(1)/build.log; exit 1; }

FETCH_CYCLE_SWEEP = $(PYTHON) -m model.fetch_cycle.sweep --jobs $(FETCH_CYCLE_JOBS)
FETCH_CYCLE_CHECK = $(PYTHON) -m model.fetch_cycle.summary

.PHONY: fetch-cycle fetch-cycle-cuts fetch-cycle-cases

ifneq ($(filter fetch-cycle fetch-cycle-cuts,$(MAKECMDGOALS)),)
ifeq ($(filter $(FETCH_CYCLE_FORMS),$(FORM)),)
$(error FORM must be one of $(FETCH_CYCLE_FORMS))
endif
endif

# --------------------------------------------------------------------------
# Forms
# --------------------------------------------------------------------------

define fetch_cycle_form
$(FETCH_CYCLE_DIR)/$(1)/rtl/envelope_fetch.sv: $(wildcard rtl/*.sv) $(ECO_RTL_PATCHES) $(FETCH_CYCLE_PATCH_$(1))
	@rm -rf $(FETCH_CYCLE_DIR)/$(1)/rtl
	@mkdir -p $(FETCH_CYCLE_DIR)/$(1)
	@cp -r rtl $(FETCH_CYCLE_DIR)/$(1)/
	@for patch in $(ECO_RTL_PATCHES) $(FETCH_CYCLE_PATCH_$(1)); do \
	    patch -s -p1 --fuzz=0 -d $(FETCH_CYCLE_DIR)/$(1) < $$$$patch || exit 1; \
	done

$(FETCH_CYCLE_DIR)/$(1)/obj/testbench: $(FETCH_CYCLE_DIR)/$(1)/rtl/envelope_fetch.sv $(FETCH_CYCLE_STUBS) $(FETCH_CYCLE_BENCH)
	@echo "fetch cycle testbench of the $(1) form"
	@rm -rf $(FETCH_CYCLE_DIR)/$(1)/obj
	@$(call FETCH_CYCLE_BUILD,$(CURDIR)/$(FETCH_CYCLE_DIR)/$(1),$(FETCH_CYCLE_DEFINE_$(1)),$(CURDIR)/$(FETCH_CYCLE_DIR)/$(1)/rtl/envelope_fetch.sv)
endef

$(foreach form,$(FETCH_CYCLE_FORMS),$(eval $(call fetch_cycle_form,$(form))))

# The underrun counts and the runs over the rule are findings of the model,
# not a verdict. The target fails only when a run crashes or the summary
# misses or garbles a line.
fetch-cycle: $(FETCH_CYCLE_DIR)/$(FORM)/obj/testbench $(FETCH_CYCLE_SOURCES)
	@rm -rf $(FETCH_CYCLE_DIR)/$(FORM)/runs $(FETCH_CYCLE_DIR)/$(FORM)/summary.txt
	@echo "fetch-cycle: $(FETCH_CYCLE_RUNS) runs a kind at targets $(FETCH_CYCLE_TARGETS)," \
	    "$(FETCH_CYCLE_OVER) over the rule, $(FORM) form"
	@SECONDS=0; status=0; \
	$(FETCH_CYCLE_SWEEP) $(FETCH_CYCLE_DIR)/$(FORM)/obj/testbench --work $(FETCH_CYCLE_DIR)/$(FORM)/runs \
	    --runs $(FETCH_CYCLE_RUNS) --targets $(FETCH_CYCLE_TARGETS) --kinds $(FETCH_CYCLE_KINDS) \
	    --over $(FETCH_CYCLE_OVER) > $(FETCH_CYCLE_DIR)/$(FORM)/summary.txt 2> $(FETCH_CYCLE_DIR)/$(FORM)/sweep.log \
	    || { status=1; tail -5 $(FETCH_CYCLE_DIR)/$(FORM)/sweep.log; }; \
	grep -v "^failing" $(FETCH_CYCLE_DIR)/$(FORM)/summary.txt; \
	$(FETCH_CYCLE_CHECK) $(FETCH_CYCLE_DIR)/$(FORM)/summary.txt --runs $(FETCH_CYCLE_RUNS) \
	    --targets $(FETCH_CYCLE_TARGETS) --kinds $(FETCH_CYCLE_KINDS) --over $(FETCH_CYCLE_OVER) || status=1; \
	echo "fetch-cycle: $(FORM) form in $$SECONDS s, failing scenarios in $(FETCH_CYCLE_DIR)/$(FORM)/runs"; \
	exit $$status

# A cut in every cycle of the fetch of a word of the cut gate
fetch-cycle-cuts: $(FETCH_CYCLE_DIR)/$(FORM)/obj/testbench $(FETCH_CYCLE_SOURCES)
	@rm -rf $(FETCH_CYCLE_DIR)/$(FORM)/cuts
	@SECONDS=0; \
	$(PYTHON) -m model.fetch_cycle.cuts $(FETCH_CYCLE_DIR)/$(FORM)/obj/testbench --work $(FETCH_CYCLE_DIR)/$(FORM)/cuts \
	    --jobs $(FETCH_CYCLE_JOBS) > $(FETCH_CYCLE_DIR)/$(FORM)/cuts.txt; status=$$?; \
	grep -v "^failing" $(FETCH_CYCLE_DIR)/$(FORM)/cuts.txt; \
	echo "fetch-cycle-cuts: $(FORM) form in $$SECONDS s"; \
	exit $$status

# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------


# Each sed script in a form's folder of the cases breaks a copy of that
# form's RTL, and a short sweep must find a lost or misplaced word or a
# failed check on it. The same sweep on the form as patched must find none.
# In the release and slack forms, which lose no word in these runs, an
# underrun also counts as caught and must be absent as patched, and so does
# a run over the rule in which not the youngest gate alone ended early. In
# the held form an underrun can come from the schedule and does not count.
# Each summary_*.sed breaks a copy of the first form's clean summary, which
# the summary check must then refuse. The slack form's cases stay out of the
# default list and run with FETCH_CYCLE_CASE_FORMS=slack.
FETCH_CYCLE_CASE_DIR    := $(FETCH_CYCLE_DIR)/cases
FETCH_CYCLE_CASE_RUNS   := 10
FETCH_CYCLE_CASE_OVER   := 20
FETCH_CYCLE_CASE_ARGS   := --runs $(FETCH_CYCLE_CASE_RUNS) --targets 6.0 --kinds $(FETCH_CYCLE_KINDS) \
                           --over $(FETCH_CYCLE_CASE_OVER)
FETCH_CYCLE_CASE_FORMS  ?= release held
FETCH_CYCLE_STRICT      := release slack
FETCH_CYCLE_MUTANTS     := $(foreach form,$(FETCH_CYCLE_CASE_FORMS), \
                             $(addprefix $(form)/,$(basename $(notdir $(wildcard $(FETCH_CYCLE_CASES)/$(form)/*.sed)))))
# No schedule of the model makes the head of the first-word queue urgent,
# since a timed command comes at least 11 cycles ahead and the model sends
# no start-now command. The mutant that never sets first_urgent survives and
# stays as a listed miss, which must stay clean, so that a stronger schedule
# stops the target until the list is updated.
FETCH_CYCLE_SURVIVORS   := release/first_never_urgent slack/first_never_urgent
FETCH_CYCLE_BREAKS      := $(basename $(notdir $(wildcard $(FETCH_CYCLE_CASES)/summary_*.sed)))
FETCH_CYCLE_CASE_BENCHES := $(foreach form,$(FETCH_CYCLE_CASE_FORMS),$(FETCH_CYCLE_DIR)/$(form)/obj/testbench)

fetch-cycle-cases: $(FETCH_CYCLE_CASE_BENCHES) $(FETCH_CYCLE_SOURCES) $(wildcard $(FETCH_CYCLE_CASES)/*.sed $(FETCH_CYCLE_CASES)/*/*.sed)
	@rm -rf $(FETCH_CYCLE_CASE_DIR)
	@mkdir -p $(FETCH_CYCLE_CASE_DIR)
	@SECONDS=0; status=0; count=0; \
	for name in $(FETCH_CYCLE_MUTANTS); do \
	    form=$${name%%/*}; define=FORM_$$(echo $$form | tr a-z A-Z); \
	    dir=$(CURDIR)/$(FETCH_CYCLE_CASE_DIR)/$$name; mkdir -p $$dir; count=$$((count + 1)); \
	    sed -f $(FETCH_CYCLE_CASES)/$$name.sed $(FETCH_CYCLE_DIR)/$$form/rtl/envelope_fetch.sv > $$dir/envelope_fetch.sv; \
	    if cmp -s $(FETCH_CYCLE_DIR)/$$form/rtl/envelope_fetch.sv $$dir/envelope_fetch.sv; then \
	        echo "$$name: the case changed nothing" > $$dir/build.log; \
	    else \
	        ( $(call FETCH_CYCLE_BUILD,$$dir,$$define,$$dir/envelope_fetch.sv) ) & \
	    fi; \
	    [ $$((count % 2)) -ne 0 ] || wait; \
	done; wait; \
	run() { \
	    name=$$1; expect=$$2; form=$${name%%/*}; dir=$(FETCH_CYCLE_CASE_DIR)/$$name; \
	    case " $(FETCH_CYCLE_STRICT) " in *" $$form "*) count_flag="--underruns-count --over-rule-counts";; \
	        *) count_flag=;; esac; \
	    if [ ! -x $$dir/obj/testbench ]; then \
	        echo "$$name: not built, $$(tail -1 $$dir/build.log)"; status=1; return; \
	    fi; \
	    $(FETCH_CYCLE_SWEEP) $$dir/obj/testbench --work $$dir/runs $(FETCH_CYCLE_CASE_ARGS) --show 1 \
	        > $$dir/summary.txt 2> $$dir/sweep.log; \
	    if $(FETCH_CYCLE_CHECK) $$dir/summary.txt $(FETCH_CYCLE_CASE_ARGS) --expect $$expect $$count_flag \
	            > $$dir/check.log; then \
	        echo "$$name: $$expect as it must be$$3, $$(tail -1 $$dir/check.log | sed 's/^summary: //; s/, PASS$$//')"; \
	    else \
	        echo "$$name: not $$expect"; sed 's/^/    /' $$dir/check.log; status=1; \
	    fi; \
	    [ $$expect = clean ] || { grep -m1 -E "^failing.* ERROR @[0-9]+ (LOST|MISPLACED|FAULT) " $$dir/summary.txt \
	        || grep -m1 -E "^failing.* ERROR @[0-9]+ UNDERRUN " $$dir/summary.txt \
	        || grep -m1 "^failing  over" $$dir/summary.txt; } | sed 's/^failing  /    /'; \
	}; \
	echo "fetch-cycle-cases: an underrun or an over-rule miss counts as caught in the $(filter $(FETCH_CYCLE_STRICT),$(FETCH_CYCLE_CASE_FORMS)) form"; \
	for form in $(FETCH_CYCLE_CASE_FORMS); do \
	    mkdir -p $(FETCH_CYCLE_CASE_DIR)/$$form/patched/obj; \
	    cp $(FETCH_CYCLE_DIR)/$$form/obj/testbench $(FETCH_CYCLE_CASE_DIR)/$$form/patched/obj/; \
	    run $$form/patched clean; \
	    for name in $(FETCH_CYCLE_MUTANTS); do \
	        [ $${name%%/*} = $$form ] || continue; \
	        case " $(FETCH_CYCLE_SURVIVORS) " in *" $$name "*) run $$name clean " (listed miss)";; \
	            *) run $$name caught;; esac; \
	    done; \
	done; \
	clean=$(FETCH_CYCLE_CASE_DIR)/$(firstword $(FETCH_CYCLE_CASE_FORMS))/patched/summary.txt; \
	for name in $(FETCH_CYCLE_BREAKS); do \
	    sed -f $(FETCH_CYCLE_CASES)/$$name.sed $$clean > $(FETCH_CYCLE_CASE_DIR)/$$name.txt; \
	    if cmp -s $$clean $(FETCH_CYCLE_CASE_DIR)/$$name.txt; then \
	        echo "$$name: the case changed nothing"; status=1; \
	    elif $(FETCH_CYCLE_CHECK) $(FETCH_CYCLE_CASE_DIR)/$$name.txt $(FETCH_CYCLE_CASE_ARGS) \
	            > $(FETCH_CYCLE_CASE_DIR)/$$name.log; then \
	        echo "$$name: the summary check PASSED on it"; status=1; \
	    else \
	        echo "$$name: refused as it must be, $$(head -1 $(FETCH_CYCLE_CASE_DIR)/$$name.log | sed 's/^summary: //')"; \
	    fi; \
	done; \
	echo "fetch-cycle-cases: $(words $(FETCH_CYCLE_MUTANTS)) mutants and $(words $(FETCH_CYCLE_BREAKS)) broken summaries in $$SECONDS s"; \
	exit $$status
