# ==========================================================================
# slack_no_countdown.sed -- slack stays put between reads
# ==========================================================================
s/slack_idle\[c\] = (slack\[c\] == 5'd0) ? 5'd0 : slack\[c\] - 5'(tick\[c\]);/slack_idle[c] = slack[c];/
