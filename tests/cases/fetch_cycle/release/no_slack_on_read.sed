# ==========================================================================
# no_slack_on_read.sed -- a read adds no word period to slack
# ==========================================================================
s/after_read = 13'(slack\[c\]) + period_now - 13'd1;/after_read = 13'(slack[c]) - 13'd1;/
