# ==========================================================================
# start_slack_late.sed -- a start counts to the end of the point
# ==========================================================================
s/at_start = at_start - (period_head >> 3) - 13'd2;/at_start = at_start - 13'd3;/
