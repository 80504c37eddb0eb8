# ==========================================================================
# Makefile -- synthesis and layout of bseq_part and bseq_top
# ==========================================================================

include tools/tools.mk

SHELL        := /bin/bash
PYTHON       ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8
BUILD        := build
KEY          := $(PYTHON) scripts/stage_key.py
TIME         := /usr/bin/time -f "elapsed %e s, peak memory %M kB"
LEF_DIR      := $(PLATFORM_DIR)/lef
CELL_LEFS    := $(foreach vt,L SL R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAMS        := fakeram_256x64 fakeram_256x128 fakeram7_64x28
SRAM_LEFS    := $(foreach sram,$(SRAMS),$(LEF_DIR)/$(sram).lef)
FP_LIB       := flow/lib/platform.tcl flow/lib/common.tcl flow/lib/die_plan.tcl flow/lib/power.tcl
PLACE_LIB    := flow/lib/platform.tcl flow/lib/common.tcl flow/lib/scan.tcl flow/lib/place.tcl
VIEWS_LIB    := flow/lib/platform.tcl flow/lib/common.tcl flow/lib/views.tcl

export PLATFORM_DIR THREADS PNR_SETTINGS

.PHONY: all ci-flow check-floorplan part top clean-part clean-top FORCE
.DELETE_ON_ERROR:

all: part top

# --------------------------------------------------------------------------
# Per-level stages
# --------------------------------------------------------------------------

# A stage runs when its key changes. Each key hashes the content of the
# stage's inputs and settings, and is rewritten only when that hash moves.
define level_stages
$(1)_RTL   := $$(shell $(PYTHON) scripts/design_files.py designs/$(1).json)
$(1)_SDC   := constraints/$(1).func.sdc
$(1)_SETUP := flow/$(1)/setup.tcl

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-picture
$(2)-synth:     $(BUILD)/$(1)/synth/$(1).v
$(2)-floorplan: $(BUILD)/$(1)/floorplan/$(1).odb
$(2)-place:     $(BUILD)/$(1)/place/$(1).odb
$(2)-picture:   $(BUILD)/$(1)/place/$(1).png

$(BUILD)/$(1)/keys/synth.key: FORCE
	@$(KEY) $$@ --files designs/$(1).json $$($(1)_RTL) $$($(1)_SDC) $$($(1)_SETUP) \
	    flow/lib/platform.tcl $(SYNTH_SCRIPT) --settings "synthesis=$(SYNTH_VERSION)"

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/keys/synth.key
	@mkdir -p $$(@D)
	@echo "synthesis of $(1)"
	@RTL_FILES="$$($(1)_RTL)" SDC_FILE=$$($(1)_SDC) $(TIME) \
	    $(SYNTH_RUN) $$($(1)_SETUP) $$(@D) > $$(@D)/synth.log 2>&1 \
	    || { tail -20 $$(@D)/synth.log; exit 1; }
	@tail -1 $$(@D)/synth.log
	@$(PYTHON) scripts/cell_count.py $$@ --lef $(CELL_LEFS) $(SRAM_LEFS) \
	    --macros $(SRAMS) $(3) --json $$(@D)/cells.json > $$(@D)/cells.rpt

$(BUILD)/$(1)/keys/floorplan.key: $(BUILD)/$(1)/synth/$(1).v $(4) FORCE
	@$(KEY) $$@ --files $(BUILD)/$(1)/synth/$(1).v $$($(1)_SDC) $$($(1)_SETUP) \
	    flow/$(1)/floorplan.tcl $(FP_LIB) $(4) --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$(BUILD)/$(1)/floorplan/$(1).odb: $(BUILD)/$(1)/keys/floorplan.key
	@mkdir -p $$(@D)
	@echo "floorplan of $(1)"
	@SDC_FILE=$$($(1)_SDC) $(TIME) $(PNR_RUN) flow/$(1)/floorplan.tcl > $$(@D)/floorplan.log 2>&1 \
	    || { tail -20 $$(@D)/floorplan.log; exit 1; }
	@tail -1 $$(@D)/floorplan.log

$(BUILD)/$(1)/keys/place.key: $(BUILD)/$(1)/floorplan/$(1).odb $(4) FORCE
	@$(KEY) $$@ --files $(BUILD)/$(1)/floorplan/$(1).odb $$($(1)_SDC) $$($(1)_SETUP) \
	    $(PLACE_LIB) $(PNR_SETTINGS) $(4) --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$(BUILD)/$(1)/place/$(1).odb: $(BUILD)/$(1)/keys/place.key
	@mkdir -p $$(@D)
	@echo "placement of $(1)"
	@DESIGN=$(1) SDC_FILE=$$($(1)_SDC) $(TIME) $(PNR_RUN) flow/lib/place.tcl > $$(@D)/place.log 2>&1 \
	    || { tail -20 $$(@D)/place.log; exit 1; }
	@tail -1 $$(@D)/place.log
	@$(PYTHON) scripts/cell_count.py $$(@D)/$(1).def --lef $(CELL_LEFS) $(SRAM_LEFS) $(filter %.lef,$(4)) \
	    --macros $(SRAMS) $(3) --json $$(@D)/cells.json > $$(@D)/cells.rpt

$(BUILD)/$(1)/place/$(1).png: $(BUILD)/$(1)/place/$(1).odb flow/lib/picture.tcl
	@DESIGN=$(1) STAGE=place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl \
	    > $$(@D)/picture.log 2>&1 || { tail -20 $$(@D)/picture.log; exit 1; }
	@convert $$(@D)/$(1).full.png -resize 1000x1000 -colors 32 -strip $$@

clean-$(2):
	rm -rf $(BUILD)/$(1)/synth $(BUILD)/$(1)/floorplan $(BUILD)/$(1)/place $(BUILD)/$(1)/views $(BUILD)/$(1)/keys
endef

PART_VIEWS := $(BUILD)/bseq_part/views/bseq_part.lef $(BUILD)/bseq_part/views/bseq_part_ss.lib \
              $(BUILD)/bseq_part/views/bseq_part_tt.lib $(BUILD)/bseq_part/views/bseq_part_ff.lib

$(eval $(call level_stages,bseq_part,part,,))
$(eval $(call level_stages,bseq_top,top,bseq_part,$(PART_VIEWS)))

# --------------------------------------------------------------------------
# Partition views for the top
# --------------------------------------------------------------------------

.PHONY: part-views
part-views: $(PART_VIEWS)

$(BUILD)/bseq_part/keys/views.key: $(BUILD)/bseq_part/place/bseq_part.odb FORCE
	@$(KEY) $@ --files $(BUILD)/bseq_part/place/bseq_part.odb $(bseq_part_SDC) $(bseq_part_SETUP) \
	    $(VIEWS_LIB) --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$(PART_VIEWS) &: $(BUILD)/bseq_part/keys/views.key
	@mkdir -p $(BUILD)/bseq_part/views
	@echo "views of bseq_part"
	@for corner in SS TT FF; do \
	    log=$(BUILD)/bseq_part/views/views_$$corner.log; \
	    DESIGN=bseq_part CORNER=$$corner SDC_FILE=$(bseq_part_SDC) $(TIME) $(PNR_RUN) flow/lib/views.tcl \
	        > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    tail -1 $$log; \
	done

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

part: part-place part-views
top:  top-place

# Both levels run as far as they go, and a level that fails stops only
# itself. Every level that reached placement is then held to the floorplan
# rules.
ci-flow:
	@$(MAKE) --no-print-directory -k part top; status=$$?; \
	for level in bseq_part bseq_top; do \
	    if test -f $(BUILD)/$$level/place/$$level.def; then \
	        $(PYTHON) scripts/check_floorplan.py $$level || status=1; \
	    else \
	        echo "ci-flow: $$level not placed"; status=1; \
	    fi; \
	done; exit $$status

check-floorplan:
	@$(PYTHON) scripts/check_floorplan.py bseq_part
	@$(PYTHON) scripts/check_floorplan.py bseq_top

# --------------------------------------------------------------------------
# Checks and CI
# --------------------------------------------------------------------------

include mk/ci.mk
include mk/checks.mk
include tools/equiv.mk
