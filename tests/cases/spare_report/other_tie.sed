# ==========================================================================
# other_tie.sed -- one spare input tied from the fetch cluster
# ==========================================================================
s/ ( spare_c000_NAND2x1_0 B )//
s/( spare_f000_INVx1_1 A )/& ( spare_c000_NAND2x1_0 B )/
