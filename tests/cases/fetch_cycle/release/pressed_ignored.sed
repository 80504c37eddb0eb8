# ==========================================================================
# pressed_ignored.sed -- first words go ahead of a pressed gate
# ==========================================================================
s/ \&\& !pressed;/;/
s/(!first_pending || pressed)/!first_pending/
