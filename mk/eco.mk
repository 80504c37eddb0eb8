# ==========================================================================
# eco.mk -- functional change of the top on the released layout
# ==========================================================================

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_TOP     := $(ECO_DIR)/bseq_top
ECO_DESIGN  := designs/bseq_top_eco.json
# Release 1.1 is exactly these two patches. Later patches in eco/ build
# releases of their own and leave 1.1 and 1.2 as they are.
ECO_PATCHES := eco/bench_bursts.patch eco/envelope_prefetch.patch
ECO_DATA    := tests/cases/bursts
ECO_ORIGINS := $(shell find rtl tb sim -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)
ECO_RTL     := $(shell $(PYTHON) scripts/design_files.py $(ECO_DESIGN))
RELEASE_TOP := $(BUILD)/bseq_top/final/bseq_top.odb
ECO_LIB     := $(STAGE_LIB) flow/lib/scan.tcl flow/lib/eco.tcl
ECO_RUN     := DESIGN=bseq_top SDC_FILE=$(bseq_top_SDC) SHIFT_SDC_FILE=$(bseq_top_SHIFT_SDC)

.PHONY: eco-src eco-design eco-design-check eco-top-synth eco-top
.PHONY: eco-top-edit eco-top-route eco-top-repair eco-top-final eco-top-gds eco-top-views eco-top-picture
.PHONY: eco-top-figures

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

# The copy holds rtl/, tb/ and sim/ with every patch applied in name
# order. Any hunk that needs fuzz or is rejected stops the copy.
eco-src: $(ECO_SRC)/patches.txt

$(ECO_DIR)/keys/src.key: FORCE
	@$(KEY) $@ --files $(ECO_ORIGINS) $(ECO_PATCHES)

$(ECO_SRC)/patches.txt: $(ECO_DIR)/keys/src.key
	@echo "patched sources"
	@rm -rf $(ECO_SRC) $(ECO_SRC).part
	@mkdir -p $(ECO_SRC).part
	@cp -r rtl tb sim $(ECO_SRC).part
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC).part < $$patch \
	        > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "eco-src: $$patch does not apply"; exit 1; }; \
	    echo "$$patch" >> $(ECO_SRC).part/patches.txt; \
	done
	@touch $(ECO_SRC).part/patches.txt
	@mv $(ECO_SRC).part $(ECO_SRC)

# The design file of the patched top is written from the release's, so
# the two differ only in where their RTL and testbench lie.
eco-design: $(ECO_DESIGN)

$(ECO_DESIGN): designs/bseq_top.json scripts/eco_design.py
	@$(PYTHON) scripts/eco_design.py designs/bseq_top.json $@ --root $(ECO_SRC) --data $(ECO_DATA)

eco-design-check:
	@$(PYTHON) scripts/eco_design.py designs/bseq_top.json $(ECO_DESIGN) --root $(ECO_SRC) --data $(ECO_DATA) --check

# --------------------------------------------------------------------------
# Synthesis of the patched top
# --------------------------------------------------------------------------

eco-top-synth: $(ECO_TOP)/synth/bseq_top.v

$(ECO_TOP)/keys/synth.key: $(ECO_SRC)/patches.txt $(ECO_DESIGN) FORCE
	@$(KEY) $@ --files $(ECO_DESIGN) $(ECO_RTL) $(bseq_top_SDC) $(bseq_top_SETUP) \
	    flow/lib/platform.tcl $(SYNTH_SCRIPT) --settings "synthesis=$(SYNTH_VERSION)"

$(ECO_TOP)/synth/bseq_top.v: $(ECO_TOP)/keys/synth.key
	@mkdir -p $(@D)
	@echo "synthesis of the patched bseq_top"
	@RTL_FILES="$(ECO_RTL)" SDC_FILE=$(bseq_top_SDC) $(TIME) \
	    $(SYNTH_RUN) $(bseq_top_SETUP) $(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@tail -1 $(@D)/synth.log
	@$(PYTHON) scripts/cell_count.py $@ --lef $(CELL_LEFS) $(SRAM_LEFS) \
	    --macros $(SRAMS) bseq_part --json $(@D)/cells.json > $(@D)/cells.rpt

# --------------------------------------------------------------------------
# Changed cones
# --------------------------------------------------------------------------

# The cones are found by simulating the release's routed netlist and the
# new one on shared patterns, so they follow the kit's Liberty functions.
ECO_LIBERTY := $(foreach group,INVBUF SIMPLE AO OA,$(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
ECO_LEFS    := $(CELL_LEFS) $(SRAM_LEFS) $(BUILD)/bseq_part/views/bseq_part.lef
RELEASE_V   := $(BUILD)/bseq_top/final/bseq_top.v

$(ECO_TOP)/keys/cones.key: $(ECO_TOP)/synth/bseq_top.v $(RELEASE_TOP) FORCE
	@$(KEY) $@ --files $(ECO_TOP)/synth/bseq_top.v $(RELEASE_V) $(ECO_LEFS) $(ECO_LIBERTY) scripts/eco_cones.py

$(ECO_TOP)/edit/cones.tcl: $(ECO_TOP)/keys/cones.key
	@mkdir -p $(@D)
	@echo "changed cones of bseq_top"
	@$(PYTHON) scripts/eco_cones.py --layout $(RELEASE_V) --new $(ECO_TOP)/synth/bseq_top.v \
	    --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --tcl $@.part --report $(@D)/cones.rpt
	@mv $@.part $@

# --------------------------------------------------------------------------
# ECO stages
# --------------------------------------------------------------------------

# Each stage runs flow/lib/eco_STAGE.tcl on the database of the stage
# before it and saves its own, keyed on content like the release's stages.
define eco_stage
$(ECO_TOP)/keys/$(1).key: $(2) FORCE
	@$$(KEY) $$@ --files $(2) $(3) $(bseq_top_SDC) $(bseq_top_SHIFT_SDC) $(bseq_top_SETUP) \
	    $(ECO_LIB) flow/lib/eco_$(1).tcl $(PNR_SETTINGS) $(PART_VIEWS) \
	    --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$(ECO_TOP)/$(1)/bseq_top.odb: $(ECO_TOP)/keys/$(1).key
	@mkdir -p $$(@D)
	@echo "ECO $(1) of bseq_top"
	@$(ECO_RUN) ECO_EDITS=$(ECO_TOP)/edit/cones.tcl $(TIME) $(PNR_RUN) flow/lib/eco_$(1).tcl \
	    > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
	@tail -1 $$(@D)/$(1).log

eco-top-$(1): $(ECO_TOP)/$(1)/bseq_top.odb
endef

ECO_CELLS := $(ECO_TOP)/edit/release_cells.tcl

$(eval $(call eco_stage,edit,$(RELEASE_TOP) $(ECO_TOP)/edit/cones.tcl,))
$(eval $(call eco_stage,route,$(ECO_TOP)/edit/bseq_top.odb,))
$(eval $(call eco_stage,repair,$(ECO_TOP)/route/bseq_top.odb,$(ECO_CELLS)))
$(eval $(call eco_stage,final,$(ECO_TOP)/repair/bseq_top.odb,$(ECO_CELLS)))

$(ECO_CELLS): $(ECO_TOP)/edit/bseq_top.odb

# GDS by the release's merge
eco-top-gds: $(ECO_TOP)/final/bseq_top.gds

$(ECO_TOP)/keys/gds.key: $(ECO_TOP)/final/bseq_top.odb $(PART_GDS) FORCE
	@$(KEY) $@ --files $(ECO_TOP)/final/bseq_top.def $(MERGE_FILES) $(filter %.lef,$(PART_VIEWS)) $(PART_GDS) \
	    --settings $(MERGE_KEY)

$(ECO_TOP)/final/bseq_top.gds: $(ECO_TOP)/keys/gds.key
	@echo "GDS of the ECO bseq_top"
	@$(TIME) $(PYTHON_EXE) scripts/gds_merge.py $(ECO_TOP)/final/bseq_top.def $(@D)/partial.gds --lyt $(KIT_LYT) \
	    --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) $(filter %.lef,$(PART_VIEWS)) \
	    --cells $(CELL_GDS) $(PART_GDS) --empty $(SRAMS) > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; rm -f $(@D)/partial.gds; exit 1; }
	@mv $(@D)/partial.gds $@
	@tail -1 $(@D)/gds.log

# --------------------------------------------------------------------------
# Views and picture
# --------------------------------------------------------------------------

# As the release's views, one session a corner and mode
ECO_VIEWS := $(ECO_TOP)/views/bseq_top.lef $(ECO_TOP)/views/bseq_top_ss.lib \
             $(ECO_TOP)/views/bseq_top_tt.lib $(ECO_TOP)/views/bseq_top_ff.lib

eco-top-views: $(ECO_VIEWS) $(ECO_TOP)/views/bseq_top.gds

$(ECO_TOP)/keys/views.key: $(ECO_TOP)/final/bseq_top.odb FORCE
	@$(KEY) $@ --files $(ECO_TOP)/final/bseq_top.odb $(ECO_TOP)/final/bseq_top_ss.spef \
	    constraints/bseq_top.func.sdc constraints/bseq_top.shift.sdc $(bseq_top_SETUP) \
	    $(VIEWS_LIB) flow/lib/eco.tcl flow/lib/eco_views.tcl scripts/check_view_corners.py $(PART_VIEWS) \
	    --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$(ECO_VIEWS) &: $(ECO_TOP)/keys/views.key
	@mkdir -p $(ECO_TOP)/views
	@echo "views of the ECO bseq_top"
	@for view in SS:func TT:func FF:func SS:shift; do \
	    corner=$${view%:*}; mode=$${view#*:}; \
	    log=$(ECO_TOP)/views/views_$${corner}_$$mode.log; \
	    DESIGN=bseq_top CORNER=$$corner MODE=$$mode SDC_FILE=constraints/bseq_top.$$mode.sdc \
	        $(TIME) $(PNR_RUN) flow/lib/eco_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    tail -1 $$log; \
	    $(PYTHON) scripts/check_view_corners.py --corner $$corner --blocks 1 $$log || exit 1; \
	done

$(ECO_TOP)/views/bseq_top.gds: $(ECO_TOP)/final/bseq_top.gds
	@mkdir -p $(@D)
	@cp $< $@

# The routed layout before fill, with the added cells painted over it
eco-top-picture: $(ECO_TOP)/repair/bseq_top.png

$(ECO_TOP)/repair/bseq_top.png: $(ECO_TOP)/repair/bseq_top.odb flow/lib/eco_picture.tcl
	@QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/eco_picture.tcl \
	    > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@convert $(@D)/bseq_top.full.png -fill white -stroke white -draw "$$(cat $(@D)/added.draw)" \
	    -resize 1000x1000 -colors 32 -strip $@

# --------------------------------------------------------------------------
# Figures against the release
# --------------------------------------------------------------------------

eco-top-figures: $(ECO_TOP)/final/figures.rpt

$(ECO_TOP)/final/figures.rpt: $(ECO_TOP)/final/bseq_top.odb scripts/eco_figures.py
	@$(PYTHON) scripts/eco_figures.py $(BUILD)/bseq_top/final/bseq_top.def $(ECO_TOP)/final/bseq_top.def \
	    --list $(@D)/figures.txt | tee $@.part
	@mv $@.part $@

eco-top: eco-top-gds eco-top-views eco-top-picture eco-top-figures
