# ==========================================================================
# eco.tcl -- bseq_top layout changes after routing, none yet
# ==========================================================================

# The top's own flops will be stitched here by location into four core_clk
# chains on scan_in[35:32] and scan_out[35:32].
