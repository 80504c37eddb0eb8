# ==========================================================================
# slack_no_countdown.sed -- slack stays put between reads
# ==========================================================================
s/slack_idle\[c\] = (slack\[c\] == 6'd0) ? 6'd0 : slack\[c\] - 6'd1;/slack_idle[c] = slack[c];/
