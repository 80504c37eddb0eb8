# ==========================================================================
# spare.mk -- spare cells in the released layouts
# ==========================================================================

SPARE_DIR   := $(BUILD)/spare
SPARE_LIB   := $(STAGE_LIB) flow/lib/scan.tcl flow/lib/eco.tcl flow/lib/spare.tcl

# General cluster, and the fetch cluster sized from the step-0 cut case
SPARE_MIX   := INVx1_ASAP7_75t_L:2 INVx4_ASAP7_75t_L:1 BUFx2_ASAP7_75t_L:1 BUFx4_ASAP7_75t_L:1 \
               NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 AO21x1_ASAP7_75t_L:1 OA21x2_ASAP7_75t_L:1 \
               AO22x1_ASAP7_75t_L:1 OA22x2_ASAP7_75t_L:1 XOR2x1_ASAP7_75t_L:1 XNOR2x1_ASAP7_75t_L:1 \
               SDFHx1_ASAP7_75t_L:1
FETCH_MIX   := INVx1_ASAP7_75t_L:34 INVx4_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:15 NOR2x1_ASAP7_75t_L:17 \
               AO21x1_ASAP7_75t_L:9 OA21x2_ASAP7_75t_L:13 AO22x1_ASAP7_75t_L:21 OA22x2_ASAP7_75t_L:8 \
               XOR2x1_ASAP7_75t_L:4 XNOR2x1_ASAP7_75t_L:8 SDFHx1_ASAP7_75t_L:3

# Channel state and credit returns of each envelope fetch, the registers
# whose cones the step-0 cut candidate rebuilds
FETCH_REGISTERS := credits|credit_q|words_left|word_address|word_tag|ahead

SPARE_PART_VIEWS := $(SPARE_DIR)/bseq_part/views/bseq_part.lef \
                    $(foreach corner,ss tt ff,$(SPARE_DIR)/bseq_part/views/bseq_part_$(corner).lib)
SPARE_PART_GDS   := $(SPARE_DIR)/bseq_part/views/bseq_part.gds
SPARE_BLOCK      := $(SPARE_DIR)/bseq_part/views/bseq_part.lef $(SPARE_DIR)/bseq_part/views/bseq_part_%s.lib

# --------------------------------------------------------------------------
# Stages of one level
# --------------------------------------------------------------------------

# 1 design, 2 short name, 3 released database, 4 clocks with registers,
# 5 plan settings, 6 partition views read by the level, 7 their GDS
define spare_stages
$(1)_SPARE_START := $(basename $(3))
$(1)_SPARE_RUN   := DESIGN=$(1) SDC_FILE=constraints/$(1).func.sdc SHIFT_SDC_FILE=constraints/$(1).shift.sdc \
                    $(if $(6),BLOCK_VIEWS="$(SPARE_BLOCK)")

.PHONY: spare-$(2)-plan spare-$(2)-edit spare-$(2)-route spare-$(2)-final spare-$(2)-gds spare-$(2)
spare-$(2)-plan:  $(SPARE_DIR)/$(1)/plan/clusters.tcl
spare-$(2)-edit:  $(SPARE_DIR)/$(1)/edit/$(1).odb
spare-$(2)-route: $(SPARE_DIR)/$(1)/route/$(1).def
spare-$(2)-final: $(SPARE_DIR)/$(1)/final/$(1).odb
spare-$(2)-gds:   $(SPARE_DIR)/$(1)/final/$(1).gds

$(SPARE_DIR)/$(1)/keys/plan.key: $(3) FORCE
	@$$(KEY) $$@ --files $(basename $(3)).def scripts/spare_plan.py $(CELL_LEFS) \
	    --settings "mix=$(SPARE_MIX)" "fetch=$(FETCH_MIX)" "plan=$(5)"

$(SPARE_DIR)/$(1)/plan/clusters.tcl: $(SPARE_DIR)/$(1)/keys/plan.key
	@mkdir -p $$(@D)
	@echo "spare plan of $(1)"
	@$(PYTHON) scripts/spare_plan.py --def $(basename $(3)).def --lef $(CELL_LEFS) \
	    --mix $(SPARE_MIX) $(5) --tcl $$@.part --report $$(@D)/plan.rpt
	@mv $$@.part $$@

$(SPARE_DIR)/$(1)/keys/edit.key: $(SPARE_DIR)/$(1)/plan/clusters.tcl $(6) FORCE
	@$$(KEY) $$@ --files $(3) $(SPARE_DIR)/$(1)/plan/clusters.tcl flow/lib/spare_edit.tcl \
	    $(SPARE_LIB) flow/$(1)/setup.tcl constraints/$(1).func.sdc $(PNR_SETTINGS) $(6) \
	    --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)" "clocks=$(4)"

$(SPARE_DIR)/$(1)/edit/$(1).odb: $(SPARE_DIR)/$(1)/keys/edit.key
	@mkdir -p $$(@D)
	@echo "spare insertion into $(1)"
	@$$($(1)_SPARE_RUN) START_ODB=$(3) SPARE_PLAN=$(SPARE_DIR)/$(1)/plan/clusters.tcl SPARE_CLOCKS="$(4)" \
	    $(TIME) $(PNR_RUN) flow/lib/spare_edit.tcl > $$(@D)/edit.log 2>&1 || { tail -20 $$(@D)/edit.log; exit 1; }
	@tail -1 $$(@D)/edit.log

# Only the nets that the insertion changed are routed, with every other
# wire held, and their wiring is spliced into the edit stage's DEF.
$(SPARE_DIR)/$(1)/keys/route.key: $(SPARE_DIR)/$(1)/edit/$(1).odb FORCE
	@$$(KEY) $$@ --files $(SPARE_DIR)/$(1)/edit/$(1).def $(SPARE_DIR)/$(1)/edit/nets.txt \
	    flow/lib/held_route.tcl scripts/splice_routes.py $(STAGE_LIB) flow/$(1)/setup.tcl $(PNR_SETTINGS) $(6) \
	    --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$(SPARE_DIR)/$(1)/route/$(1).def: $(SPARE_DIR)/$(1)/keys/route.key
	@mkdir -p $$(@D)
	@echo "held routing of the spare nets of $(1)"
	@$$($(1)_SPARE_RUN) HELD_DEF=$(SPARE_DIR)/$(1)/edit/$(1).def ROUTE_NETS=$(SPARE_DIR)/$(1)/edit/nets.txt \
	    OUT_DIR=$$(@D) $(TIME) $(PNR_RUN) flow/lib/held_route.tcl > $$(@D)/route.log 2>&1 \
	    || { tail -20 $$(@D)/route.log; exit 1; }
	@tail -1 $$(@D)/route.log
	@$(PYTHON) scripts/splice_routes.py --base $(SPARE_DIR)/$(1)/edit/$(1).def --routed $$(@D)/held_routed.def \
	    --nets $$(@D)/routed_nets.txt --out $$@.part
	@mv $$@.part $$@

$(SPARE_DIR)/$(1)/keys/final.key: $(SPARE_DIR)/$(1)/route/$(1).def FORCE
	@$$(KEY) $$@ --files $(SPARE_DIR)/$(1)/route/$(1).def flow/lib/spare_final.tcl $(SPARE_LIB) \
	    flow/$(1)/setup.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(PNR_SETTINGS) $(6) \
	    --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$(SPARE_DIR)/$(1)/final/$(1).odb: $(SPARE_DIR)/$(1)/keys/final.key
	@mkdir -p $$(@D)
	@echo "final database of $(1) with spares"
	@$$($(1)_SPARE_RUN) ROUTED_DEF=$(SPARE_DIR)/$(1)/route/$(1).def \
	    $(TIME) $(PNR_RUN) flow/lib/spare_final.tcl > $$(@D)/final.log 2>&1 || { tail -20 $$(@D)/final.log; exit 1; }
	@tail -1 $$(@D)/final.log

$(SPARE_DIR)/$(1)/keys/gds.key: $(SPARE_DIR)/$(1)/final/$(1).odb $(7) FORCE
	@$$(KEY) $$@ --files $(SPARE_DIR)/$(1)/final/$(1).def $(MERGE_FILES) $(filter %.lef,$(6)) $(7) \
	    --settings $$(MERGE_KEY)

$(SPARE_DIR)/$(1)/final/$(1).gds: $(SPARE_DIR)/$(1)/keys/gds.key
	@echo "GDS of $(1) with spares"
	@$(TIME) $(PYTHON_EXE) scripts/gds_merge.py $(SPARE_DIR)/$(1)/final/$(1).def $$(@D)/partial.gds --lyt $(KIT_LYT) \
	    --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS) $(filter %.lef,$(6)) \
	    --cells $(CELL_GDS) $(7) --empty $(SRAMS) > $$(@D)/gds.log 2>&1 \
	    || { tail -20 $$(@D)/gds.log; rm -f $$(@D)/partial.gds; exit 1; }
	@mv $$(@D)/partial.gds $$@
	@tail -1 $$(@D)/gds.log
endef

$(eval $(call spare_stages,bseq_part,part,$(BUILD)/bseq_part/final/bseq_part.odb,core_clk lane_clk,--share 0.01 --reach 20,,))
$(eval $(call spare_stages,bseq_top,top,$(BUILD)/bseq_top/final/bseq_top.odb,core_clk,--share 0.01 --reach 30 --fetch-mix $(FETCH_MIX) --fetch-clusters 10 --fetch-registers '$(FETCH_REGISTERS)',$(SPARE_PART_VIEWS),$(SPARE_PART_GDS)))

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# As the release's views, one session a corner and mode
define spare_views
$(1)_SPARE_VIEWS := $(SPARE_DIR)/$(1)/views/$(1).lef $(SPARE_DIR)/$(1)/views/$(1)_ss.lib \
                    $(SPARE_DIR)/$(1)/views/$(1)_tt.lib $(SPARE_DIR)/$(1)/views/$(1)_ff.lib

.PHONY: spare-$(2)-views
spare-$(2)-views: $$($(1)_SPARE_VIEWS) $(SPARE_DIR)/$(1)/views/$(1).gds

$(SPARE_DIR)/$(1)/keys/views.key: $(SPARE_DIR)/$(1)/final/$(1).odb FORCE
	@$$(KEY) $$@ --files $(SPARE_DIR)/$(1)/final/$(1).odb $(SPARE_DIR)/$(1)/final/$(1)_ss.spef \
	    constraints/$(1).func.sdc constraints/$(1).shift.sdc flow/$(1)/setup.tcl \
	    $(SPARE_LIB) flow/lib/spare_views.tcl scripts/check_view_corners.py $(3) \
	    --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$$($(1)_SPARE_VIEWS) &: $(SPARE_DIR)/$(1)/keys/views.key
	@mkdir -p $(SPARE_DIR)/$(1)/views
	@echo "views of $(1) with spares"
	@for view in SS:func TT:func FF:func SS:shift; do \
	    corner=$$$${view%:*}; mode=$$$${view#*:}; \
	    log=$(SPARE_DIR)/$(1)/views/views_$$$${corner}_$$$$mode.log; \
	    $$($(1)_SPARE_RUN) CORNER=$$$$corner MODE=$$$$mode SDC_FILE=constraints/$(1).$$$$mode.sdc \
	        $(TIME) $(PNR_RUN) flow/lib/spare_views.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
	    tail -1 $$$$log; \
	    $(PYTHON) scripts/check_view_corners.py --corner $$$$corner --blocks $(if $(3),1,0) $$$$log || exit 1; \
	done

$(SPARE_DIR)/$(1)/views/$(1).gds: $(SPARE_DIR)/$(1)/final/$(1).gds
	@mkdir -p $$(@D)
	@cp $$< $$@
endef

$(eval $(call spare_views,bseq_part,part,))
$(eval $(call spare_views,bseq_top,top,$(SPARE_PART_VIEWS)))

spare-part: spare-part-gds spare-part-views
spare-top:  spare-top-gds spare-top-views

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

# Each level without its supply straps, spares filled in white and the
# spares that the rehearsal takes, where it was built, in red
define spare_picture
.PHONY: spare-$(2)-picture
spare-$(2)-picture: $(SPARE_DIR)/$(1)/final/$(1).png

$(SPARE_DIR)/$(1)/final/$(1).png: $(SPARE_DIR)/$(1)/final/$(1).odb flow/lib/spare_picture.tcl scripts/draw_boxes.py
	@$$($(1)_SPARE_RUN) TAKEN=$(BUILD)/metal/$(1)/edit/taken.rpt QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/lib/spare_picture.tcl > $$(@D)/picture.log 2>&1 \
	    || { tail -20 $$(@D)/picture.log; exit 1; }
	@$(PYTHON) scripts/draw_boxes.py $$(@D)/$(1).full.png $$@ --boxes $$(@D)/spares.draw white 2 \
	    --boxes $$(@D)/taken.draw red 12 --resize $(3)
endef

$(eval $(call spare_picture,bseq_part,part,1500x))
$(eval $(call spare_picture,bseq_top,top,1000x1000))
