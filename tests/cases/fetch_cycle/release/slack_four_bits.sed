# ==========================================================================
# slack_four_bits.sed -- slack saturates at 15
# ==========================================================================
s/slack\[c\]   <= sent\[c\] ? slack_sent\[c\] : slack_idle\[c\];/slack[c]   <= ((sent[c] ? slack_sent[c] : slack_idle[c]) > 5'd15) ? 5'd15 : (sent[c] ? slack_sent[c] : slack_idle[c]);/
