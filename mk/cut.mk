# ==========================================================================
# cut.mk -- metal-only attempts at release 1.3 on the 1.2 spares
# ==========================================================================

# Each attempt maps its own form of the step-0 cut change onto the spares
# of the 1.2 top within 45 um, 1.5 times the top's reach, as the metal-only
# rehearsals do, and is read on placement estimates (metal-cut-estimate).
#   1  the reviewed form, 3-bit stale, nearest spare of the kind
#   2  the send selects between counts formed before it, 4-bit stale,
#      larger spares standing in, gates at the ends mapped first
#   3  the start cycle's word keeps its credit, so stale does not wait for
#      the send, and each group of joined gates aims at one place
# The releases take eco/step0_cut.patch instead (mk/cut_eco.mk).
CUT_ATTEMPT ?= 3
CUT_DIR     := $(BUILD)/cut_metal
CUT_PATCHES_METAL := $(ECO_PATCHES) rehearsal/cut_metal_$(CUT_ATTEMPT).patch eco/bench_step0_cut.patch
CUT_CONES   := --prove-wide
CUT_MAPPING_1 :=
CUT_MAPPING_2 := --substitute --ends-first
CUT_MAPPING_3 := --substitute --ends-first --compact

$(eval $(call metal_stages,bseq_top,cut,45,$(ECO_DATA),$(SPARE_PART_VIEWS),$(SPARE_PART_GDS),$(CUT_DIR),$(CUT_PATCHES_METAL),designs/bseq_top_cut_metal.json,$(CUT_CONES),$(CUT_MAPPING_$(CUT_ATTEMPT))))

# --------------------------------------------------------------------------
# Candidate fix of the step-0 cut limit
# --------------------------------------------------------------------------

# The worked case that sized the fetch clusters goes through synthesis and
# the mapping only, to show whether the spares in reach can build it. The
# mapping's report holds the answer, and the target fails when it cannot.
STEP0_DIR     := $(METAL_DIR)/step0_cut
STEP0_PATCHES := $(ECO_PATCHES) rehearsal/step0_cut.patch
STEP0_REACH   ?= 30
STEP0_RTL      = $(addprefix $(STEP0_DIR)/src/,$(shell $(PYTHON) scripts/design_files.py designs/bseq_top.json))

.PHONY: metal-step0-edits
metal-step0-edits: $(STEP0_DIR)/edits/edits.rpt

$(STEP0_DIR)/keys/src.key: FORCE
	@$(KEY) $@ --files $(ECO_ORIGINS) $(STEP0_PATCHES)

$(STEP0_DIR)/src/patches.txt: $(STEP0_DIR)/keys/src.key
	@echo "sources of the step-0 cut candidate"
	@rm -rf $(@D) $(@D).part
	@mkdir -p $(@D).part
	@cp -r rtl tb sim $(@D).part
	@for patch in $(STEP0_PATCHES); do \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $(@D).part < $$patch \
	        > $(STEP0_DIR)/patch.log 2>&1 || { cat $(STEP0_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	    echo "$$patch" >> $(@D).part/patches.txt; \
	done
	@mv $(@D).part $(@D)

$(STEP0_DIR)/synth/bseq_top.v: $(STEP0_DIR)/src/patches.txt flow/lib/spare_synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis of the step-0 cut candidate from the spare mix"
	@DESIGN=bseq_top RTL_FILES="$(STEP0_RTL)" SDC_FILE=constraints/bseq_top.func.sdc $(TIME) \
	    $(SYNTH_RUN) flow/lib/spare_synth.tcl $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@tail -1 $(@D)/synth.log

# Keyed on the content of its inputs and on the reach, so that a mapping at
# another reach runs again.
$(STEP0_DIR)/keys/edits.key: $(STEP0_DIR)/synth/bseq_top.v $(SPARE_DIR)/bseq_top/final/bseq_top.odb FORCE
	@$(KEY) $@ --files $(STEP0_DIR)/synth/bseq_top.v $(SPARE_DIR)/bseq_top/final/bseq_top.v $(SPARE_DIR)/bseq_top/final/bseq_top.def \
	    $(CELL_LEFS) $(SRAM_LEFS) $(filter %.lef,$(SPARE_PART_VIEWS)) $(METAL_LIBERTY) \
	    scripts/drop_spares.py scripts/eco_cones.py scripts/metal_cones.py scripts/spare_edits.py \
	    --settings "reach=$(STEP0_REACH)"

$(STEP0_DIR)/edits/edits.rpt: $(STEP0_DIR)/keys/edits.key
	@mkdir -p $(@D)
	@echo "edit list of the step-0 cut candidate"
	@$(PYTHON) scripts/drop_spares.py $(SPARE_DIR)/bseq_top/final/bseq_top.v -o $(@D)/layout.v
	@$(PYTHON) scripts/metal_cones.py --layout $(@D)/layout.v --new $(STEP0_DIR)/synth/bseq_top.v \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) $(filter %.lef,$(SPARE_PART_VIEWS)) --liberty $(METAL_LIBERTY) \
	    --tcl $(@D)/cones.tcl --report $(@D)/cones.rpt
	@$(PYTHON) scripts/spare_edits.py $(@D)/cones.tcl --def $(SPARE_DIR)/bseq_top/final/bseq_top.def \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) $(filter %.lef,$(SPARE_PART_VIEWS)) --new $(STEP0_DIR)/synth/bseq_top.v \
	    --reach $(STEP0_REACH) --tcl $(@D)/edits.tcl --report $@.part > $(@D)/edits.log 2>&1; status=$$?; \
	cat $(@D)/edits.log; test -f $@.part && mv $@.part $@ || cp $(@D)/edits.log $@; exit $$status
