# ==========================================================================
# slack_six_bits.sed -- slack saturates at 63
# ==========================================================================
s/slack\[c\]   <= sent\[c\] ? slack_sent\[c\] : slack_idle\[c\];/slack[c]   <= ((sent[c] ? slack_sent[c] : slack_idle[c]) > 12'd63) ? 12'd63 : (sent[c] ? slack_sent[c] : slack_idle[c]);/
