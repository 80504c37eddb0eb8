# ==========================================================================
# no_slack_on_read.sed -- a read adds no word period to slack
# ==========================================================================
s/after_read = 7'(slack\[c\]) + 7'(read_slack(word_step\[c\]));/after_read = 7'(slack[c]) - 7'd1;/
