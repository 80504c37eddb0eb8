# ==========================================================================
# other_cell.sed -- spare list with one spare of another cell
# ==========================================================================
s/^spare_c000_BUFx2_0,BUFx2_ASAP7_75t_L,/spare_c000_BUFx2_0,BUFx4_ASAP7_75t_L,/
