# ==========================================================================
# pressed_ignored.sed -- first words go ahead of a pressed gate
# ==========================================================================
s/ \&\& !(pressed \&\& !first_urgent);/;/
s/(!first_pending || (pressed \&\& !first_urgent))/!first_pending/
