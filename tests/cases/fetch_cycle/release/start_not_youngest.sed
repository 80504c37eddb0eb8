# ==========================================================================
# start_not_youngest.sed -- a start becomes the oldest in age
# ==========================================================================
/end else if (started\[c\]) begin/{n;s/older\[c\]\[d\] <= 1'b0;/older[c][d] <= 1'b1;/;}
/end else if (started\[d\]) begin/{n;s/older\[c\]\[d\] <= 1'b1;/older[c][d] <= 1'b0;/;}
