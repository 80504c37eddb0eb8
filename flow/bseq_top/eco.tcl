# ==========================================================================
# eco.tcl -- bseq_top layout changes after routing, none yet
# ==========================================================================

# Scan chains of the top's own flops are stitched here by location: four
# core_clk chains on scan_in[35:32] and scan_out[35:32].
