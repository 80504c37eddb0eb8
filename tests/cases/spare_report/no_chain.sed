# ==========================================================================
# no_chain.sed -- the chain joined around the spare flop
# ==========================================================================
s/( spare_c000_SDFHx1_0 SI )/( u_fetch\\[0\\].credits\\[1\\]$_SDFF_PP0_ SI )/
s/^\(    - spare_c000_SDFHx1_0_scan_qn ( spare_c000_SDFHx1_0 QN )\) ( u_fetch[^)]*)/\1/
