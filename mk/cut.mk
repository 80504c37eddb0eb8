# ==========================================================================
# cut.mk -- release 1.3, step-0 cuts on the spares of the 1.2 top
# ==========================================================================

CUT_DIR     := $(BUILD)/cut
CUT_PATCHES := $(ECO_PATCHES) eco/step0_cut.patch eco/bench_step0_cut.patch
CUT_REACH   ?= 45
CUT_CONES   := --prove-wide
CUT_BENCH   := tb/credit_checks.sv

$(eval $(call metal_stages,bseq_top,cut,$(CUT_REACH),$(ECO_DATA),$(SPARE_PART_VIEWS),$(SPARE_PART_GDS),$(CUT_DIR),$(CUT_PATCHES),designs/bseq_top_cut.json,$(CUT_CONES),$(CUT_BENCH)))
