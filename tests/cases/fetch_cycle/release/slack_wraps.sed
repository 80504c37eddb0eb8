# ==========================================================================
# slack_wraps.sed -- slack wraps instead of saturating
# ==========================================================================
s/slack_sent\[c\] = after_read\[6\] ? 6'd63 : after_read\[5:0\];/slack_sent[c] = after_read[5:0];/
