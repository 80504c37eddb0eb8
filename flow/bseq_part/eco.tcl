# ==========================================================================
# eco.tcl -- bseq_part layout changes after routing, none yet
# ==========================================================================

# Scan chains will be stitched here by location once the tree is built, as
# one lane_clk chain and seven core_clk chains. No chain ends on a
# synchronizer's first stage, and the reset synchronizers stay out.
