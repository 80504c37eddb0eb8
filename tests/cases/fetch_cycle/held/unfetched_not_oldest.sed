# ==========================================================================
# unfetched_not_oldest.sed -- an unfetched start stays out of the front
# ==========================================================================
s/older\[c\]\[d\] <= unfetched\[c\] && (c != d);/older[c][d] <= 1'b0;/
