# ==========================================================================
# eco.tcl -- bseq_top scan chains
# ==========================================================================

# The top's own flops form four core_clk chains. The partitions' chains
# pass through the top as the RTL wires them.
set core_chain_in  {}
set core_chain_out {}
for {set chain 32} {$chain < 36} {incr chain} {
    lappend core_chain_in  "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}

stitch_domain core_clk $core_chain_in $core_chain_out
buffer_scan_inputs $core_chain_in BUFx4_ASAP7_75t_L
