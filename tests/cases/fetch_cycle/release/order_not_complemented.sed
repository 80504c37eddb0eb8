# ==========================================================================
# order_not_complemented.sed -- the order below the diagonal is not complemented
# ==========================================================================
s/order\[c\]\[d\] = !older\[d\]\[c\];/order[c][d] = older[d][c];/
