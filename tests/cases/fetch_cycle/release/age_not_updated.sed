# ==========================================================================
# age_not_updated.sed -- the age triangle of older never changes
# ==========================================================================
s/for (int d = 0; d < c; d++) begin/for (int d = 0; d < 0; d++) begin/
