# ==========================================================================
# start_credit_ahead.sed -- a read at an ahead start keeps its credit
# ==========================================================================
s/credits_sent\[c\] = 2'(ENV_FIFO_DEPTH) - kept\[c\] - 2'(ahead\[c\]);/credits_sent[c] = 2'(ENV_FIFO_DEPTH) - kept[c];/
