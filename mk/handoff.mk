# ==========================================================================
# handoff.mk -- views for chip integration and their checks
# ==========================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff-work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
upper            = $(subst s,S,$(subst f,F,$(subst t,T,$(1))))

HANDOFF_STEPS  := handoff-part handoff-top handoff-gray-part handoff-gray-top
HANDOFF_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),handoff-timing-part-$(corner) handoff-timing-top-$(corner)) \
                  handoff-layout-part handoff-layout-top \
                  $(foreach mode,$(HANDOFF_MODES),handoff-sdc-part-$(mode) handoff-sdc-top-$(mode))

# The release goes out as bseq_part-spare and bseq_top-spare, whose steps
# and checks run with SPARE=1, each with its spare-cell list. The levels
# without spares are built and signed off on the way there, and are not
# handed off.
TOP_HANDOFF          := $(if $(filter 1,$(SPARE)),bseq_top-spare,bseq_top)
PART_HANDOFF         := $(if $(filter 1,$(SPARE)),bseq_part-spare,bseq_part)
HANDOFF_LEVELS       := bseq_part-spare bseq_top-spare
HANDOFF_SPARE_STEPS  := $(HANDOFF_STEPS) handoff-spares
handoff_name          = $(if $(filter bseq_top,$(1)),$(TOP_HANDOFF),$(PART_HANDOFF))

.PHONY: handoff handoff-check handoff-cases handoff-spares $(HANDOFF_STEPS) $(HANDOFF_CHECKS)

# --------------------------------------------------------------------------
# Views of one level
# --------------------------------------------------------------------------

# The views are taken from the layout that the flow built. Its files are
# named by absolute path, so that no stage of the flow starts from here
# (make part top builds them). A level whose views were written from
# another final database, or whose GDS was merged from another DEF, is
# refused. A GDS older than its key did not finish its merge.
built        = $(CURDIR)/$(call level_tree,$(1))/$(1)/$(2)
tree_suffix  = $(patsubst $(BUILD)%,%,$(call level_tree,$(1)))
flow_rule    = $(if $(call tree_suffix,$(1)),$(patsubst /%,%,$(call tree_suffix,$(1)))-$(2),$(2))
HANDOFF_KEYS ?= $(BUILD)

define handoff_level
$(1)_OUT   := $(HANDOFF_DIR)/$(call handoff_name,$(1))
$(1)_FILES := $$($(1)_OUT)/gds/$(1).gds $$($(1)_OUT)/lef/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$$($(1)_OUT)/lib/$(1)_$(corner).lib $$($(1)_OUT)/spef/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$$($(1)_OUT)/sdc/$(1).$(mode).sdc) \
    $$($(1)_OUT)/netlist/$(1).v $$($(1)_OUT)/netlist/$(1).pg.v

.PHONY: handoff-fresh-$(2)
handoff-fresh-$(2):
	@recorded=$$$$(awk '$$$$2 == "$(call level_tree,$(1))/$(1)/final/$(1).odb" {print $$$$3}' \
	    $(HANDOFF_KEYS)$(call tree_suffix,$(1))/$(1)/keys/views.key 2>/dev/null); \
	present=$$$$(sha256sum $(call built,$(1),final/$(1).odb) | cut -d' ' -f1); \
	if test -z "$$$$recorded" -o "$$$$recorded" != "$$$$present"; then \
	    echo "handoff: the views of $(call handoff_name,$(1)) do not belong to its final database, run make $(call flow_rule,$(1),$(2))-views"; exit 1; \
	fi; \
	gds_key=$(HANDOFF_KEYS)$(call tree_suffix,$(1))/$(1)/keys/gds.key; \
	merged=$$$$(awk '$$$$2 == "$(call level_tree,$(1))/$(1)/final/$(1).def" {print $$$$3}' $$$$gds_key 2>/dev/null); \
	routed=$$$$(sha256sum $(call built,$(1),final/$(1).def) | cut -d' ' -f1); \
	if test -z "$$$$merged" -o "$$$$merged" != "$$$$routed" \
	        -o $$$$gds_key -nt $(call built,$(1),final/$(1).gds); then \
	    echo "handoff: the GDS of $(call handoff_name,$(1)) was not merged from its final DEF, run make $(call flow_rule,$(1),$(2))-gds"; exit 1; \
	fi

$$($(1)_OUT)/gds/%: $(call built,$(1),final/%) | handoff-fresh-$(2)
	@mkdir -p $$(@D)
	@cp $$< $$@

$$($(1)_OUT)/spef/%: $(call built,$(1),final/%) | handoff-fresh-$(2)
	@mkdir -p $$(@D)
	@cp $$< $$@

$$($(1)_OUT)/lef/%: $(call built,$(1),views/%) | handoff-fresh-$(2)
	@mkdir -p $$(@D)
	@cp $$< $$@

$$($(1)_OUT)/lib/%: $(call built,$(1),views/%) | handoff-fresh-$(2)
	@mkdir -p $$(@D)
	@cp $$< $$@

$$($(1)_OUT)/sdc/%: $(call built,$(1),views/%) | handoff-fresh-$(2)
	@mkdir -p $$(@D)
	@cp $$< $$@

# Logic netlist for simulation and timing, supply netlist for LVS
$(1)_LOGS := $(HANDOFF_WORK)/$(call handoff_name,$(1))

$$($(1)_OUT)/netlist/$(1).v: $(call built,$(1),final/$(1).odb) scripts/write_netlist.tcl | handoff-fresh-$(2)
	@mkdir -p $$(@D) $$($(1)_LOGS)
	@echo "logic netlist of $(call handoff_name,$(1))"
	@DESIGN=$(1) DATABASE=$(call built,$(1),final/$(1).odb) NETLIST=$$@.part $(PNR_RUN) scripts/write_netlist.tcl \
	    > $$($(1)_LOGS)/netlist.log 2>&1 || { tail -20 $$($(1)_LOGS)/netlist.log; exit 1; }
	@mv $$@.part $$@

$$($(1)_OUT)/netlist/$(1).pg.v: $(call built,$(1),final/$(1).odb) scripts/write_netlist.tcl | handoff-fresh-$(2)
	@mkdir -p $$(@D) $$($(1)_LOGS)
	@echo "supply netlist of $(call handoff_name,$(1))"
	@DESIGN=$(1) DATABASE=$(call built,$(1),final/$(1).odb) SUPPLY_PINS=1 NETLIST=$$@.part \
	    $(PNR_RUN) scripts/write_netlist.tcl > $$($(1)_LOGS)/netlist_pg.log 2>&1 \
	    || { tail -20 $$($(1)_LOGS)/netlist_pg.log; exit 1; }
	@mv $$@.part $$@

handoff-$(2): handoff-fresh-$(2) $$($(1)_FILES)
endef

$(eval $(call handoff_level,bseq_part,part))
$(eval $(call handoff_level,bseq_top,top))

# --------------------------------------------------------------------------
# Gray-bus reports
# --------------------------------------------------------------------------

# The partition's report comes from its own routed netlist and SPEF, one
# session a corner. The top's lists all four placed partitions as the flat
# sessions of make checks see them. A report is written even when the
# check fails, so the step is rerun each time.
PART_GRAY_DIR := $(HANDOFF_WORK)/$(PART_HANDOFF)/gray

define part_gray_session
$(PART_GRAY_DIR)/gray_$(1).rpt $(PART_GRAY_DIR)/session_func_$(1).rpt &: \
        $(call built,bseq_part,final/bseq_part.v) $(call built,bseq_part,final/bseq_part_$(call lower,$(1)).spef) \
        constraints/bseq_part.func.sdc scripts/part_gray.tcl scripts/gray_buses.tcl flow/lib/platform.tcl
	@mkdir -p $(PART_GRAY_DIR)
	@echo "Gray buses of bseq_part alone, $(1) corner"
	@CORNER=$(1) OUT_DIR=$(PART_GRAY_DIR) NETLIST=$(call built,bseq_part,final/bseq_part.v) \
	    SPEF=$(call built,bseq_part,final/bseq_part_$(call lower,$(1)).spef) \
	    $(LIMITED) $(PNR_RUN) scripts/part_gray.tcl > $(PART_GRAY_DIR)/gray_$(1).log 2>&1 \
	    || { tail -20 $(PART_GRAY_DIR)/gray_$(1).log; rm -f $(PART_GRAY_DIR)/*_$(1).rpt; exit 1; }
endef

$(foreach corner,$(CHECK_CORNERS),$(eval $(call part_gray_session,$(corner))))

handoff-gray-part: $(foreach corner,$(CHECK_CORNERS),$(PART_GRAY_DIR)/gray_$(corner).rpt)
	@$(PYTHON) scripts/check_gray.py --dir $(PART_GRAY_DIR) --corners $(CHECK_CORNERS) --parts bseq_part \
	    --title "Elastic buffer crossings of bseq_part alone" --report $(bseq_part_OUT)/report/bseq_part.gray.rpt

handoff-gray-top: $(foreach corner,$(CHECK_CORNERS),$(FLAT_func_$(corner)))
	@test "$(CHECK_STAGE)" = final || { echo "handoff: the Gray report needs CHECK_STAGE=final"; exit 1; }
	@$(PYTHON) scripts/check_gray.py --dir $(FLAT_DIR) --corners $(CHECK_CORNERS) \
	    --report $(bseq_top_OUT)/report/bseq_top.gray.rpt

# --------------------------------------------------------------------------
# Hand-off
# --------------------------------------------------------------------------

# Every step runs, each level gets a list of its files with their
# checksums, and the hand-off fails if any step did.
handoff:
	@status=0; failed=""; \
	for step in $(HANDOFF_SPARE_STEPS); do \
	    $(MAKE) --no-print-directory $$step SPARE=1 || { status=1; failed="$$failed $$step"; }; \
	done; \
	for level in $(HANDOFF_LEVELS); do \
	    test -d $(HANDOFF_DIR)/$$level || continue; \
	    (cd $(HANDOFF_DIR)/$$level && find . -type f ! -name manifest.sha256 | sort | xargs sha256sum \
	        > manifest.sha256); \
	done; \
	if test $$status -eq 0; then echo "handoff: PASS"; else echo "handoff: FAIL$$failed"; fi; \
	exit $$status

# --------------------------------------------------------------------------
# Checks of the views as integration reads them
# --------------------------------------------------------------------------

# Each session's log is judged by scripts/check_handoff.py. A warning that
# names a file of the kit is counted and left, every other one fails.
HANDOFF_LOGS  := $(HANDOFF_WORK)/check$(if $(filter 1,$(SPARE)),-spare)
STA_RUN       := $(LIMITED) sta -no_splash -exit
JUDGE         := $(PYTHON) scripts/check_handoff.py --kit $(PLATFORM_DIR)
PART_OUT      := $(HANDOFF_DIR)/$(PART_HANDOFF)
TOP_OUT       := $(HANDOFF_DIR)/$(TOP_HANDOFF)
PART_LIB_BASE ?= $(PART_OUT)/lib/bseq_part
TOP_SDC_BASE  ?= $(TOP_OUT)/sdc/bseq_top
PART_LEF      ?= $(PART_OUT)/lef/bseq_part.lef
TOP_LEF       ?= $(TOP_OUT)/lef/bseq_top.lef
PART_SDC_BASE ?= $(PART_OUT)/sdc/bseq_part

# The partition's models under the top's own netlist, constraints and
# parasitics, as the top was built
define handoff_timing_part
handoff-timing-part-$(1): $(PART_LIB_BASE)_$(1).lib $(TOP_OUT)/netlist/bseq_top.v $(TOP_SDC_BASE).func.sdc \
        $(TOP_OUT)/spef/bseq_top_$(1).spef scripts/handoff_timing.tcl scripts/check_handoff.py
	@mkdir -p $(HANDOFF_LOGS)
	@CORNER=$(call upper,$(1)) LIBERTY=$(PART_LIB_BASE)_$(1).lib NETLIST=$(TOP_OUT)/netlist/bseq_top.v \
	    DESIGN=bseq_top SDC=$(TOP_SDC_BASE).func.sdc SPEF=$(TOP_OUT)/spef/bseq_top_$(1).spef \
	    BLOCKS="u_part0 u_part1 u_part2 u_part3" \
	    $(STA_RUN) scripts/handoff_timing.tcl > $(HANDOFF_LOGS)/timing_part_$(1).log 2>&1; \
	$(JUDGE) --name $$@ --status $$$$? --slack $(HANDOFF_LOGS)/timing_part_$(1).log
endef

# The top's models in a stand-in chip that holds the top alone
CHIP_NETLIST := $(HANDOFF_LOGS)/bseq_top_chip.v

$(CHIP_NETLIST): $(TOP_OUT)/netlist/bseq_top.v $(TOP_OUT)/sdc/bseq_top.func.sdc $(TOP_OUT)/lib/bseq_top_ss.lib \
        scripts/block_shell.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/block_shell.py --netlist $(TOP_OUT)/netlist/bseq_top.v --module bseq_top \
	    --sdc $(TOP_OUT)/sdc/bseq_top.func.sdc --liberty $(TOP_OUT)/lib/bseq_top_ss.lib \
	    --verilog-out $@ --sdc-out $(HANDOFF_LOGS)/bseq_top_chip_ss.sdc

define handoff_timing_top
handoff-timing-top-$(1): $(CHIP_NETLIST) $(TOP_OUT)/lib/bseq_top_$(1).lib scripts/handoff_timing.tcl \
        scripts/check_handoff.py
	@$(PYTHON) scripts/block_shell.py --netlist $(TOP_OUT)/netlist/bseq_top.v --module bseq_top \
	    --sdc $(TOP_OUT)/sdc/bseq_top.func.sdc --liberty $(TOP_OUT)/lib/bseq_top_$(1).lib \
	    --sdc-out $(HANDOFF_LOGS)/bseq_top_chip_$(1).sdc
	@CORNER=$(call upper,$(1)) LIBERTY=$(TOP_OUT)/lib/bseq_top_$(1).lib NETLIST=$(CHIP_NETLIST) \
	    DESIGN=bseq_top_chip SDC=$(HANDOFF_LOGS)/bseq_top_chip_$(1).sdc SPEF= BLOCKS=u_block \
	    $(STA_RUN) scripts/handoff_timing.tcl > $(HANDOFF_LOGS)/timing_top_$(1).log 2>&1; \
	$(JUDGE) --name $$@ --status $$$$? --slack $(HANDOFF_LOGS)/timing_top_$(1).log
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_part,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_top,$(corner))))

# Abstracts under the netlists that place them
handoff-layout-part: $(PART_LEF) $(PART_LIB_BASE)_ss.lib $(TOP_OUT)/netlist/bseq_top.v scripts/handoff_layout.tcl \
        scripts/check_handoff.py
	@mkdir -p $(HANDOFF_LOGS)
	@LEFS=$(PART_LEF) LIBERTY=$(PART_LIB_BASE)_ss.lib NETLIST=$(TOP_OUT)/netlist/bseq_top.v DESIGN=bseq_top \
	    $(LIMITED) $(PNR_RUN) scripts/handoff_layout.tcl > $(HANDOFF_LOGS)/layout_part.log 2>&1; \
	$(JUDGE) --name $@ --status $$? $(HANDOFF_LOGS)/layout_part.log

handoff-layout-top: $(TOP_LEF) $(TOP_OUT)/lib/bseq_top_ss.lib $(CHIP_NETLIST) scripts/handoff_layout.tcl \
        scripts/check_handoff.py
	@mkdir -p $(HANDOFF_LOGS)
	@LEFS=$(TOP_LEF) LIBERTY=$(TOP_OUT)/lib/bseq_top_ss.lib NETLIST=$(CHIP_NETLIST) DESIGN=bseq_top_chip \
	    $(LIMITED) $(PNR_RUN) scripts/handoff_layout.tcl > $(HANDOFF_LOGS)/layout_top.log 2>&1; \
	$(JUDGE) --name $@ --status $$? $(HANDOFF_LOGS)/layout_top.log

# Each mode's constraints on the level's own netlist, at the slow corner
define handoff_sdc
handoff-sdc-part-$(1): $(PART_SDC_BASE).$(1).sdc $(PART_OUT)/netlist/bseq_part.v \
        scripts/handoff_timing.tcl scripts/check_handoff.py
	@mkdir -p $(HANDOFF_LOGS)
	@CORNER=SS LIBERTY= NETLIST=$(PART_OUT)/netlist/bseq_part.v DESIGN=bseq_part \
	    SDC=$(PART_SDC_BASE).$(1).sdc SPEF= BLOCKS= \
	    $(STA_RUN) scripts/handoff_timing.tcl > $(HANDOFF_LOGS)/sdc_part_$(1).log 2>&1; \
	$(JUDGE) --name $$@ --status $$$$? $(HANDOFF_LOGS)/sdc_part_$(1).log

handoff-sdc-top-$(1): $(TOP_SDC_BASE).$(1).sdc $(TOP_OUT)/netlist/bseq_top.v $(PART_OUT)/lib/bseq_part_ss.lib \
        scripts/handoff_timing.tcl scripts/check_handoff.py
	@mkdir -p $(HANDOFF_LOGS)
	@CORNER=SS LIBERTY=$(PART_OUT)/lib/bseq_part_ss.lib NETLIST=$(TOP_OUT)/netlist/bseq_top.v DESIGN=bseq_top \
	    SDC=$(TOP_SDC_BASE).$(1).sdc SPEF= BLOCKS= \
	    $(STA_RUN) scripts/handoff_timing.tcl > $(HANDOFF_LOGS)/sdc_top_$(1).log 2>&1; \
	$(JUDGE) --name $$@ --status $$$$? $(HANDOFF_LOGS)/sdc_top_$(1).log
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

# Every session runs, and the group fails if any one does.
handoff-check:
	@status=0; failed=""; \
	for check in $(HANDOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SPARE=1 || { status=1; failed="$$failed $$check"; }; \
	done; \
	if test $$status -eq 0; then echo "handoff-check: PASS"; else echo "handoff-check: FAIL$$failed"; fi; \
	exit $$status

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# Each session must fail on a copy of its view with one fault, with the
# message given here. The sessions that hold the top read the views of the
# released top, whose own key and abstract get cases as well.
HANDOFF_CASES := $(HANDOFF_WORK)/cases$(if $(filter 1,$(SPARE)),-spare)
PART_KEYS     := $(call level_tree,bseq_part)/bseq_part/keys
TOP_KEYS      := $(call level_tree,bseq_top)/bseq_top/keys

handoff-cases: $(PART_OUT)/sdc/bseq_part.func.sdc $(PART_OUT)/lef/bseq_part.lef $(PART_OUT)/lib/bseq_part_ss.lib
	@mkdir -p $(HANDOFF_CASES); status=0; \
	expect() { \
	    name=$$1; message=$$2; shift 2; \
	    if "$$@" > $(HANDOFF_CASES)/$$name.log 2>&1; then \
	        echo "$$name: PASSED on its bad input"; status=1; \
	    elif grep -q -- "$$message" $(HANDOFF_CASES)/$$name.log; then \
	        echo "$$name: fails as it must: $$(grep -- "$$message" $(HANDOFF_CASES)/$$name.log | head -1)"; \
	    else \
	        echo "$$name: failed without '$$message', see $(HANDOFF_CASES)/$$name.log"; status=1; \
	    fi; \
	}; \
	sed -f $(CASES)/handoff/rename_pin.sed $(PART_OUT)/sdc/bseq_part.func.sdc > $(HANDOFF_CASES)/bseq_part.func.sdc; \
	expect handoff-sdc "wr_grey" $(MAKE) --no-print-directory handoff-sdc-part-func \
	    PART_SDC_BASE=$(HANDOFF_CASES)/bseq_part HANDOFF_LOGS=$(HANDOFF_CASES); \
	$(PYTHON) $(CASES)/handoff/drop_pin.py $(PART_OUT)/lef/bseq_part.lef --pin eb_pop \
	    -o $(HANDOFF_CASES)/bseq_part.lef || status=1; \
	expect handoff-layout "eb_pop" $(MAKE) --no-print-directory handoff-layout-part \
	    PART_LEF=$(HANDOFF_CASES)/bseq_part.lef HANDOFF_LOGS=$(HANDOFF_CASES); \
	$(PYTHON) $(CASES)/handoff/drop_pin.py $(PART_OUT)/lib/bseq_part_ss.lib --pin eb_pop \
	    -o $(HANDOFF_CASES)/bseq_part_ss.lib || status=1; \
	expect handoff-timing "eb_pop" $(MAKE) --no-print-directory handoff-timing-part-ss \
	    PART_LIB_BASE=$(HANDOFF_CASES)/bseq_part HANDOFF_LOGS=$(HANDOFF_CASES); \
	mkdir -p $(HANDOFF_CASES)$(call tree_suffix,bseq_part)/bseq_part/keys; \
	sed -f $(CASES)/handoff/other_database.sed $(PART_KEYS)/views.key \
	    > $(HANDOFF_CASES)$(call tree_suffix,bseq_part)/bseq_part/keys/views.key; \
	expect handoff-fresh "do not belong" $(MAKE) --no-print-directory handoff-fresh-part \
	    HANDOFF_KEYS=$(HANDOFF_CASES); \
	mkdir -p $(HANDOFF_CASES)/gds$(call tree_suffix,bseq_part)/bseq_part/keys; \
	cp $(PART_KEYS)/views.key $(HANDOFF_CASES)/gds$(call tree_suffix,bseq_part)/bseq_part/keys/views.key; \
	sed -f $(CASES)/handoff/other_def.sed $(PART_KEYS)/gds.key \
	    > $(HANDOFF_CASES)/gds$(call tree_suffix,bseq_part)/bseq_part/keys/gds.key; \
	touch -r $(PART_KEYS)/gds.key $(HANDOFF_CASES)/gds$(call tree_suffix,bseq_part)/bseq_part/keys/gds.key; \
	expect handoff-gds "not merged from its final DEF" $(MAKE) --no-print-directory handoff-fresh-part \
	    HANDOFF_KEYS=$(HANDOFF_CASES)/gds; \
	mkdir -p $(HANDOFF_CASES)$(call tree_suffix,bseq_top)/bseq_top/keys; \
	sed -f $(CASES)/handoff/other_database.sed $(TOP_KEYS)/views.key \
	    > $(HANDOFF_CASES)$(call tree_suffix,bseq_top)/bseq_top/keys/views.key; \
	expect handoff-fresh-top "do not belong" $(MAKE) --no-print-directory handoff-fresh-top \
	    HANDOFF_KEYS=$(HANDOFF_CASES); \
	$(PYTHON) $(CASES)/handoff/drop_pin.py $(TOP_OUT)/lef/bseq_top.lef --pin reply_valid \
	    -o $(HANDOFF_CASES)/bseq_top.lef || status=1; \
	expect handoff-layout-top "reply_valid" $(MAKE) --no-print-directory handoff-layout-top \
	    TOP_LEF=$(HANDOFF_CASES)/bseq_top.lef HANDOFF_LOGS=$(HANDOFF_CASES); \
	exit $$status

# --------------------------------------------------------------------------
# Spare-cell lists
# --------------------------------------------------------------------------

handoff-spares:
	@test "$(SPARE)" = 1 || { echo "handoff-spares: needs SPARE=1"; exit 1; }
	@mkdir -p $(PART_OUT)/report $(TOP_OUT)/report
	@cp $(BUILD)/spare/bseq_part/final/spares.csv $(PART_OUT)/report/bseq_part.spares.csv
	@cp $(BUILD)/spare/bseq_part/final/spares.rpt $(PART_OUT)/report/bseq_part.spares.rpt
	@cp $(BUILD)/spare/bseq_top/final/spares.csv $(TOP_OUT)/report/bseq_top.spares.csv
	@cp $(BUILD)/spare/bseq_top/final/spares.rpt $(TOP_OUT)/report/bseq_top.spares.rpt
