# ==========================================================================
# eco.tcl -- bseq_part scan chains
# ==========================================================================

# Chain 0 holds the lane_clk flops, chains 1 to 7 the core_clk flops.
set lane_chain_in  {scan_in[0]}
set lane_chain_out {scan_out[0]}
set core_chain_in  {}
set core_chain_out {}
for {set chain 1} {$chain < 8} {incr chain} {
    lappend core_chain_in  "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}

stitch_domain lane_clk $lane_chain_in $lane_chain_out
stitch_domain core_clk $core_chain_in $core_chain_out
buffer_scan_inputs [concat $lane_chain_in $core_chain_in] BUFx4_ASAP7_75t_L
