# ==========================================================================
# first_never_urgent.sed -- first_urgent is never set
# ==========================================================================
s/assign first_urgent = (first_read < 3'(FIRST_DEPTH)) \&\& first_urgent_entry\[first_read\];/assign first_urgent = 1'b0;/
