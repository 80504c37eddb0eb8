# ==========================================================================
# checks.mk -- project checks beside sign-off
# ==========================================================================

include tools/checks.mk

# --------------------------------------------------------------------------
# Levels under check
# --------------------------------------------------------------------------

# SPARE=1 takes both levels from the spare insertion, with the RTL of the
# release, and writes every report under build/spare/checks.
SPARE ?= 0

ifeq ($(SPARE),1)
TOP_TREE    := $(BUILD)/spare
PART_TREE   := $(BUILD)/spare
CHECKS_NAME := checks-spare
else
TOP_TREE    := $(BUILD)
PART_TREE   := $(BUILD)
CHECKS_NAME := checks
endif
SYNTH_TREE  := $(BUILD)
SOURCES     :=
TOP_RTL     := $(bseq_top_RTL)

CHECK_STAGE   ?= final
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_DIR     := $(TOP_TREE)/checks
STAGE_DIR     := $(CHECK_DIR)/$(CHECK_STAGE)
FLAT_DIR      := $(STAGE_DIR)/flat
CHECK_MODES   := func shift
CHECK_CORNERS := SS FF
LIMITED       := timeout $(CHECK_TIMEOUT)
KIT_VERILOG   := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS    := $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v)) $(KIT_VERILOG)/empty.v
MACRO_MODELS  := $(sort $(wildcard $(SOURCES)sim/macros/*.v))
PACKAGE       := $(SOURCES)rtl/bseq_pkg.sv

CHECKS := check-flat-timing check-clocks check-gray check-utilization check-slvt \
          check-reset-x check-scan-shift

export CHECK_THREADS

.PHONY: checks checks-spare check-cases $(CHECKS)

# --------------------------------------------------------------------------
# Layout inputs
# --------------------------------------------------------------------------

# Layout files are named by absolute path, so that no check ever starts a
# stage of the flow. A missing file stops its check.
level_tree = $(if $(filter bseq_top,$(1)),$(TOP_TREE),$(PART_TREE))
synth_tree = $(if $(filter bseq_top,$(1)),$(SYNTH_TREE),$(BUILD))
level_dir  = $(CURDIR)/$(call level_tree,$(1))/$(1)/$(CHECK_STAGE)
level_def  = $(call level_dir,$(1))/$(1).def
lower      = $(subst S,s,$(subst F,f,$(1)))

ifeq ($(CHECK_STAGE),final)
level_netlist    = $(call level_dir,$(1))/$(1).v
level_spef       = $(call level_dir,$(1))/$(1)_$(call lower,$(2)).spef
CHECK_PARASITICS := extracted
else
level_netlist    = $(STAGE_DIR)/$(1).v
level_spef       = $(STAGE_DIR)/$(1).spef
CHECK_PARASITICS := placement-estimate
endif
CHECK_CLOCKS := $(if $(filter floorplan place stitch,$(CHECK_STAGE)),ideal,propagated)

# Netlist and placement estimates of a stage before the final one
define stage_estimates
$(STAGE_DIR)/$(1).v $(STAGE_DIR)/$(1).spef &: $(call level_dir,$(1))/$(1).odb scripts/export_estimates.tcl
	@mkdir -p $$(@D)
	@echo "estimates of $(1) at $(CHECK_STAGE)"
	@DESIGN=$(1) STAGE=$(CHECK_STAGE) OUT_DIR=$$(@D) SDC_FILE=constraints/$(1).func.sdc \
	    $(LIMITED) $(PNR_RUN) scripts/export_estimates.tcl > $$(@D)/export_$(1).log 2>&1 \
	    || { tail -20 $$(@D)/export_$(1).log; exit 1; }
endef

ifneq ($(CHECK_STAGE),final)
$(eval $(call stage_estimates,bseq_part))
$(eval $(call stage_estimates,bseq_top))
endif

# --------------------------------------------------------------------------
# Flat timing sessions
# --------------------------------------------------------------------------

# One session a mode and corner. The functional sessions also measure the
# clock trees and the elastic buffer crossings.
define flat_session
FLAT_$(1)_$(2) := $(FLAT_DIR)/session_$(1)_$(2).rpt $(FLAT_DIR)/slack_$(1)_$(2).rpt \
    $(FLAT_DIR)/annotation_$(1)_$(2).rpt \
    $(if $(filter func,$(1)),$(FLAT_DIR)/clocks_$(2).rpt $(FLAT_DIR)/gray_$(2).rpt)

$$(FLAT_$(1)_$(2)) &: $(call level_netlist,bseq_top) $(call level_netlist,bseq_part) \
        $(call level_spef,bseq_top,$(2)) $(call level_spef,bseq_part,$(2)) \
        constraints/bseq_top.$(1).sdc constraints/bseq_part.$(1).sdc \
        scripts/flat_timing.tcl scripts/gray_buses.tcl flow/lib/platform.tcl
	@mkdir -p $(FLAT_DIR)
	@rm -f $$(FLAT_$(1)_$(2))
	@echo "flat timing, $(1) mode, $(2) corner, $(CHECK_STAGE)"
	@MODE=$(1) CORNER=$(2) CLOCKS=$(CHECK_CLOCKS) PARASITICS=$(CHECK_PARASITICS) OUT_DIR=$(FLAT_DIR) \
	    TOP_NETLIST=$(call level_netlist,bseq_top) PART_NETLIST=$(call level_netlist,bseq_part) \
	    TOP_SPEF=$(call level_spef,bseq_top,$(2)) PART_SPEF=$(call level_spef,bseq_part,$(2)) \
	    $(LIMITED) $(PNR_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/flat_$(1)_$(2).log; rm -f $$(FLAT_$(1)_$(2)); exit 1; }
endef

$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

check-flat-timing: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(FLAT_$(mode)_$(corner))))
	@$(PYTHON) scripts/check_flat_timing.py --dir $(FLAT_DIR) --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) \
	    | tee $(STAGE_DIR)/flat_timing.rpt; exit $${PIPESTATUS[0]}

check-clocks: $(foreach corner,$(CHECK_CORNERS),$(FLAT_func_$(corner)))
	@$(PYTHON) scripts/check_clocks.py --dir $(FLAT_DIR) --corners $(CHECK_CORNERS) --sdc constraints/*.sdc \
	    | tee $(STAGE_DIR)/clocks.rpt; exit $${PIPESTATUS[0]}

check-gray: $(foreach corner,$(CHECK_CORNERS),$(FLAT_func_$(corner)))
	@$(PYTHON) scripts/check_gray.py --dir $(FLAT_DIR) --corners $(CHECK_CORNERS) --report $(STAGE_DIR)/gray_bus.rpt

# --------------------------------------------------------------------------
# Utilization and threshold voltages
# --------------------------------------------------------------------------

# The targets are the starting utilizations of the floorplan, so they are
# judged on the placed DEFs. The clock trees and hold repair add cells
# afterwards, and the figures of the stage under check are only reported.
# With spares the starting utilization is that of the placed DEFs, and the
# spares' area is reported apart by the spare report.

check-utilization:
	@mkdir -p $(STAGE_DIR)
	@$(PYTHON) scripts/check_utilization.py --part-def $(BUILD)/bseq_part/place/bseq_part.def \
	    --top-def $(BUILD)/bseq_top/place/bseq_top.def | tee $(STAGE_DIR)/utilization.rpt; \
	status=$${PIPESTATUS[0]}; \
	$(PYTHON) scripts/check_utilization.py --report-only --part-def $(call level_def,bseq_part) \
	    --top-def $(call level_def,bseq_top) | tee -a $(STAGE_DIR)/utilization.rpt; \
	test $${PIPESTATUS[0]} -eq 0 -a $$status -eq 0

check-slvt:
	@mkdir -p $(STAGE_DIR)
	@$(PYTHON) scripts/check_slvt.py --part-def $(call level_def,bseq_part) \
	    --top-def $(call level_def,bseq_top) | tee $(STAGE_DIR)/slvt.rpt; exit $${PIPESTATUS[0]}

# --------------------------------------------------------------------------
# Four-state reset
# --------------------------------------------------------------------------

RESET_DIR     ?= $(CHECK_DIR)/reset_x
RESET_RTL     ?= $(TOP_RTL)
RESET_BENCH   := $(SOURCES)tb/reset_xcheck_tb.sv
SYNTH_NETLIST := $(foreach level,bseq_part bseq_top,$(CURDIR)/$(call synth_tree,$(level))/$(level)/synth/$(level).v)
KIT_LIBRARY   := $(foreach model,$(KIT_MODELS),$(SIM_LIBRARY) $(model))
RESET_RUNS    ?= rtl gates

# RTL, then the synthesized netlists with the kit's cell models
$(RESET_DIR)/rtl.log: $(RESET_RTL) $(SOURCES)sim/kit_cells.sv $(MACRO_MODELS) $(RESET_BENCH)
	@mkdir -p $(@D)
	@echo "four-state reset, RTL"
	@$(LIMITED) $(SIM_RUN) $(RESET_RTL) $(SOURCES)sim/kit_cells.sv $(MACRO_MODELS) $(RESET_BENCH) \
	    $(SIM_TOP) reset_xcheck_tb > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	@mv $@.part $@

$(RESET_DIR)/gates.log: $(SYNTH_NETLIST) $(MACRO_MODELS) $(RESET_BENCH) scripts/scan_cell_aliases.py
	@mkdir -p $(@D)
	@echo "four-state reset, synthesized netlists"
	@$(PYTHON) scripts/scan_cell_aliases.py $(@D)/aliases.v --kit $(KIT_MODELS) --netlists $(SYNTH_NETLIST)
	@$(LIMITED) $(SIM_RUN) $(SIM_GATES) $(KIT_LIBRARY) $(@D)/aliases.v $(PACKAGE) $(SYNTH_NETLIST) \
	    $(MACRO_MODELS) $(RESET_BENCH) $(SIM_TOP) reset_xcheck_tb > $@.part 2>&1 \
	    || { tail -20 $@.part; exit 1; }
	@mv $@.part $@

check-reset-x: $(foreach run,$(RESET_RUNS),$(RESET_DIR)/$(run).log)
	@status=0; for run in $(RESET_RUNS); do \
	    echo "$$run:"; \
	    $(PYTHON) scripts/check_sim_log.py $(RESET_DIR)/$$run.log --name reset_xcheck || status=1; \
	done; exit $$status

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------

SCAN_DIR      ?= $(STAGE_DIR)/scan
SCAN_PART     ?= $(call level_netlist,bseq_part)
SCAN_TOP      ?= $(call level_netlist,bseq_top)
SCAN_NETLISTS := $(SCAN_PART) $(SCAN_TOP)

# The chains are traced first, and the simulation runs even when the trace
# finds a break, so that a broken chain is seen in both.
check-scan-shift: $(SCAN_NETLISTS) $(MACRO_MODELS) $(SOURCES)tb/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	@echo "scan shift, $(CHECK_STAGE) netlists"
	@status=0; \
	$(PYTHON) scripts/scan_chains.py --top $(SCAN_TOP) --part $(SCAN_PART) \
	    --kit $(KIT_MODELS) --macros $(SRAMS) --report $(SCAN_DIR)/chains.rpt \
	    --plusargs $(SCAN_DIR)/chains.args || status=1; \
	test -f $(SCAN_DIR)/chains.args || exit 1; \
	$(PYTHON) scripts/scan_cell_aliases.py $(SCAN_DIR)/aliases.v --kit $(KIT_MODELS) \
	    --netlists $(SCAN_NETLISTS) || exit 1; \
	$(LIMITED) $(SIM_RUN) $(SIM_GATES) $(KIT_LIBRARY) $(SCAN_DIR)/aliases.v $(PACKAGE) $(SCAN_NETLISTS) \
	    $(MACRO_MODELS) $(SOURCES)tb/scan_shift_tb.sv $(SIM_TOP) scan_shift_tb $(SIM_ARGS_FILE) $(SCAN_DIR)/chains.args \
	    > $(SCAN_DIR)/sim.log 2>&1 || status=1; \
	$(PYTHON) scripts/check_sim_log.py $(SCAN_DIR)/sim.log --name scan_shift --results 36 || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

# Every check runs, and the group fails if any one does.
checks:
	@status=0; failed=""; \
	for check in $(CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if test $$status -eq 0; then echo "$(CHECKS_NAME): PASS"; else echo "$(CHECKS_NAME): FAIL$$failed"; fi; \
	exit $$status

checks-spare:
	@$(MAKE) --no-print-directory checks SPARE=1

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# Each check must fail on its case under tests/cases, with the message
# given here. The Gray and scan cases break a copy of the stage's own
# report or partition netlist. Until the read pointer is in the layout,
# the Gray cases copy the write pointer rows as its stand-in, and the
# completed report must pass.
CASES    := tests/cases
CASE_DIR := $(CHECK_DIR)/cases

check-cases: $(FLAT_func_SS)
	@mkdir -p $(CASE_DIR); status=0; \
	expect() { \
	    name=$$1; message=$$2; shift 2; \
	    if "$$@" > $(CASE_DIR)/$$name.log 2>&1; then \
	        echo "$$name: PASSED on its bad input"; status=1; \
	    elif grep -q -- "$$message" $(CASE_DIR)/$$name.log; then \
	        echo "$$name: fails as it must: $$(grep -- "$$message" $(CASE_DIR)/$$name.log | head -1)"; \
	    else \
	        echo "$$name: failed without '$$message', see $(CASE_DIR)/$$name.log"; status=1; \
	    fi; \
	}; \
	expect flat-timing "FAIL func SS setup core_clk" $(PYTHON) scripts/check_flat_timing.py \
	    --dir $(CASES)/flat_timing --modes func --corners SS; \
	expect clocks "FAIL SS core_clk: skew" $(PYTHON) scripts/check_clocks.py \
	    --dir $(CASES)/clocks --corners SS --sdc constraints/*.sdc; \
	expect clocks-cut "cannot check" $(PYTHON) scripts/check_clocks.py \
	    --dir $(CASES)/clocks_cut --corners SS --sdc constraints/*.sdc; \
	for case in gray gray_missing gray_complete; do \
	    mkdir -p $(CASE_DIR)/$$case; cp $(FLAT_DIR)/session_func_SS.rpt $(CASE_DIR)/$$case; \
	done; \
	awk -f $(CASES)/gray/read_pointer.awk $(FLAT_DIR)/gray_SS.rpt > $(CASE_DIR)/gray_complete/gray_SS.rpt; \
	awk -f $(CASES)/gray/slow_bit.awk $(CASE_DIR)/gray_complete/gray_SS.rpt > $(CASE_DIR)/gray/gray_SS.rpt; \
	awk -f $(CASES)/gray/no_read_pointer.awk $(CASE_DIR)/gray_complete/gray_SS.rpt \
	    > $(CASE_DIR)/gray_missing/gray_SS.rpt; \
	expect gray "FAIL SS u_part2 head: delay" $(PYTHON) scripts/check_gray.py \
	    --dir $(CASE_DIR)/gray --corners SS --report $(CASE_DIR)/gray/gray_bus.rpt; \
	expect gray-missing "FAIL SS u_part1 rd_gray: missing" $(PYTHON) scripts/check_gray.py \
	    --dir $(CASE_DIR)/gray_missing --corners SS --report $(CASE_DIR)/gray_missing/gray_bus.rpt; \
	if $(PYTHON) scripts/check_gray.py --dir $(CASE_DIR)/gray_complete --corners SS \
	        --report $(CASE_DIR)/gray_complete/gray_bus.rpt > $(CASE_DIR)/gray-complete.log 2>&1; then \
	    echo "gray-complete: passes with both pointers as it must"; \
	else \
	    echo "gray-complete: failed, see $(CASE_DIR)/gray-complete.log"; status=1; \
	fi; \
	expect utilization "FAIL partition utilization" $(PYTHON) scripts/check_utilization.py \
	    --levels bseq_part --part-def $(CASES)/utilization/bseq_part.def; \
	expect slvt "FAIL bseq_part SLVT share" $(PYTHON) scripts/check_slvt.py \
	    --part-def $(CASES)/slvt/bseq_part.def --top-def $(CASES)/slvt/bseq_top.def; \
	expect reset-x "reset_xcheck: FAIL" $(MAKE) --no-print-directory check-reset-x RESET_RUNS=rtl \
	    RESET_RTL="rtl/bseq_pkg.sv $(CASES)/reset_x/bseq_top.sv" RESET_DIR=$(CASE_DIR)/reset_x; \
	expect scan-clocks "chain 0 runs on core_clk, not lane_clk0 alone" $(PYTHON) scripts/scan_chains.py \
	    --top $(CASES)/scan_clocks/bseq_top.v --part $(CASES)/scan_clocks/bseq_part.v --kit $(KIT_MODELS) \
	    --report $(CASE_DIR)/scan_clocks.rpt --plusargs $(CASE_DIR)/scan_clocks.args; \
	sed -f $(CASES)/scan_shift/break_chain.sed $(SCAN_PART) > $(CASE_DIR)/bseq_part.v; \
	if cmp -s $(SCAN_PART) $(CASE_DIR)/bseq_part.v; then echo "scan-shift: the case cut nothing"; status=1; fi; \
	expect scan-shift "chain 3 length -1" $(MAKE) --no-print-directory check-scan-shift \
	    SCAN_PART=$(CASE_DIR)/bseq_part.v SCAN_DIR=$(CASE_DIR)/scan; \
	exit $$status

# --------------------------------------------------------------------------
# Corner of the block models in the views runs
# --------------------------------------------------------------------------

# Each views rule passes its log to scripts/check_view_corners.py. Here the
# first steps of every views script run in tclsh with the layout commands
# stubbed, and must read the partition's model of their own corner; and the
# log check must fail on a model of another corner, on a log without block
# models and on a line it cannot parse.
VIEW_CASES := $(CASES)/view_corners

.PHONY: view-corner-cases
view-corner-cases:
	@tclsh $(VIEW_CASES)/views_stub.tcl
	@$(PYTHON) scripts/check_view_corners.py --corner FF --blocks 1 $(VIEW_CASES)/ff_good.log
	@status=0; \
	for case in ff_ss_model:"read at SS, the run is at FF" ff_none:"0 block models read" \
	        ff_unparsed:"cannot parse"; do \
	    log=$(VIEW_CASES)/$${case%%:*}.log; message=$${case#*:}; \
	    if out=$$($(PYTHON) scripts/check_view_corners.py --corner FF --blocks 1 $$log); then \
	        echo "$$log: PASSED on its bad input"; status=1; \
	    elif echo "$$out" | grep -q -- "$$message"; then \
	        echo "$$log: fails as it must: $$(echo "$$out" | head -1)"; \
	    else \
	        echo "$$log: failed without '$$message': $$out"; status=1; \
	    fi; \
	done; exit $$status
