# ==========================================================================
# need_wrong_step.sed -- full_need and part_need take the head's step
# ==========================================================================
/full_need\[c\] <=\|part_need\[c\] <=\|(word_step\[c\] <= 3'd4)/s/word_step\[c\]/waiting_step[c][waiting_head[c]]/g
