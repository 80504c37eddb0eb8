# ==========================================================================
# eco.tcl -- bseq_part layout changes after routing, none yet
# ==========================================================================

# Scan chains are stitched here by location once the tree is built: one
# lane_clk chain and seven core_clk chains, never ending on a synchronizer's
# first stage, with the reset synchronizers left out.
