# ==========================================================================
# queue_eco.mk -- release 1.4, envelope host queue as an ECO of the 1.3 top
# ==========================================================================

QUEUE_ECO_DIR     := $(BUILD)/queue_eco
QUEUE_ECO_SRC     := $(QUEUE_ECO_DIR)/src
QUEUE_ECO_TOP     := $(QUEUE_ECO_DIR)/bseq_top
QUEUE_ECO_DESIGN  := designs/bseq_top_queue.json
QUEUE_PATCHES     := $(CUT_PATCHES) eco/host_queue.patch $(wildcard eco/bench_host_queue.patch)
QUEUE_ECO_RTL     := $(if $(wildcard $(QUEUE_ECO_DESIGN)),$(shell $(PYTHON) scripts/design_files.py $(QUEUE_ECO_DESIGN)))

# The 1.3 database and the 1.2 partition views are named by absolute path,
# so that no stage of 1.4 ever starts a stage of the released layouts.
QUEUE_ECO_START      := $(CURDIR)/$(CUT_ECO_TOP)/final/bseq_top
QUEUE_ECO_PART_VIEWS := $(CUT_ECO_PART_VIEWS)
QUEUE_ECO_PART_GDS   := $(CUT_ECO_PART_GDS)
QUEUE_ECO_LEFS       := $(CUT_ECO_LEFS)
QUEUE_ECO_LIB        := $(ECO_LIB)
QUEUE_ECO_FREE       := 1
QUEUE_ECO_SPREAD     := 0.9
QUEUE_ECO_TAP        :=
QUEUE_ECO_HOLD_NETS  := 1
QUEUE_ECO_REPAIR     := -skip_last_gasp
# The change replaces the host queue of each fetch, some hundred gates and
# flops a fetch, so only the new cells are placed, beside the fetch logic
# that they join. The release's spares all stay.
QUEUE_ECO_DROP       :=
QUEUE_ECO_FREE_FANIN :=
QUEUE_ECO_FREE_FLOPS :=
QUEUE_ECO_REDESIGN   := 1
QUEUE_ECO_LEAF_SINKS := 48
QUEUE_ECO_LEAF_REACH := 20
QUEUE_ECO_RUN        := DESIGN=bseq_top SDC_FILE=$(bseq_top_SDC) SHIFT_SDC_FILE=$(bseq_top_SHIFT_SDC) \
                        ECO_ROOT=$(QUEUE_ECO_DIR) BLOCK_VIEWS="$(SPARE_BLOCK)" ECO_FREE_AT_EDIT=$(QUEUE_ECO_FREE) \
                        ECO_SPREAD=$(QUEUE_ECO_SPREAD) ECO_TAP_BUFFER=$(QUEUE_ECO_TAP) \
                        ECO_HOLD_NETS=$(QUEUE_ECO_HOLD_NETS) ECO_REPAIR_ARGS="$(QUEUE_ECO_REPAIR)" \
                        ECO_DROP_SPARES="$(QUEUE_ECO_DROP)" ECO_FREE_FANIN="$(QUEUE_ECO_FREE_FANIN)" \
                        ECO_FREE_FLOPS="$(QUEUE_ECO_FREE_FLOPS)" ECO_LEAF_SINKS=$(QUEUE_ECO_LEAF_SINKS) \
                        ECO_LEAF_REACH=$(QUEUE_ECO_LEAF_REACH) ECO_REDESIGN=$(QUEUE_ECO_REDESIGN)

.PHONY: queue-eco-src queue-eco-design queue-eco-design-check queue-eco-synth queue-eco
.PHONY: queue-eco-edit queue-eco-route queue-eco-repair queue-eco-final queue-eco-gds queue-eco-views queue-eco-picture
.PHONY: queue-eco-figures

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

# As the copy of release 1.3, with the host queue and its bench cases after
# the patches of 1.3
queue-eco-src: $(QUEUE_ECO_SRC)/patches.txt

$(QUEUE_ECO_DIR)/keys/src.key: FORCE
	@$(KEY) $@ --files $(ECO_ORIGINS) $(QUEUE_PATCHES)

$(QUEUE_ECO_SRC)/patches.txt: $(QUEUE_ECO_DIR)/keys/src.key
	@echo "patched sources of release 1.4"
	@rm -rf $(QUEUE_ECO_SRC) $(QUEUE_ECO_SRC).part
	@mkdir -p $(QUEUE_ECO_SRC).part
	@cp -r rtl tb sim $(QUEUE_ECO_SRC).part
	@for patch in $(QUEUE_PATCHES); do \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $(QUEUE_ECO_SRC).part < $$patch \
	        > $(QUEUE_ECO_DIR)/patch.log 2>&1 || { cat $(QUEUE_ECO_DIR)/patch.log; echo "queue-eco-src: $$patch does not apply"; exit 1; }; \
	    echo "$$patch" >> $(QUEUE_ECO_SRC).part/patches.txt; \
	done
	@touch $(QUEUE_ECO_SRC).part/patches.txt
	@mv $(QUEUE_ECO_SRC).part $(QUEUE_ECO_SRC)

queue-eco-design: $(QUEUE_ECO_DESIGN)

$(QUEUE_ECO_DESIGN): designs/bseq_top.json scripts/eco_design.py
	@$(PYTHON) scripts/eco_design.py designs/bseq_top.json $@ --root $(QUEUE_ECO_SRC) --data $(ECO_DATA)

queue-eco-design-check:
	@$(PYTHON) scripts/eco_design.py designs/bseq_top.json $(QUEUE_ECO_DESIGN) --root $(QUEUE_ECO_SRC) --data $(ECO_DATA) --check

# --------------------------------------------------------------------------
# Synthesis of the patched top
# --------------------------------------------------------------------------

queue-eco-synth: $(QUEUE_ECO_TOP)/synth/bseq_top.v

$(QUEUE_ECO_TOP)/keys/synth.key: $(QUEUE_ECO_SRC)/patches.txt $(QUEUE_ECO_DESIGN) FORCE
	@$(KEY) $@ --files $(QUEUE_ECO_DESIGN) $(QUEUE_ECO_RTL) $(bseq_top_SDC) $(bseq_top_SETUP) \
	    flow/lib/platform.tcl $(SYNTH_SCRIPT) --settings "synthesis=$(SYNTH_VERSION)"

$(QUEUE_ECO_TOP)/synth/bseq_top.v: $(QUEUE_ECO_TOP)/keys/synth.key
	@mkdir -p $(@D)
	@echo "synthesis of the bseq_top of release 1.4"
	@RTL_FILES="$(QUEUE_ECO_RTL)" SDC_FILE=$(bseq_top_SDC) $(TIME) \
	    $(SYNTH_RUN) $(bseq_top_SETUP) $(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@tail -1 $(@D)/synth.log
	@$(PYTHON) scripts/cell_count.py $@ --lef $(CELL_LEFS) $(SRAM_LEFS) \
	    --macros $(SRAMS) bseq_part --json $(@D)/cells.json > $(@D)/cells.rpt

# --------------------------------------------------------------------------
# Changed cones
# --------------------------------------------------------------------------

# As in release 1.3. The 1.3 top holds the copies of releases 1.1 and 1.3
# under the prefixes eco and cut, so the copies of 1.4 take a third.
QUEUE_ECO_PREFIX := queue

$(QUEUE_ECO_TOP)/keys/cones.key: $(QUEUE_ECO_TOP)/synth/bseq_top.v $(QUEUE_ECO_START).v FORCE
	@$(KEY) $@ --files $(QUEUE_ECO_TOP)/synth/bseq_top.v $(QUEUE_ECO_START).v $(QUEUE_ECO_LEFS) $(ECO_LIBERTY) \
	    scripts/drop_spares.py scripts/eco_cones.py --settings "prefix=$(QUEUE_ECO_PREFIX)" "cones=--prove-wide --prove-ends"

$(QUEUE_ECO_TOP)/edit/cones.tcl: $(QUEUE_ECO_TOP)/keys/cones.key
	@mkdir -p $(@D)
	@echo "changed cones of the bseq_top of release 1.4"
	@$(PYTHON) scripts/drop_spares.py $(QUEUE_ECO_START).v -o $(@D)/layout.v
	@$(PYTHON) scripts/eco_cones.py --layout $(@D)/layout.v --new $(QUEUE_ECO_TOP)/synth/bseq_top.v \
	    --lef $(QUEUE_ECO_LEFS) --liberty $(ECO_LIBERTY) --prefix $(QUEUE_ECO_PREFIX) --prove-wide --prove-ends \
	    --tcl $@.part --report $(@D)/cones.rpt
	@mv $@.part $@

# --------------------------------------------------------------------------
# ECO stages
# --------------------------------------------------------------------------

# The stages of release 1.1 under their own root, on the 1.3 top and the
# partition views of 1.2, with the settings above.
define queue_eco_stage
$(QUEUE_ECO_TOP)/keys/$(1).key: $(2) FORCE
	@$$(KEY) $$@ --files $(2) $(3) $(bseq_top_SDC) $(bseq_top_SHIFT_SDC) $(bseq_top_SETUP) \
	    $(QUEUE_ECO_LIB) flow/lib/eco_$(1).tcl $(PNR_SETTINGS) $(QUEUE_ECO_PART_VIEWS) \
	    --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)" "free_at_edit=$(QUEUE_ECO_FREE)" "spread=$(QUEUE_ECO_SPREAD)" \
	    "tap=$(QUEUE_ECO_TAP)" "hold_nets=$(QUEUE_ECO_HOLD_NETS)" "repair=$(QUEUE_ECO_REPAIR)" "drop=$(QUEUE_ECO_DROP)" \
	    "free_fanin=$(QUEUE_ECO_FREE_FANIN)" "free_flops=$(QUEUE_ECO_FREE_FLOPS)" "leaf_sinks=$(QUEUE_ECO_LEAF_SINKS)" "leaf_reach=$(QUEUE_ECO_LEAF_REACH)" \
	    "redesign=$(QUEUE_ECO_REDESIGN)"

$(QUEUE_ECO_TOP)/$(1)/bseq_top.odb: $(QUEUE_ECO_TOP)/keys/$(1).key
	@mkdir -p $$(@D)
	@echo "ECO $(1) of the bseq_top of release 1.4"
	@$(QUEUE_ECO_RUN) RELEASE_ODB=$(QUEUE_ECO_START).odb ECO_EDITS=$(QUEUE_ECO_TOP)/edit/cones.tcl \
	    $(TIME) $(PNR_RUN) flow/lib/eco_$(1).tcl > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
	@tail -1 $$(@D)/$(1).log

queue-eco-$(1): $(QUEUE_ECO_TOP)/$(1)/bseq_top.odb
endef

QUEUE_ECO_CELLS := $(QUEUE_ECO_TOP)/edit/release_cells.tcl

$(eval $(call queue_eco_stage,edit,$(QUEUE_ECO_START).odb $(QUEUE_ECO_TOP)/edit/cones.tcl,))
$(eval $(call queue_eco_stage,route,$(QUEUE_ECO_TOP)/edit/bseq_top.odb,))
$(eval $(call queue_eco_stage,repair,$(QUEUE_ECO_TOP)/route/bseq_top.odb,$(QUEUE_ECO_CELLS)))
$(eval $(call queue_eco_stage,final,$(QUEUE_ECO_TOP)/repair/bseq_top.odb,$(QUEUE_ECO_CELLS)))

$(QUEUE_ECO_CELLS): $(QUEUE_ECO_TOP)/edit/bseq_top.odb

queue-eco-gds: $(QUEUE_ECO_TOP)/final/bseq_top.gds

$(QUEUE_ECO_TOP)/keys/gds.key: $(QUEUE_ECO_TOP)/final/bseq_top.odb $(QUEUE_ECO_PART_GDS) FORCE
	@$(KEY) $@ --files $(QUEUE_ECO_TOP)/final/bseq_top.def $(MERGE_FILES) $(filter %.lef,$(QUEUE_ECO_PART_VIEWS)) \
	    $(QUEUE_ECO_PART_GDS) --settings $(MERGE_KEY)

$(QUEUE_ECO_TOP)/final/bseq_top.gds: $(QUEUE_ECO_TOP)/keys/gds.key
	@echo "GDS of the bseq_top of release 1.4"
	@$(TIME) $(PYTHON_EXE) scripts/gds_merge.py $(QUEUE_ECO_TOP)/final/bseq_top.def $(@D)/partial.gds --lyt $(KIT_LYT) \
	    --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(QUEUE_ECO_LEFS) \
	    --cells $(CELL_GDS) $(QUEUE_ECO_PART_GDS) --empty $(SRAMS) > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; rm -f $(@D)/partial.gds; exit 1; }
	@mv $(@D)/partial.gds $@
	@tail -1 $(@D)/gds.log

# --------------------------------------------------------------------------
# Views and picture
# --------------------------------------------------------------------------

QUEUE_ECO_VIEWS := $(QUEUE_ECO_TOP)/views/bseq_top.lef $(QUEUE_ECO_TOP)/views/bseq_top_ss.lib \
                   $(QUEUE_ECO_TOP)/views/bseq_top_tt.lib $(QUEUE_ECO_TOP)/views/bseq_top_ff.lib

queue-eco-views: $(QUEUE_ECO_VIEWS) $(QUEUE_ECO_TOP)/views/bseq_top.gds

$(QUEUE_ECO_TOP)/keys/views.key: $(QUEUE_ECO_TOP)/final/bseq_top.odb FORCE
	@$(KEY) $@ --files $(QUEUE_ECO_TOP)/final/bseq_top.odb $(QUEUE_ECO_TOP)/final/bseq_top_ss.spef \
	    constraints/bseq_top.func.sdc constraints/bseq_top.shift.sdc $(bseq_top_SETUP) \
	    $(VIEWS_LIB) flow/lib/eco.tcl flow/lib/eco_views.tcl scripts/check_view_corners.py $(QUEUE_ECO_PART_VIEWS) \
	    --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$(QUEUE_ECO_VIEWS) &: $(QUEUE_ECO_TOP)/keys/views.key
	@mkdir -p $(QUEUE_ECO_TOP)/views
	@echo "views of the bseq_top of release 1.4"
	@for view in SS:func TT:func FF:func SS:shift; do \
	    corner=$${view%:*}; mode=$${view#*:}; \
	    log=$(QUEUE_ECO_TOP)/views/views_$${corner}_$$mode.log; \
	    $(QUEUE_ECO_RUN) CORNER=$$corner MODE=$$mode SDC_FILE=constraints/bseq_top.$$mode.sdc \
	        $(TIME) $(PNR_RUN) flow/lib/eco_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    tail -1 $$log; \
	    $(PYTHON) scripts/check_view_corners.py --corner $$corner --blocks 1 $$log || exit 1; \
	done

$(QUEUE_ECO_TOP)/views/bseq_top.gds: $(QUEUE_ECO_TOP)/final/bseq_top.gds
	@mkdir -p $(@D)
	@cp $< $@

queue-eco-picture: $(QUEUE_ECO_TOP)/repair/bseq_top.png

# Too many cells are added for one drawing argument, so the outlines go in
# by parts.
$(QUEUE_ECO_TOP)/repair/bseq_top.png: $(QUEUE_ECO_TOP)/repair/bseq_top.odb flow/lib/eco_picture.tcl scripts/draw_boxes.py
	@$(QUEUE_ECO_RUN) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/eco_picture.tcl \
	    > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@$(PYTHON) scripts/draw_boxes.py $(@D)/bseq_top.full.png $@ --boxes $(@D)/added.draw white 1 --resize 1000x1000

# --------------------------------------------------------------------------
# Figures against release 1.3
# --------------------------------------------------------------------------

queue-eco-figures: $(QUEUE_ECO_TOP)/final/figures.rpt

$(QUEUE_ECO_TOP)/final/figures.rpt: $(QUEUE_ECO_TOP)/final/bseq_top.odb scripts/eco_figures.py
	@$(PYTHON) scripts/eco_figures.py $(QUEUE_ECO_START).def $(QUEUE_ECO_TOP)/final/bseq_top.def \
	    --list $(@D)/figures.txt | tee $@.part
	@mv $@.part $@

queue-eco: queue-eco-gds queue-eco-views queue-eco-picture queue-eco-figures

