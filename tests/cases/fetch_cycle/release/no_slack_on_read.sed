# ==========================================================================
# no_slack_on_read.sed -- a read adds no word period to slack
# ==========================================================================
s/slack_sent\[c\] = (slack\[c\] > 5'd23) ? 5'd31 : slack\[c\] + 5'd8 - 5'(tick\[c\]);/slack_sent[c] = (slack[c] == 5'd0) ? 5'd0 : slack[c] - 5'(tick[c]);/
