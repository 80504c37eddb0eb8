# ==========================================================================
# two_credits_unfetched.sed -- an unfetched start gets both credits
# ==========================================================================
s/credits_idle\[c\] = !ahead\[c\] ? 2'd1/credits_idle[c] = !ahead[c] ? 2'd2/
