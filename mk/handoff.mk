# ==========================================================================
# handoff.mk -- views for chip integration
# ==========================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff-work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

HANDOFF_STEPS  := handoff-part handoff-top handoff-gray-part handoff-gray-top

.PHONY: handoff $(HANDOFF_STEPS)

# --------------------------------------------------------------------------
# Views of one level
# --------------------------------------------------------------------------

# The views are taken from the layout that the flow built. Its files are
# named by absolute path, so that no stage of the flow starts from here
# (make part top builds them). A level whose views were written from
# another final database, or whose GDS is older than it, is refused.
built        = $(CURDIR)/$(BUILD)/$(1)/$(2)
HANDOFF_KEYS ?= $(BUILD)

define handoff_level
$(1)_OUT   := $(HANDOFF_DIR)/$(1)
$(1)_FILES := $$($(1)_OUT)/gds/$(1).gds $$($(1)_OUT)/lef/$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$$($(1)_OUT)/lib/$(1)_$(corner).lib $$($(1)_OUT)/spef/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$$($(1)_OUT)/sdc/$(1).$(mode).sdc) \
    $$($(1)_OUT)/netlist/$(1).v $$($(1)_OUT)/netlist/$(1).pg.v

.PHONY: handoff-fresh-$(2)
handoff-fresh-$(2):
	@recorded=$$$$(awk '$$$$2 == "build/$(1)/final/$(1).odb" {print $$$$3}' $(HANDOFF_KEYS)/$(1)/keys/views.key 2>/dev/null); \
	present=$$$$(sha256sum $(call built,$(1),final/$(1).odb) | cut -d' ' -f1); \
	if test -z "$$$$recorded" -o "$$$$recorded" != "$$$$present"; then \
	    echo "handoff: the views of $(1) do not belong to its final database, run make $(2)-views"; exit 1; \
	fi; \
	if test $(call built,$(1),final/$(1).odb) -nt $(call built,$(1),final/$(1).gds); then \
	    echo "handoff: the GDS of $(1) is older than its final database, run make $(2)-gds"; exit 1; \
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
$$($(1)_OUT)/netlist/$(1).v: $(call built,$(1),final/$(1).odb) scripts/write_netlist.tcl | handoff-fresh-$(2)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	@echo "logic netlist of $(1)"
	@DESIGN=$(1) STAGE=final NETLIST=$$@.part $(PNR_RUN) scripts/write_netlist.tcl \
	    > $(HANDOFF_WORK)/$(1)/netlist.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/netlist.log; exit 1; }
	@mv $$@.part $$@

$$($(1)_OUT)/netlist/$(1).pg.v: $(call built,$(1),final/$(1).odb) scripts/write_netlist.tcl | handoff-fresh-$(2)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	@echo "supply netlist of $(1)"
	@DESIGN=$(1) STAGE=final SUPPLY_PINS=1 NETLIST=$$@.part $(PNR_RUN) scripts/write_netlist.tcl \
	    > $(HANDOFF_WORK)/$(1)/netlist_pg.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/netlist_pg.log; exit 1; }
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
PART_GRAY_DIR := $(HANDOFF_WORK)/bseq_part/gray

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
	for step in $(HANDOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || { status=1; failed="$$failed $$step"; }; \
	done; \
	for level in bseq_part bseq_top; do \
	    test -d $(HANDOFF_DIR)/$$level || continue; \
	    (cd $(HANDOFF_DIR)/$$level && find . -type f ! -name manifest.sha256 | sort | xargs sha256sum \
	        > manifest.sha256); \
	done; \
	if test $$status -eq 0; then echo "handoff: PASS"; else echo "handoff: FAIL$$failed"; fi; \
	exit $$status
