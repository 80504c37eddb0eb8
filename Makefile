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
STAGE_LIB    := flow/lib/platform.tcl flow/lib/common.tcl
VIEWS_LIB    := $(STAGE_LIB) flow/lib/views.tcl
KIT_LYT      := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MERGE_FILES  := scripts/gds_merge.py $(KIT_LYT) $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) $(CELL_GDS)
MERGE_KEY    = "merge=$(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')" "empty=$(SRAMS)"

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
$(1)_SHIFT_SDC := constraints/$(1).shift.sdc
$(1)_SETUP := flow/$(1)/setup.tcl

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-picture
.PHONY: $(2)-stitch $(2)-cts $(2)-groute $(2)-route $(2)-final $(2)-gds $(2)-route-picture
$(2)-synth:         $(BUILD)/$(1)/synth/$(1).v
$(2)-floorplan:     $(BUILD)/$(1)/floorplan/$(1).odb
$(2)-place:         $(BUILD)/$(1)/place/$(1).odb
$(2)-picture:       $(BUILD)/$(1)/place/$(1).png
$(2)-stitch:        $(BUILD)/$(1)/stitch/$(1).odb
$(2)-cts:           $(BUILD)/$(1)/cts/$(1).odb
$(2)-groute:        $(BUILD)/$(1)/groute/$(1).odb
$(2)-route:         $(BUILD)/$(1)/route/$(1).odb
$(2)-final:         $(BUILD)/$(1)/final/$(1).odb
$(2)-gds:           $(BUILD)/$(1)/final/$(1).gds
$(2)-route-picture: $(BUILD)/$(1)/route/$(1).png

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

$(BUILD)/$(1)/%/$(1).png: $(BUILD)/$(1)/%/$(1).odb flow/lib/picture.tcl
	@DESIGN=$(1) STAGE=$$* QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl \
	    > $$(@D)/picture.log 2>&1 || { tail -20 $$(@D)/picture.log; exit 1; }
	@convert $$(@D)/$(1).full.png -resize 1000x1000 -colors 32 -strip $$@

$(eval $(call layout_stage,$(1),stitch,place,flow/lib/scan.tcl flow/lib/stitch.tcl flow/$(1)/eco.tcl,$(4)))
$(eval $(call layout_stage,$(1),cts,stitch,flow/lib/cts.tcl flow/lib/scan.tcl flow/$(1)/clock.tcl,$(4)))
$(eval $(call layout_stage,$(1),groute,cts,flow/lib/groute.tcl,$(4)))
$(eval $(call layout_stage,$(1),route,groute,flow/lib/route.tcl,$(4)))
$(eval $(call layout_stage,$(1),final,route,flow/lib/final.tcl,$(4)))

$(BUILD)/$(1)/keys/gds.key: $(BUILD)/$(1)/final/$(1).odb $(5) FORCE
	@$(KEY) $$@ --files $(BUILD)/$(1)/final/$(1).def $(MERGE_FILES) $(filter %.lef,$(4)) $(5) --settings $$(MERGE_KEY)

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/keys/gds.key
	@echo "GDS of $(1)"
	@$(TIME) $(PYTHON_EXE) scripts/gds_merge.py $(BUILD)/$(1)/final/$(1).def $$(@D)/partial.gds --lyt $(KIT_LYT) \
	    --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) $(filter %.lef,$(4)) \
	    --cells $(CELL_GDS) $(5) --empty $(SRAMS) > $(BUILD)/$(1)/final/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/final/gds.log; rm -f $$(@D)/partial.gds; exit 1; }
	@mv $$(@D)/partial.gds $$@
	@tail -1 $(BUILD)/$(1)/final/gds.log

clean-$(2):
	rm -rf $(BUILD)/$(1)/synth $(BUILD)/$(1)/floorplan $(BUILD)/$(1)/place $(BUILD)/$(1)/views $(BUILD)/$(1)/keys \
	    $(BUILD)/$(1)/stitch $(BUILD)/$(1)/cts $(BUILD)/$(1)/groute $(BUILD)/$(1)/route $(BUILD)/$(1)/final
endef

# A layout stage after placement runs flow/lib/STAGE.tcl on the saved
# database of the stage before it.
define layout_stage
$(BUILD)/$(1)/keys/$(2).key: $(BUILD)/$(1)/$(3)/$(1).odb $(5) FORCE
	@$$(KEY) $$@ --files $(BUILD)/$(1)/$(3)/$(1).odb $$($(1)_SDC) $$($(1)_SHIFT_SDC) $$($(1)_SETUP) \
	    $(STAGE_LIB) $(4) $(PNR_SETTINGS) $(5) --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$(BUILD)/$(1)/$(2)/$(1).odb: $(BUILD)/$(1)/keys/$(2).key
	@mkdir -p $$(@D)
	@echo "$(2) of $(1)"
	@DESIGN=$(1) SDC_FILE=$$($(1)_SDC) SHIFT_SDC_FILE=$$($(1)_SHIFT_SDC) \
	    $(TIME) $(PNR_RUN) flow/lib/$(2).tcl > $$(@D)/$(2).log 2>&1 || { tail -20 $$(@D)/$(2).log; exit 1; }
	@tail -1 $$(@D)/$(2).log
endef

PART_VIEWS := $(BUILD)/bseq_part/views/bseq_part.lef $(BUILD)/bseq_part/views/bseq_part_ss.lib \
              $(BUILD)/bseq_part/views/bseq_part_tt.lib $(BUILD)/bseq_part/views/bseq_part_ff.lib
PART_GDS   := $(BUILD)/bseq_part/views/bseq_part.gds

$(eval $(call level_stages,bseq_part,part,,,))
$(eval $(call level_stages,bseq_top,top,bseq_part,$(PART_VIEWS),$(PART_GDS)))

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# Each corner's timing model is written in a session of its own from the
# routed level, and each mode's constraints likewise.
define level_views
$(1)_VIEWS := $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_ss.lib \
              $(BUILD)/$(1)/views/$(1)_tt.lib $(BUILD)/$(1)/views/$(1)_ff.lib

.PHONY: $(2)-views
$(2)-views: $$($(1)_VIEWS) $(BUILD)/$(1)/views/$(1).gds

$(BUILD)/$(1)/keys/views.key: $(BUILD)/$(1)/final/$(1).odb FORCE
	@$(KEY) $$@ --files $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1)_ss.spef \
	    constraints/$(1).func.sdc constraints/$(1).shift.sdc $$($(1)_SETUP) \
	    $(VIEWS_LIB) scripts/check_view_corners.py $(3) --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$$($(1)_VIEWS) &: $(BUILD)/$(1)/keys/views.key
	@mkdir -p $(BUILD)/$(1)/views
	@echo "views of $(1)"
	@for view in SS:func TT:func FF:func SS:shift; do \
	    corner=$$$${view%:*}; mode=$$$${view#*:}; \
	    log=$(BUILD)/$(1)/views/views_$$$${corner}_$$$$mode.log; \
	    DESIGN=$(1) CORNER=$$$$corner MODE=$$$$mode SDC_FILE=constraints/$(1).$$$$mode.sdc \
	        $(TIME) $(PNR_RUN) flow/lib/views.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	    tail -1 $$$$log; \
	    $(PYTHON) scripts/check_view_corners.py --corner $$$$corner --blocks $(if $(3),1,0) $$$$log || exit 1; \
	done

$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/final/$(1).gds
	@mkdir -p $$(@D)
	@cp $$< $$@
endef

$(eval $(call level_views,bseq_part,part,))
$(eval $(call level_views,bseq_top,top,$(PART_VIEWS)))

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

part: part-gds part-views part-route-picture
top:  top-gds top-views top-route-picture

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
include mk/signoff.mk
include mk/handoff.mk
include mk/spare.mk
include mk/metal.mk
include mk/spare_edits.mk
include mk/spare_report.mk
include mk/bench_checks.mk
include mk/queue_bench.mk
include mk/host_queue.mk
