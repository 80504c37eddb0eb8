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
