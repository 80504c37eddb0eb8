# ==========================================================================
# cut_eco.mk -- release 1.3, step-0 cut as an ECO of the 1.2 top
# ==========================================================================

CUT_ECO_DIR     := $(BUILD)/cut_eco
CUT_ECO_SRC     := $(CUT_ECO_DIR)/src
CUT_ECO_TOP     := $(CUT_ECO_DIR)/bseq_top
CUT_ECO_DESIGN  := designs/bseq_top_cut.json
CUT_PATCHES     := $(ECO_PATCHES) eco/step0_cut.patch eco/bench_step0_cut.patch
# Bound into the design, which sign-off's bench may not do, so only the
# project's own runs take it (mk/cut_bench.mk)
CUT_BENCH       := tb/credit_checks.sv
CUT_ECO_RTL     := $(if $(wildcard $(CUT_ECO_DESIGN)),$(shell $(PYTHON) scripts/design_files.py $(CUT_ECO_DESIGN)))

# The 1.2 databases and partition views are named by absolute path, so that
# no stage of 1.3 ever starts a stage of the released 1.2 layouts.
CUT_ECO_START      := $(CURDIR)/$(SPARE_DIR)/bseq_top/final/bseq_top
CUT_ECO_PART_VIEWS := $(addprefix $(CURDIR)/,$(SPARE_PART_VIEWS))
CUT_ECO_PART_GDS   := $(addprefix $(CURDIR)/,$(SPARE_PART_GDS))
CUT_ECO_LEFS       := $(CELL_LEFS) $(SRAM_LEFS) $(filter %.lef,$(CUT_ECO_PART_VIEWS))
CUT_ECO_LIB        := $(ECO_LIB)
CUT_ECO_FREE       := 1
CUT_ECO_SPREAD     := 0.9
# No tap buffers: every release cell in the fan-in of the top's registers
# is placed and repaired with the change, so the release nets that the
# copies reuse need no buffer of their own at the driver. With them the
# band held 139 um2 more of cells, 1,881 buffers, and missed its target.
CUT_ECO_TAP        :=
CUT_ECO_HOLD_NETS  := 1
# Repair may rebuild the copied cones, whose form synthesis chose without the
# late arrivals of the release nets that they read, and it still leaves the
# clock tree alone.
CUT_ECO_REPAIR     := -skip_last_gasp
# The fetch clusters of spares were sized for this change. It is made in new
# cells, which take their sites, so their logic spares go. Their flops, which
# are clock sinks and scan cells, their ties and the general clusters stay.
CUT_ECO_DROP       := spare_f*
# The change orders the arbiter of every fetch anew, and its copies come to
# some 9,000 gates. Held in the places of 1.2, the fetch's registers left
# the copies' wires at seven to ten times the shortest (runs/cut_eco.rst,
# section 12.5), so all logic in the fan-in of the top's registers and the
# fetch's own flops on plain clock leaves are placed with the change, while
# the clock tree, the other flops, the partitions and the SRAMs stay. A
# moved flop keeps its clock leaf within 20 um of the leaf's buffer and
# takes the nearest leaf with room beyond; it enters the scan chain of its
# nearest flop that stayed. A leaf left with more sinks than the 48 of the
# release's largest is split by copies of its buffer.
CUT_ECO_FREE_FANIN := *
# Design repair once more after the setup and hold repairs of the edit,
# since setup repair left a 89-load net of its own at 0.69 ns of slew.
CUT_ECO_REDESIGN   := 1
CUT_ECO_FREE_FLOPS := u_fetch*
CUT_ECO_LEAF_SINKS := 48
CUT_ECO_LEAF_REACH := 20
CUT_ECO_RUN        := DESIGN=bseq_top SDC_FILE=$(bseq_top_SDC) SHIFT_SDC_FILE=$(bseq_top_SHIFT_SDC) \
                      ECO_ROOT=$(CUT_ECO_DIR) BLOCK_VIEWS="$(SPARE_BLOCK)" ECO_FREE_AT_EDIT=$(CUT_ECO_FREE) \
                      ECO_SPREAD=$(CUT_ECO_SPREAD) ECO_TAP_BUFFER=$(CUT_ECO_TAP) \
                      ECO_HOLD_NETS=$(CUT_ECO_HOLD_NETS) ECO_REPAIR_ARGS="$(CUT_ECO_REPAIR)" \
                      ECO_DROP_SPARES="$(CUT_ECO_DROP)" ECO_FREE_FANIN="$(CUT_ECO_FREE_FANIN)" \
                      ECO_FREE_FLOPS="$(CUT_ECO_FREE_FLOPS)" ECO_LEAF_SINKS=$(CUT_ECO_LEAF_SINKS) \
                      ECO_LEAF_REACH=$(CUT_ECO_LEAF_REACH) ECO_REDESIGN=$(CUT_ECO_REDESIGN)

.PHONY: cut-eco-src cut-eco-design cut-eco-design-check cut-eco-synth cut-eco
.PHONY: cut-eco-edit cut-eco-route cut-eco-repair cut-eco-final cut-eco-gds cut-eco-views cut-eco-picture
.PHONY: cut-eco-figures

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

# As the copy of release 1.1, with the step-0 cut and its bench case after
# the two patches of 1.1
cut-eco-src: $(CUT_ECO_SRC)/patches.txt

$(CUT_ECO_DIR)/keys/src.key: FORCE
	@$(KEY) $@ --files $(ECO_ORIGINS) $(CUT_PATCHES)

$(CUT_ECO_SRC)/patches.txt: $(CUT_ECO_DIR)/keys/src.key
	@echo "patched sources of release 1.3"
	@rm -rf $(CUT_ECO_SRC) $(CUT_ECO_SRC).part
	@mkdir -p $(CUT_ECO_SRC).part
	@cp -r rtl tb sim $(CUT_ECO_SRC).part
	@for patch in $(CUT_PATCHES); do \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $(CUT_ECO_SRC).part < $$patch \
	        > $(CUT_ECO_DIR)/patch.log 2>&1 || { cat $(CUT_ECO_DIR)/patch.log; echo "cut-eco-src: $$patch does not apply"; exit 1; }; \
	    echo "$$patch" >> $(CUT_ECO_SRC).part/patches.txt; \
	done
	@touch $(CUT_ECO_SRC).part/patches.txt
	@mv $(CUT_ECO_SRC).part $(CUT_ECO_SRC)

cut-eco-design: $(CUT_ECO_DESIGN)

$(CUT_ECO_DESIGN): designs/bseq_top.json scripts/eco_design.py
	@$(PYTHON) scripts/eco_design.py designs/bseq_top.json $@ --root $(CUT_ECO_SRC) --data $(ECO_DATA)

cut-eco-design-check:
	@$(PYTHON) scripts/eco_design.py designs/bseq_top.json $(CUT_ECO_DESIGN) --root $(CUT_ECO_SRC) --data $(ECO_DATA) --check

# --------------------------------------------------------------------------
# Synthesis of the patched top
# --------------------------------------------------------------------------

cut-eco-synth: $(CUT_ECO_TOP)/synth/bseq_top.v

$(CUT_ECO_TOP)/keys/synth.key: $(CUT_ECO_SRC)/patches.txt $(CUT_ECO_DESIGN) FORCE
	@$(KEY) $@ --files $(CUT_ECO_DESIGN) $(CUT_ECO_RTL) $(bseq_top_SDC) $(bseq_top_SETUP) \
	    flow/lib/platform.tcl $(SYNTH_SCRIPT) --settings "synthesis=$(SYNTH_VERSION)"

$(CUT_ECO_TOP)/synth/bseq_top.v: $(CUT_ECO_TOP)/keys/synth.key
	@mkdir -p $(@D)
	@echo "synthesis of the bseq_top of release 1.3"
	@RTL_FILES="$(CUT_ECO_RTL)" SDC_FILE=$(bseq_top_SDC) $(TIME) \
	    $(SYNTH_RUN) $(bseq_top_SETUP) $(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@tail -1 $(@D)/synth.log
	@$(PYTHON) scripts/cell_count.py $@ --lef $(CELL_LEFS) $(SRAM_LEFS) \
	    --macros $(SRAMS) bseq_part --json $(@D)/cells.json > $(@D)/cells.rpt

# --------------------------------------------------------------------------
# Changed cones
# --------------------------------------------------------------------------

# The spares of 1.2 take no part in the function, so they are left out of
# the netlist that the new one is compared with. The arbiter's change is
# deep enough that some ends differ on none of the compare's patterns
# (19 registers of the fetch), so every end that the exhaustive compare
# can't prove unchanged is proved by ABC, or copied. The 1.2 top holds the
# copies of release 1.1 under the prefix eco, so the copies of 1.3 take
# another.
CUT_ECO_PREFIX := cut

$(CUT_ECO_TOP)/keys/cones.key: $(CUT_ECO_TOP)/synth/bseq_top.v $(CUT_ECO_START).v FORCE
	@$(KEY) $@ --files $(CUT_ECO_TOP)/synth/bseq_top.v $(CUT_ECO_START).v $(CUT_ECO_LEFS) $(ECO_LIBERTY) \
	    scripts/drop_spares.py scripts/eco_cones.py --settings "prefix=$(CUT_ECO_PREFIX)" "cones=--prove-wide --prove-ends"

$(CUT_ECO_TOP)/edit/cones.tcl: $(CUT_ECO_TOP)/keys/cones.key
	@mkdir -p $(@D)
	@echo "changed cones of the bseq_top of release 1.3"
	@$(PYTHON) scripts/drop_spares.py $(CUT_ECO_START).v -o $(@D)/layout.v
	@$(PYTHON) scripts/eco_cones.py --layout $(@D)/layout.v --new $(CUT_ECO_TOP)/synth/bseq_top.v \
	    --lef $(CUT_ECO_LEFS) --liberty $(ECO_LIBERTY) --prefix $(CUT_ECO_PREFIX) --prove-wide --prove-ends \
	    --tcl $@.part --report $(@D)/cones.rpt
	@mv $@.part $@

# --------------------------------------------------------------------------
# ECO stages
# --------------------------------------------------------------------------

# The stages of release 1.1 under their own root, on the 1.2 top and its
# partition views. The spares are cells of the start database, so they are
# held like every other released cell. They fill the free sites beside the
# envelope fetch, so the copies land farther off than in 1.1 and slow the
# release nets that they load, and the edit stage lets go the release logic
# of the paths that still miss after its first setup repair. The copies are
# spread by timing-driven placement before they are legalized.
define cut_eco_stage
$(CUT_ECO_TOP)/keys/$(1).key: $(2) FORCE
	@$$(KEY) $$@ --files $(2) $(3) $(bseq_top_SDC) $(bseq_top_SHIFT_SDC) $(bseq_top_SETUP) \
	    $(CUT_ECO_LIB) flow/lib/eco_$(1).tcl $(PNR_SETTINGS) $(CUT_ECO_PART_VIEWS) \
	    --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)" "free_at_edit=$(CUT_ECO_FREE)" "spread=$(CUT_ECO_SPREAD)" \
	    "tap=$(CUT_ECO_TAP)" "hold_nets=$(CUT_ECO_HOLD_NETS)" "repair=$(CUT_ECO_REPAIR)" "drop=$(CUT_ECO_DROP)" \
	    "free_fanin=$(CUT_ECO_FREE_FANIN)" "free_flops=$(CUT_ECO_FREE_FLOPS)" "leaf_sinks=$(CUT_ECO_LEAF_SINKS)" "leaf_reach=$(CUT_ECO_LEAF_REACH)" \
	    "redesign=$(CUT_ECO_REDESIGN)"

$(CUT_ECO_TOP)/$(1)/bseq_top.odb: $(CUT_ECO_TOP)/keys/$(1).key
	@mkdir -p $$(@D)
	@echo "ECO $(1) of the bseq_top of release 1.3"
	@$(CUT_ECO_RUN) RELEASE_ODB=$(CUT_ECO_START).odb ECO_EDITS=$(CUT_ECO_TOP)/edit/cones.tcl \
	    $(TIME) $(PNR_RUN) flow/lib/eco_$(1).tcl > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
	@tail -1 $$(@D)/$(1).log

cut-eco-$(1): $(CUT_ECO_TOP)/$(1)/bseq_top.odb
endef

CUT_ECO_CELLS := $(CUT_ECO_TOP)/edit/release_cells.tcl

$(eval $(call cut_eco_stage,edit,$(CUT_ECO_START).odb $(CUT_ECO_TOP)/edit/cones.tcl,))
$(eval $(call cut_eco_stage,route,$(CUT_ECO_TOP)/edit/bseq_top.odb,))
$(eval $(call cut_eco_stage,repair,$(CUT_ECO_TOP)/route/bseq_top.odb,$(CUT_ECO_CELLS)))
$(eval $(call cut_eco_stage,final,$(CUT_ECO_TOP)/repair/bseq_top.odb,$(CUT_ECO_CELLS)))

$(CUT_ECO_CELLS): $(CUT_ECO_TOP)/edit/bseq_top.odb

cut-eco-gds: $(CUT_ECO_TOP)/final/bseq_top.gds

$(CUT_ECO_TOP)/keys/gds.key: $(CUT_ECO_TOP)/final/bseq_top.odb $(CUT_ECO_PART_GDS) FORCE
	@$(KEY) $@ --files $(CUT_ECO_TOP)/final/bseq_top.def $(MERGE_FILES) $(filter %.lef,$(CUT_ECO_PART_VIEWS)) \
	    $(CUT_ECO_PART_GDS) --settings $(MERGE_KEY)

$(CUT_ECO_TOP)/final/bseq_top.gds: $(CUT_ECO_TOP)/keys/gds.key
	@echo "GDS of the bseq_top of release 1.3"
	@$(TIME) $(PYTHON_EXE) scripts/gds_merge.py $(CUT_ECO_TOP)/final/bseq_top.def $(@D)/partial.gds --lyt $(KIT_LYT) \
	    --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(CUT_ECO_LEFS) \
	    --cells $(CELL_GDS) $(CUT_ECO_PART_GDS) --empty $(SRAMS) > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; rm -f $(@D)/partial.gds; exit 1; }
	@mv $(@D)/partial.gds $@
	@tail -1 $(@D)/gds.log

# --------------------------------------------------------------------------
# Views and picture
# --------------------------------------------------------------------------

CUT_ECO_VIEWS := $(CUT_ECO_TOP)/views/bseq_top.lef $(CUT_ECO_TOP)/views/bseq_top_ss.lib \
                 $(CUT_ECO_TOP)/views/bseq_top_tt.lib $(CUT_ECO_TOP)/views/bseq_top_ff.lib

cut-eco-views: $(CUT_ECO_VIEWS) $(CUT_ECO_TOP)/views/bseq_top.gds

$(CUT_ECO_TOP)/keys/views.key: $(CUT_ECO_TOP)/final/bseq_top.odb FORCE
	@$(KEY) $@ --files $(CUT_ECO_TOP)/final/bseq_top.odb $(CUT_ECO_TOP)/final/bseq_top_ss.spef \
	    constraints/bseq_top.func.sdc constraints/bseq_top.shift.sdc $(bseq_top_SETUP) \
	    $(VIEWS_LIB) flow/lib/eco.tcl flow/lib/eco_views.tcl scripts/check_view_corners.py $(CUT_ECO_PART_VIEWS) \
	    --settings "layout=$(PNR_VERSION)" "threads=$(THREADS)"

$(CUT_ECO_VIEWS) &: $(CUT_ECO_TOP)/keys/views.key
	@mkdir -p $(CUT_ECO_TOP)/views
	@echo "views of the bseq_top of release 1.3"
	@for view in SS:func TT:func FF:func SS:shift; do \
	    corner=$${view%:*}; mode=$${view#*:}; \
	    log=$(CUT_ECO_TOP)/views/views_$${corner}_$$mode.log; \
	    $(CUT_ECO_RUN) CORNER=$$corner MODE=$$mode SDC_FILE=constraints/bseq_top.$$mode.sdc \
	        $(TIME) $(PNR_RUN) flow/lib/eco_views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    tail -1 $$log; \
	    $(PYTHON) scripts/check_view_corners.py --corner $$corner --blocks 1 $$log || exit 1; \
	done

$(CUT_ECO_TOP)/views/bseq_top.gds: $(CUT_ECO_TOP)/final/bseq_top.gds
	@mkdir -p $(@D)
	@cp $< $@

cut-eco-picture: $(CUT_ECO_TOP)/repair/bseq_top.png

# Too many cells are added for one drawing argument, so the outlines go in
# by parts.
$(CUT_ECO_TOP)/repair/bseq_top.png: $(CUT_ECO_TOP)/repair/bseq_top.odb flow/lib/eco_picture.tcl scripts/draw_boxes.py
	@$(CUT_ECO_RUN) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/eco_picture.tcl \
	    > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@$(PYTHON) scripts/draw_boxes.py $(@D)/bseq_top.full.png $@ --boxes $(@D)/added.draw white 1 --resize 1000x1000

# --------------------------------------------------------------------------
# Figures against release 1.2
# --------------------------------------------------------------------------

cut-eco-figures: $(CUT_ECO_TOP)/final/figures.rpt

$(CUT_ECO_TOP)/final/figures.rpt: $(CUT_ECO_TOP)/final/bseq_top.odb scripts/eco_figures.py
	@$(PYTHON) scripts/eco_figures.py $(CUT_ECO_START).def $(CUT_ECO_TOP)/final/bseq_top.def \
	    --list $(@D)/figures.txt | tee $@.part
	@mv $@.part $@

cut-eco: cut-eco-gds cut-eco-views cut-eco-picture cut-eco-figures

# --------------------------------------------------------------------------
# Case of the end proof
# --------------------------------------------------------------------------

# Two wide ends that agree on every pattern of the compare
# (tests/cases/eco_cones): one carries the same function, the other
# differs on one input value alone. Without --prove-ends both rest on
# simulation and no end is changed, which is the fault that the proof
# mends; with it, the first is proved equal and the second refuted and
# copied. The netlists must also be those that their generator writes.
ECO_CONES_CASE := tests/cases/eco_cones
ECO_CONES_OUT  := $(BUILD)/eco_cones_case

.PHONY: eco-cones-case
eco-cones-case:
	@rm -rf $(ECO_CONES_OUT)
	@mkdir -p $(ECO_CONES_OUT)/written
	@cp $(ECO_CONES_CASE)/write_case.py $(ECO_CONES_OUT)/written/
	@$(PYTHON) $(ECO_CONES_OUT)/written/write_case.py
	@diff $(ECO_CONES_CASE)/layout.v $(ECO_CONES_OUT)/written/layout.v \
	    && diff $(ECO_CONES_CASE)/new.v $(ECO_CONES_OUT)/written/new.v \
	    || { echo "eco-cones-case: the netlists differ from those of write_case.py"; exit 1; }
	@for mode in simulation proof; do \
	    flag=; [ $$mode = proof ] && flag=--prove-ends; \
	    $(PYTHON) scripts/eco_cones.py --layout $(ECO_CONES_CASE)/layout.v --new $(ECO_CONES_CASE)/new.v \
	        --lef $(CELL_LEFS) --liberty $(ECO_LIBERTY) --prefix case --prove-wide $$flag \
	        --tcl $(ECO_CONES_OUT)/$$mode.tcl --report $(ECO_CONES_OUT)/$$mode.rpt \
	        > $(ECO_CONES_OUT)/$$mode.log 2>&1 \
	        || { cat $(ECO_CONES_OUT)/$$mode.log; echo "eco-cones-case: the compare stopped ($$mode)"; exit 1; }; \
	done
	@grep -qx 'Ends changed    0' $(ECO_CONES_OUT)/simulation.rpt \
	    && grep -qx 'Ends unproved   2' $(ECO_CONES_OUT)/simulation.rpt \
	    || { echo "eco-cones-case: the compare without the proof does not leave both ends on simulation"; exit 1; }
	@grep -qx 'Ends changed    1' $(ECO_CONES_OUT)/proof.rpt \
	    && grep -qx 'Ends unproved   0' $(ECO_CONES_OUT)/proof.rpt \
	    && grep -qx 'Ends proved by ABC      1' $(ECO_CONES_OUT)/proof.rpt \
	    && grep -qx 'Ends refuted by ABC     1' $(ECO_CONES_OUT)/proof.rpt \
	    && grep -qx 'Ends left undecided     0' $(ECO_CONES_OUT)/proof.rpt \
	    && grep -qx 'eco_drive_port {out_rare} {.*}' $(ECO_CONES_OUT)/proof.tcl \
	    && ! grep -q 'out_same' $(ECO_CONES_OUT)/proof.tcl \
	    || { cat $(ECO_CONES_OUT)/proof.rpt; echo "eco-cones-case: the proof does not copy out_rare alone"; exit 1; }
	@echo "eco-cones-case: pass (out_rare refuted and copied, out_same proved equal)"
