# ==========================================================================
# metal.mk -- metal-only change on the spares, rehearsed per level
# ==========================================================================

METAL_DIR     := $(BUILD)/metal
METAL_LIB     := $(SPARE_LIB) flow/lib/metal.tcl
METAL_LIBERTY := $(foreach group,INVBUF SIMPLE AO OA,$(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
METAL_ORIGINS := $(shell find rtl tb sim -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)
BENCH_DATA    := tests/cases/bursts

# --------------------------------------------------------------------------
# Stages of one level
# --------------------------------------------------------------------------

# 1 design, 2 short name, 3 mapping distance in um, 4 bench data folders,
# 5 partition views read by the level, 6 their GDS, 7 stage root, 8 patches
# over the 1.0 sources, 9 design file, 10 options of the cone compare, 11
# options of the mapping. A cone
# takes several spares of one type near one place, and a cluster holds one
# or two of each, so the rehearsals map spares within 1.5 times the level's
# reach.
define metal_stages
$(2)_METAL        := $(7)/$(1)
$(2)_METAL_DESIGN := $(9)
$(2)_METAL_RTL    := $$(if $$(wildcard $$($(2)_METAL_DESIGN)),$$(shell $(PYTHON) scripts/design_files.py $$($(2)_METAL_DESIGN)))
$(2)_METAL_RUN    := DESIGN=$(1) SDC_FILE=constraints/$(1).func.sdc SHIFT_SDC_FILE=constraints/$(1).shift.sdc \
                     STAGE_ROOT=$(7) $(if $(5),BLOCK_VIEWS="$(SPARE_BLOCK)")
$(2)_METAL_START  := $(SPARE_DIR)/$(1)/final/$(1).odb
$(2)_METAL_PATCHES := $(8)

.PHONY: metal-$(2)-src metal-$(2)-design metal-$(2)-synth metal-$(2)-edits metal-$(2)-edit
.PHONY: metal-$(2)-route metal-$(2)-final metal-$(2)-gds metal-$(2)
metal-$(2)-src:    $$($(2)_METAL)/src/patches.txt
metal-$(2)-design: $$($(2)_METAL_DESIGN)
metal-$(2)-synth:  $$($(2)_METAL)/synth/$(1).v
metal-$(2)-edits:  $$($(2)_METAL)/edits/edits.tcl
metal-$(2)-edit:   $$($(2)_METAL)/edit/$(1).odb
metal-$(2)-route:  $$($(2)_METAL)/route/$(1).def
metal-$(2)-final:  $$($(2)_METAL)/final/$(1).odb
metal-$(2)-gds:    $$($(2)_METAL)/final/$(1).gds
metal-$(2):        metal-$(2)-gds

$$($(2)_METAL)/keys/src.key: FORCE
	@$$(KEY) $$@ --files $(METAL_ORIGINS) $$($(2)_METAL_PATCHES)

$$($(2)_METAL)/src/patches.txt: $$($(2)_METAL)/keys/src.key
	@echo "sources of metal-$(2)"
	@rm -rf $$(@D) $$(@D).part
	@mkdir -p $$(@D).part
	@cp -r rtl tb sim doc $$(@D).part
	@for patch in $$($(2)_METAL_PATCHES); do \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $$(@D).part < $$$$patch \
	        > $$($(2)_METAL)/patch.log 2>&1 || { cat $$($(2)_METAL)/patch.log; echo "$$$$patch does not apply"; exit 1; }; \
	    echo "$$$$patch" >> $$(@D).part/patches.txt; \
	done
	@mv $$(@D).part $$(@D)

$$($(2)_METAL_DESIGN): designs/$(1).json scripts/eco_design.py
	@$(PYTHON) scripts/eco_design.py designs/$(1).json $$@ --root $$($(2)_METAL)/src $(if $(4),--data $(4))

# Synthesis from the spare mix alone, so that every copied gate has a
# spare of its kind
$$($(2)_METAL)/keys/synth.key: $$($(2)_METAL)/src/patches.txt $$($(2)_METAL_DESIGN) FORCE
	@$$(KEY) $$@ --files $$($(2)_METAL_DESIGN) $$($(2)_METAL_RTL) constraints/$(1).func.sdc flow/$(1)/setup.tcl \
	    flow/lib/spare_synth.tcl flow/lib/platform.tcl $(SYNTH_SCRIPT) --settings "synthesis=$(SYNTH_VERSION)"

$$($(2)_METAL)/synth/$(1).v: $$($(2)_METAL)/keys/synth.key
	@mkdir -p $$(@D)
	@echo "synthesis of metal-$(2) from the spare mix"
	@DESIGN=$(1) RTL_FILES="$$($(2)_METAL_RTL)" SDC_FILE=constraints/$(1).func.sdc $(TIME) \
	    $(SYNTH_RUN) flow/lib/spare_synth.tcl $$(@D) > $$(@D)/synth.log 2>&1 \
	    || { tail -20 $$(@D)/synth.log; exit 1; }
	@tail -1 $$(@D)/synth.log

# Changed cones against the 1.2 netlist, mapped onto the nearest spares
$$($(2)_METAL)/keys/edits.key: $$($(2)_METAL)/synth/$(1).v $$($(2)_METAL_START) FORCE
	@$$(KEY) $$@ --files $$($(2)_METAL)/synth/$(1).v $(SPARE_DIR)/$(1)/final/$(1).v $(SPARE_DIR)/$(1)/final/$(1).def \
	    $(CELL_LEFS) $(SRAM_LEFS) $(filter %.lef,$(5)) $(METAL_LIBERTY) scripts/drop_spares.py scripts/eco_cones.py scripts/metal_cones.py scripts/spare_edits.py \
	    --settings "reach=$(3)" $(if $(10),"cones=$(10)") $(if $(11),"mapping=$(11)")

$$($(2)_METAL)/edits/edits.tcl: $$($(2)_METAL)/keys/edits.key
	@mkdir -p $$(@D)
	@echo "edit list of metal-$(2)"
	@$(PYTHON) scripts/drop_spares.py $(SPARE_DIR)/$(1)/final/$(1).v -o $$(@D)/layout.v
	@$(PYTHON) scripts/metal_cones.py --layout $$(@D)/layout.v --new $$($(2)_METAL)/synth/$(1).v $(10) \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) $(filter %.lef,$(5)) --liberty $(METAL_LIBERTY) \
	    --tcl $$(@D)/cones.tcl --report $$(@D)/cones.rpt
	@$(PYTHON) scripts/spare_edits.py $$(@D)/cones.tcl --def $(SPARE_DIR)/$(1)/final/$(1).def \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) $(filter %.lef,$(5)) --new $$($(2)_METAL)/synth/$(1).v --reach $(3) $(11) \
	    --tcl $$@.part --report $$(@D)/edits.rpt
	@mv $$@.part $$@

$$($(2)_METAL)/keys/edit.key: $$($(2)_METAL)/edits/edits.tcl FORCE
	@$$(KEY) $$@ --files $$($(2)_METAL_START) $$($(2)_METAL)/edits/edits.tcl flow/lib/metal_edit.tcl $(METAL_LIB) \
	    flow/$(1)/setup.tcl constraints/$(1).func.sdc $(PNR_SETTINGS) $(5) \
	    --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$$($(2)_METAL)/edit/$(1).odb: $$($(2)_METAL)/keys/edit.key
	@mkdir -p $$(@D)
	@echo "metal-only edits of metal-$(2)"
	@$$($(2)_METAL_RUN) START_ODB=$$($(2)_METAL_START) EDIT_LIST=$$($(2)_METAL)/edits/edits.tcl \
	    $(TIME) $(PNR_RUN) flow/lib/metal_edit.tcl > $$(@D)/edit.log 2>&1 || { tail -20 $$(@D)/edit.log; exit 1; }
	@tail -1 $$(@D)/edit.log

# Paths through the taken spares on placement estimates, read before the
# changed nets are routed
.PHONY: metal-$(2)-estimate
metal-$(2)-estimate: $$($(2)_METAL)/estimate/estimate.rpt

$$($(2)_METAL)/estimate/estimate.rpt: $$($(2)_METAL)/edit/$(1).odb flow/lib/metal_estimate.tcl
	@mkdir -p $$(@D)
	@echo "paths of metal-$(2) on placement estimates"
	@$$($(2)_METAL_RUN) $(TIME) $(PNR_RUN) flow/lib/metal_estimate.tcl > $$(@D)/estimate.log 2>&1 \
	    || { tail -20 $$(@D)/estimate.log; exit 1; }

$$($(2)_METAL)/keys/route.key: $$($(2)_METAL)/edit/$(1).odb FORCE
	@$$(KEY) $$@ --files $$($(2)_METAL)/edit/$(1).def $$($(2)_METAL)/edit/nets.txt \
	    flow/lib/held_route.tcl scripts/splice_routes.py $(STAGE_LIB) flow/$(1)/setup.tcl $(PNR_SETTINGS) $(5) \
	    --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$$($(2)_METAL)/route/$(1).def: $$($(2)_METAL)/keys/route.key
	@mkdir -p $$(@D)
	@echo "held routing of the changed nets of metal-$(2)"
	@$$($(2)_METAL_RUN) HELD_DEF=$$($(2)_METAL)/edit/$(1).def ROUTE_NETS=$$($(2)_METAL)/edit/nets.txt \
	    OUT_DIR=$$(@D) $(TIME) $(PNR_RUN) flow/lib/held_route.tcl > $$(@D)/route.log 2>&1 \
	    || { tail -20 $$(@D)/route.log; exit 1; }
	@tail -1 $$(@D)/route.log
	@$(PYTHON) scripts/splice_routes.py --base $$($(2)_METAL)/edit/$(1).def --routed $$(@D)/held_routed.def \
	    --nets $$(@D)/routed_nets.txt --out $$@.part
	@mv $$@.part $$@

$$($(2)_METAL)/keys/final.key: $$($(2)_METAL)/route/$(1).def FORCE
	@$$(KEY) $$@ --files $$($(2)_METAL)/route/$(1).def flow/lib/metal_final.tcl $(METAL_LIB) \
	    flow/$(1)/setup.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(PNR_SETTINGS) $(5) \
	    --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$$($(2)_METAL)/final/$(1).odb: $$($(2)_METAL)/keys/final.key
	@mkdir -p $$(@D)
	@echo "final database of metal-$(2)"
	@$$($(2)_METAL_RUN) ROUTED_DEF=$$($(2)_METAL)/route/$(1).def \
	    $(TIME) $(PNR_RUN) flow/lib/metal_final.tcl > $$(@D)/final.log 2>&1 || { tail -20 $$(@D)/final.log; exit 1; }
	@tail -1 $$(@D)/final.log

$$($(2)_METAL)/keys/gds.key: $$($(2)_METAL)/final/$(1).odb $(6) FORCE
	@$$(KEY) $$@ --files $$($(2)_METAL)/final/$(1).def $(MERGE_FILES) $(filter %.lef,$(5)) $(6) \
	    --settings $$(MERGE_KEY)

$$($(2)_METAL)/final/$(1).gds: $$($(2)_METAL)/keys/gds.key
	@echo "GDS of metal-$(2)"
	@$(TIME) $(PYTHON_EXE) scripts/gds_merge.py $$($(2)_METAL)/final/$(1).def $$(@D)/partial.gds --lyt $(KIT_LYT) \
	    --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) $(filter %.lef,$(5)) \
	    --cells $(CELL_GDS) $(6) --empty $(SRAMS) > $$(@D)/gds.log 2>&1 \
	    || { tail -20 $$(@D)/gds.log; rm -f $$(@D)/partial.gds; exit 1; }
	@mv $$(@D)/partial.gds $$@
	@tail -1 $$(@D)/gds.log
endef

REHEARSAL_PART_PATCHES := rehearsal/bseq_part.patch rehearsal/bseq_part_bench.patch
REHEARSAL_TOP_PATCHES  := rehearsal/bseq_top.patch rehearsal/bseq_top_bench.patch

$(eval $(call metal_stages,bseq_part,part,30,,,,$(METAL_DIR),$(REHEARSAL_PART_PATCHES),designs/bseq_part_metal.json,))
$(eval $(call metal_stages,bseq_top,top,45,$(BENCH_DATA),$(SPARE_PART_VIEWS),$(SPARE_PART_GDS),$(METAL_DIR),$(REHEARSAL_TOP_PATCHES),designs/bseq_top_metal.json,))
