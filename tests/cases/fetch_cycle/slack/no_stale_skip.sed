# ==========================================================================
# no_stale_skip.sed -- counts the returns of stale words as credits
# ==========================================================================
s/returned\[c\]  = credit_q\[c\] && (stale\[c\] == 4'd0);/returned[c]  = credit_q[c];/
